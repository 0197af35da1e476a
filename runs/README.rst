====
Runs
====

One row for each run that decided something. Times are in ns at the slow
corner with 5% derates and 0.3 ns setup uncertainty, areas in um2. A record
of each run is in the file named in the last column.

============= ========= ============= ======== ======== ======= ========= ===== ========= =================
run           level     stage         WNS      TNS      hold    overflow  DRC   area      record
============= ========= ============= ======== ======== ======= ========= ===== ========= =================
synth-e10     area_est  synthesis     +0.11    0        n/a     n/a       n/a   293,995   est_bits.rst
synth-e12     area_est  synthesis     +0.11    0        n/a     n/a       n/a   320,523   est_bits.rst
synth-top     chest     synthesis     +1.05    0        n/a     n/a       n/a   117,646   est_bits.rst
============= ========= ============= ======== ======== ======= ========= ===== ========= =================
