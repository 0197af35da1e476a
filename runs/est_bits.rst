==================================
First synthesis and EST_BITS
==================================

The partition was synthesized at the slow corner with the restricted cell
list (``make synth-area_est EST_BITS=N``) at three values of ``EST_BITS``, with
the RTL of commit 7294114. The specification asks for the value within 10 to
14 that comes nearest 17,000 placed cells per partition.

======== ======== =============== ======== =================
EST_BITS cells    without buffers flops    cell area (um2)
======== ======== =============== ======== =================
10       18,157   17,611          2,157    293,995
12       20,053   19,525          2,277    320,523
14       22,149   21,605          2,397    349,152
======== ======== =============== ======== =================

Scan flip-flops, the clock tree, tie cells and timing repair are expected to
add about 15 to 20% to the cell count on this kit, so the placed partition is
expected at about 20,900 to 21,800 cells at 10 bits and 23,100 to 24,100 at
12. Every value is above 17,000, and 10 bits comes nearest, so ``EST_BITS`` is
set to 10. The cell area stays well under the 430,000 um2 at which the grid
banks would move to the north edge.

The top's own logic came to 4,911 cells (1,598 flip-flops, 117,646 um2), with
the four banks and the four partitions as black boxes. That is about half of
the 9,000 cells of the requirements' estimate. No logic was added to reach it.

Synthesis reported +0.11 ns of setup slack for the partition by its own wire
estimate, and -0.91 ns with ideal clocks and no repair, on the 34-bit noise
accumulator of the pilot unit. The top had +1.05 ns, on the bank's
clock-to-output into the bank data register.
