diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -120,8 +120,19 @@
 disable_burst  ``CTRL.enable`` cleared at tone 600 of a good pilot 6 and at tone
                300 of a symbol 11, and set at tone 600 of a pilot 2, each
                followed by status, counter and snapshot reads
+off            a pilot, a non-MBSFN data symbol and a symbol 0 while
+               ``CTRL.enable`` is clear, clears of the other flags and of
+               ``off`` alone, an APB reset and a core reset, then symbols 0
+               and 1, a non-MBSFN subframe, data without its pilot, symbol 13
+               and a short pilot while enabled, and ``CTRL.enable`` cleared at
+               tone 600 of a pilot 6, each followed by a read of STATUS
 ============== ==================================================================
 
+This is the model of release 1.3, in which ID reads 0x4348_0002 and a burst
+whose ``fft_sop`` comes while ``CTRL.enable`` is clear sets flag ``off``
+(STATUS bit 5). Every case reads ID, so every case needs release 1.3, and ``off``
+also fails on release 1.2 at its first read of STATUS.
+
 The ``ends_`` cases need release 1.1, and each of them fails on release 1.0,
 whose pilot unit loses an end that comes while it holds another. They read
 SNAPSHOT before and after POWER and NOISE, as software does, so that a lost or
@@ -222,8 +233,12 @@
     python3 model/make_cases.py --est-bits 10 edges  # one case
     python3 model/make_cases.py --out build/model    # elsewhere
 
+Release 1.3's cases stand in the case patch of ``eco/`` as their difference
+from release 1.2's. The patch is made by writing every case into a copy of
+``tests/cases/`` with ``--out`` and comparing the two folders with ``diff -ruN``.
+
 ``EST_BITS`` is taken from ``--est-bits``, else from the environment variable
 ``EST_BITS``, else 10, the value the RTL uses. The thirteen cases before ``disable_commit``
-and ``disable_burst`` take about 40 seconds and 24 MB, and these two add 4
-seconds and 1.7 MB. A refused schedule stops the generator with the rule it
+and ``disable_burst`` take about 40 seconds and 24 MB, these two add 4
+seconds and 1.7 MB, and ``off`` adds 1 second and 0.7 MB. A refused schedule stops the generator with the rule it
 breaks, and the case is not written.
diff -ruN a/model/chest_model.py b/model/chest_model.py
--- a/model/chest_model.py
+++ b/model/chest_model.py
@@ -7,8 +7,8 @@
 PILOTS = 600
 GOLD_OFFSET = 1600
 PILOT_SYMBOLS = (2, 6, 10)
-CHIP_ID = 0x43480001
-STATUS_FLAGS = 0x1F
+CHIP_ID = 0x43480002
+STATUS_FLAGS = 0x3F
 
 # replay boundaries may move by this much either way
 REPLAY_MARGIN = 64
@@ -20,7 +20,7 @@
 SNAPSHOT_DELAY = 14
 LATER_DELAY = 15
 
-LENGTH, ORDER, MISSING, ABANDON, STRAY = (1 << bit for bit in range(5))
+LENGTH, ORDER, MISSING, ABANDON, STRAY, OFF = (1 << bit for bit in range(6))
 
 OPENING_PILOT = {3: 2, 4: 2, 5: 2, 7: 6, 8: 6, 9: 6, 11: 10}
 REPLAY_OF = {3: "A", 4: "A", 5: "A", 7: "B", 8: "B", 9: "B", 11: "C"}
@@ -533,7 +533,9 @@
             for area in self.areas:
                 area.frame(time, burst.subframe)
 
-        if not self.ctrl_enable or not burst.mbsfn or symbol < 2:
+        if not self.ctrl_enable:
+            self.flags |= OFF
+        elif not burst.mbsfn or symbol < 2:
             pass
         elif symbol >= 12:
             self.flags |= ORDER
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -625,6 +625,61 @@
     return case
 
 
+def case_off(est_bits):
+    case = Case("off", est_bits, (19, 38, 57, 76))
+    case.read(STATUS)
+
+    # a pilot while the intake is disabled, then the other flags' clear and
+    # the clear of off alone
+    case.burst(2, 1)
+    case.read(STATUS)
+    case.read_counters()
+    case.write(STATUS, 0x1F)
+    case.read(STATUS)
+    case.write(STATUS, 0x20)
+    case.read(STATUS)
+
+    # a data symbol of a subframe that is not MBSFN and a symbol 0, both while
+    # disabled, then an APB reset, which leaves the flag, and a core reset
+    case.burst(3, 1, mbsfn=False)
+    case.read(STATUS)
+    case.write(STATUS, 0x20)
+    case.burst(0, 2)
+    case.read(STATUS)
+    case.read_counters()
+    case.reset(APB_RESET)
+    case.read(STATUS)
+    case.reset(CORE_RESET)
+    case.read(STATUS)
+    case.read(BURSTS)
+
+    # drops while enabled: symbols 0 and 1, a subframe that is not MBSFN, data
+    # without its pilot, symbol 13 and a short pilot, none of which sets off
+    case.configure()
+    case.subframe(3, [0, 1, 2])
+    case.read(STATUS)
+    case.read_counters()
+    case.subframe(4, [2, 3], mbsfn=False)
+    case.read(STATUS)
+    case.subframe(5, [3, 13, 2, spec(6, length=700), 7])
+    case.read(STATUS)
+    case.read_counters()
+    case.write(STATUS, 0x1F)
+
+    # disabled inside a pilot, which completes without the flag, so that only
+    # the next burst sets it
+    case.subframe(6, [2, spec(6, write=(600, CTRL, 0))])
+    case.read(STATUS)
+    case.burst(7, 6)
+    case.read(STATUS)
+    case.read_counters()
+    case.write(STATUS, 0x3F)
+    case.write(CTRL, 1)
+    case.subframe(7, [2, 3, 4, 5, 6])
+    case.read_all()
+    return case
+
+
 def reset_case(name, kind, est_bits):
     case = Case(name, est_bits, (7, 70, 170, 240))
     case.configure()
@@ -669,6 +724,7 @@
     "ends_read": case_ends_read,
     "disable_commit": case_disable_commit,
     "disable_burst": case_disable_burst,
+    "off": case_off,
     "reset_core": lambda est_bits: reset_case("reset_core", CORE_RESET, est_bits),
     "reset_apb": lambda est_bits: reset_case("reset_apb", APB_RESET, est_bits),
 }
