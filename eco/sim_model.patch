diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -3,7 +3,8 @@
 ===============
 
 The reference model describes Hyrax-CHEST in Python, exact to the bit in every
-combined tone and register value and exact in time to the burst. It is written
+combined tone and register value, exact in time to the burst, and exact to the
+cycle in the commits and snapshots of the pilot units. It is written
 from the Hyrax-CHEST specification and the Hyrax-CHEST interface and shares
 nothing with the RTL. ``make_cases.py`` drives it with generated FFT traffic
 and writes the stimulus and the expected outputs of each testbench case into
@@ -23,7 +24,13 @@
 for any ``EST_BITS`` from 10 to 14.
 
 Time is counted in core cycles, and the model needs only the cycle of each burst
-start and end, register access and reset. It relies on these bounds:
+start and end, register access and reset. An end counts from the first cycle
+after the burst's last tone and a frame from the burst's first tone. The pilot
+unit of each area commits a good burst and takes its snapshots in the cycles of
+the specification (Hyrax-CHEST specification, section Ended pilot bursts),
+counted from there, and the area registers can be read as they stand in any
+cycle. The partition sees ends and frames 4 cycles after the link, which keeps
+their order. The model relies on these bounds:
 
 * A replay of ``n`` symbols made due by a burst whose last tone is at cycle
   ``e`` starts symbol ``j`` between ``e + 1200 j`` and ``e + 1200 j + 64``, and
@@ -33,6 +40,9 @@
   of its symbols had started.
 * A register access takes at most 40 cycles, and one placed in a gap ends at
   least 100 cycles before the next burst starts.
+* A read returns the registers of some cycle from its start to 40 cycles later.
+  A read samples the area registers 6 to 8 cycles after it starts, so the
+  partition's 4 cycles keep it inside that span.
 
 A replay that a burst or a core reset cuts has all of its words marked "may be
 cut", and SYMBOLS counts only its symbols that had surely started. Every slot
@@ -49,8 +59,9 @@
 1 and 3) on every tone but its pilots, which come from its own Gold sequence.
 The areas are summed at levels 1.0, 0.8, 0.9 and 0.7 of 4,096 per unit-power
 symbol, and noise of 40 rms per component is added. The largest component is
-about 21,000 (31,600 in the edges case), and -32,768 never occurs, so every
-least-squares value fits its 17 bits. The estimates of one area see the other three areas as noise. Each
+about 21,000 (31,600 in the edges case and 28,000 in the strong pilots of
+ends_short), and -32,768 never occurs, so every least-squares value fits its
+17 bits. The estimates of one area see the other three areas as noise. Each
 case seeds its random generator from its own name, so a case is reproduced
 exactly when it is generated alone.
 
@@ -83,8 +94,32 @@
 back_to_back bursts that start in the cycle after the previous one ends:
              pilots after good and long pilots, symbol 11 after pilot 10,
              and pilots of the next subframe that end a pilot burst
+ends_short   pilot 10 of three and of nine tones right after a good pilot,
+             pilot 6 of one tone right after a good pilot 2, the next
+             subframe's pilot 10 of six tones right after a good pilot 6, and
+             a last subframe with pilots at 7,000 per unit-power symbol, whose
+             power sums pass 2^26 in each burst
+ends_three   single-tone pilots 2, 6 and 10 ending in three cycles in a row,
+             two of them right after a good pilot 2, single-tone pilots on
+             both sides of a subframe boundary behind a good pilot 6, and a
+             good pilot 6 with the single-tone pilots 10 of its subframe and
+             of the next ending in the two cycles after it
+ends_frame   single-tone pilots of the next subframe right after a good pilot
+             10 or 6, the pilot-10 ends of three later subframes behind one
+             good pilot with the last in the cycle after its snapshot, and a
+             frame in the last cycle behind a good pilot 2 and in the cycle
+             after
+ends_read    twelve times a good pilot 10 with the single-tone pilot 10 of the
+             next subframe right behind, each followed by a read of SYMBOLS,
+             SNAPSHOT, POWER or NOISE that samples the registers in or beside
+             the cycle of the commit or of a snapshot
 ============ ==================================================================
 
+The ``ends_`` cases need release 1.1, and each of them fails on release 1.0,
+whose pilot unit loses an end that comes while it holds another. They read
+SNAPSHOT before and after POWER and NOISE, as software does, so that a lost or
+extra snapshot is the first difference that a run reports.
+
 Every error case reads STATUS, clears it and reads it again after each
 faulty subframe, and ends with good subframes whose outputs are compared in
 full.
@@ -144,6 +179,14 @@
    stray tones and set ``stray``.
 #. The slot valid bits in GRID are not compared while a replay runs, since
    they may clear symbol by symbol or at its end.
+#. A read that may sample the area registers while a commit or snapshot
+   changes them is compared only in the bits that every such change leaves
+   alone, because the order of a snapshot and a read is free. The case then
+   reads SNAPSHOT again and every snapshot register in full, as software does
+   when the count has changed. Only ``ends_read`` has such reads.
+#. A snapshot records the subframe of the good pilots in the totals, or of
+   the pilot 10 that takes it. The empty snapshots taken together record the
+   subframe of the last pilot-10 end among them.
 #. ``ls`` overflows its 17 bits only when both components are -32,768, which
    the stimulus never produces.
 
@@ -170,6 +213,6 @@
     python3 model/make_cases.py --out build/model    # elsewhere
 
 ``EST_BITS`` is taken from ``--est-bits``, else from the environment variable
-``EST_BITS``, else 10, the value the RTL uses. All nine cases take about 15
-seconds and 21 MB. A refused schedule stops the generator with the rule it
+``EST_BITS``, else 10, the value the RTL uses. All thirteen cases take about 40
+seconds and 24 MB. A refused schedule stops the generator with the rule it
 breaks, and the case is not written.
diff -ruN a/model/chest_model.py b/model/chest_model.py
--- a/model/chest_model.py
+++ b/model/chest_model.py
@@ -1,5 +1,6 @@
 """Bit-exact reference model of Hyrax-CHEST, evaluated burst by burst."""
 
+import copy
 import functools
 
 TONES = 1200
@@ -13,6 +14,12 @@
 REPLAY_MARGIN = 64
 APB_SPAN = 40
 
+# cycles from a good burst's end to its commit, its snapshot and the empty
+# snapshots of later pilot-10 ends behind it
+COMMIT_DELAY = 10
+SNAPSHOT_DELAY = 14
+LATER_DELAY = 15
+
 LENGTH, ORDER, MISSING, ABANDON, STRAY = (1 << bit for bit in range(5))
 
 OPENING_PILOT = {3: 2, 4: 2, 5: 2, 7: 6, 8: 6, 9: 6, 11: 10}
@@ -167,6 +174,25 @@
     return words
 
 
+class Commit:
+    def __init__(self, end, power, noise, subframe, called):
+        self.end = end
+        self.power = power
+        self.noise = noise
+        self.subframe = subframe
+        self.called = called
+        self.later = 0
+        self.later_subframe = None
+        self.committed = False
+        self.taken = False
+
+    def times(self):
+        return (self.end + COMMIT_DELAY, self.end + SNAPSHOT_DELAY, self.end + LATER_DELAY)
+
+    def behind(self, time):
+        return time <= self.end + SNAPSHOT_DELAY
+
+
 class AreaEstimator:
     def __init__(self, est_bits):
         self.est_bits = est_bits
@@ -196,11 +222,44 @@
         self.symbols = 0
         self.pilots_added = 0
         self.pilot = None
+        self.committing = None
         self.epoch += 1
 
-    def frame(self, subframe):
-        if self.good:
-            self.snapshot()
+    # the commit and snapshots of a good burst that come before cycle time,
+    # and with events also the empty snapshots of that cycle, which go
+    # before an end or frame in it
+    def settle(self, time, events=True):
+        commit = self.committing
+        if commit is None:
+            return
+        commit_time, snapshot_time, later_time = commit.times()
+        if commit_time < time and not commit.committed:
+            commit.committed = True
+            self.power += commit.power
+            self.noise += commit.noise
+            self.good += 1
+            self.pilots_added = (self.pilots_added + 1) & 0xFFFF
+        if snapshot_time < time and not commit.taken:
+            commit.taken = True
+            if commit.called:
+                self.snapshot(commit.subframe)
+        if later_time < time or (events and later_time == time):
+            for _ in range(commit.later):
+                self.snapshot(commit.later_subframe)
+            self.committing = None
+
+    def behind(self, time):
+        return self.committing is not None and self.committing.behind(time)
+
+    def change_times(self):
+        return self.committing.times() if self.committing is not None else ()
+
+    def frame(self, time, subframe):
+        self.settle(time)
+        if self.behind(time):
+            self.committing.called = True
+        elif self.good:
+            self.snapshot(self.subframe)
         if self.pending:
             self.area_id = self.shadow_id
             self.enable = self.shadow_enable
@@ -209,10 +268,10 @@
         self.subframe = subframe
         self.epoch += 1
 
-    def snapshot(self):
+    def snapshot(self, subframe):
         self.snap_power = min(self.power, 0xFFFFFFFF)
         self.snap_noise = min(self.noise, 0xFFFFFFFF)
-        self.snap_subframe = self.subframe
+        self.snap_subframe = subframe
         self.snap_good = self.good
         self.snapshots = (self.snapshots + 1) & 0xFFFF
         self.power = 0
@@ -222,25 +281,35 @@
     def pilot_start(self, symbol, subframe, bank):
         self.pilot = (symbol, subframe, bank) if self.enable else None
 
-    def pilot_end(self, tones, good):
+    def pilot_end(self, time, tones, good):
         if self.pilot is None:
             return
         symbol, subframe, bank = self.pilot
         self.pilot = None
+        self.settle(time)
         if good:
             signs = pilot_signs(self.area_id, subframe, symbol)
             words, power, noise = estimate_pilots(tones, signs, symbol, self.est_bits)
             self.grid[bank] = words
             self.grid_tag[bank] = (self.epoch, symbol)
-            self.power += power
-            self.noise += noise
-            self.good += 1
-            self.pilots_added = (self.pilots_added + 1) & 0xFFFF
+            if self.committing is not None:
+                raise ModelError(f"good pilot {symbol} ends at cycle {time} while another commits")
+            self.committing = Commit(time, power, noise, subframe, symbol == 10)
+            return
+        self.grid[bank] = None
+        self.grid_tag[bank] = None
+        if symbol != 10:
+            return
+
+        # the first pilot-10 end behind a good burst calls for its snapshot,
+        # and each one after it gives an empty snapshot of a later subframe
+        if not self.behind(time):
+            self.snapshot(subframe)
+        elif not self.committing.called:
+            self.committing.called = True
         else:
-            self.grid[bank] = None
-            self.grid_tag[bank] = None
-        if symbol == 10:
-            self.snapshot()
+            self.committing.later += 1
+            self.committing.later_subframe = subframe
 
     def sending(self):
         return self.enable and (self.mask >> self.subframe) & 1
@@ -280,6 +349,20 @@
             return
         self.pending = 1
 
+    # a read may sample in any cycle from start to end, so the bits that a
+    # step in between changes are masked
+    def read_window(self, offset, start, end, extra_symbols=0):
+        self.settle(start, events=False)
+        value = self.read(offset, extra_symbols)
+        mask = 0xFFFFFFFF
+        for time in self.change_times():
+            if start < time + 1 <= end:
+                later = copy.copy(self)
+                later.committing = copy.copy(self.committing)
+                later.settle(time + 1, events=False)
+                mask &= ~(value ^ later.read(offset, extra_symbols))
+        return value & mask, mask
+
     def read(self, offset, extra_symbols=0):
         if offset == 0x00:
             return self.shadow_id
@@ -448,7 +531,7 @@
             self.pilot_good = set()
             self._discard(True)
             for area in self.areas:
-                area.frame(burst.subframe)
+                area.frame(time, burst.subframe)
 
         if not self.ctrl_enable or not burst.mbsfn or symbol < 2:
             pass
@@ -495,9 +578,10 @@
                 self.bursts_dropped = (self.bursts_dropped + 1) & 0xFFFF
         tones = burst.tones[:TONES]
 
+        # tone_end comes in the first cycle after the last tone
         if state["kind"] == "pilot":
             for area in self.areas:
-                area.pilot_end(tones, good)
+                area.pilot_end(time + 1, tones, good)
             closes = CLOSED_BY.get(symbol)
             if good:
                 self.late_bank = state["bank"]
@@ -566,11 +650,13 @@
         if 0x100 <= address < 0x500:
             index = (address >> 8) - 1
             extra = self._sent_symbols(replay, index, time) if replay is not None else 0
-            return self.areas[index].read(address & 0xFF, extra), mask
+            return self.areas[index].read_window(address & 0xFF, time, time + APB_SPAN, extra)
         return 0, mask
 
     def finish(self):
         if self.open is not None:
             raise ModelError("the run ends inside a burst")
+        for area in self.areas:
+            area.settle(float("inf"))
         if self.replay is not None:
             self._complete()
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -91,9 +91,12 @@
         for address in (BURSTS, REPLAY_COUNT, GRID):
             self.read(address)
 
-    def read_snapshots(self):
+    # software reads SNAPSHOT before and after POWER and NOISE, so that a
+    # failing case names a lost or extra snapshot first
+    def read_snapshots(self, counted=False):
+        offsets = (SNAPSHOT, POWER, NOISE, SNAPSHOT, SYMBOLS) if counted else (POWER, NOISE, SNAPSHOT, SYMBOLS)
         for area in range(4):
-            for offset in (POWER, NOISE, SNAPSHOT, SYMBOLS):
+            for offset in offsets:
                 self.read(area_register(area, offset))
 
     def read_state(self):
@@ -128,9 +131,10 @@
             time = base + SETTLE
         model = self.model
 
-        for kind, address, data, offset in self.queue:
+        # an offset may place the first event inside the settling time
+        for number, (kind, address, data, offset) in enumerate(self.queue):
             if offset is not None:
-                time = max(time, base + offset)
+                time = base + offset if number == 0 else max(time, base + offset)
             if kind == READ:
                 while model.replay is not None:
                     later = model.replay.clash(time, APB_SPAN)
@@ -398,6 +402,145 @@
     return case
 
 
+def case_ends_short(est_bits):
+    case = Case("ends_short", est_bits, (17, 51, 85, 119))
+    case.configure()
+
+    # pilot 10 of three tones right after a good pilot 6
+    case.subframe(1, [2, 6, spec(10, idle=0, length=3)])
+    case.read_snapshots(counted=True)
+    case.read_counters()
+
+    # pilot 6 of one tone right after a good pilot 2, then a good pilot 10
+    case.subframe(2, [2, spec(6, idle=0, length=1)])
+    case.read_snapshots(counted=True)
+    case.subframe(2, [10])
+    case.read_snapshots(counted=True)
+
+    # pilot 10 of nine tones right after a good pilot 2
+    case.subframe(3, [2, spec(10, idle=0, length=9)])
+    case.read_status()
+    case.read_snapshots(counted=True)
+    case.read_counters()
+
+    # pilot 10 of the next subframe, six tones long, right after a good pilot 6
+    case.subframe(4, [2, 6])
+    case.subframe(5, [spec(10, idle=0, length=6)])
+    case.read_snapshots(counted=True)
+    case.read_counters()
+
+    # pilots whose sums pass 2^26 in each burst, so that every commit also
+    # carries into the top part of the sums
+    normal = case.amplitude
+    case.amplitude = 7000.0
+    case.subframe(6, [2, 6, 10])
+    case.amplitude = normal
+    case.subframe(6, [11])
+    case.read_all()
+    return case
+
+
+def case_ends_three(est_bits):
+    case = Case("ends_three", est_bits, (3, 96, 160, 224))
+    case.configure()
+
+    # three single-tone pilots, ending in three cycles in a row
+    case.subframe(1, [spec(2, length=1), spec(6, idle=0, length=1), spec(10, idle=0, length=1)])
+    case.read_snapshots(counted=True)
+
+    # a good pilot 2, then two single-tone pilots
+    case.subframe(2, [2, spec(6, idle=0, length=1), spec(10, idle=0, length=1)])
+    case.read_snapshots(counted=True)
+    case.read_counters()
+
+    # good pilots 2 and 6 with a single-tone pilot 10 right behind, then
+    # single-tone pilots 2 and 6 of the next subframe, one idle cycle apart
+    case.subframe(3, [2, 6, spec(10, idle=0, length=1)])
+    case.subframe(4, [spec(2, idle=1, length=1), spec(6, idle=1, length=1), 10])
+    case.read_status()
+    case.read_snapshots(counted=True)
+    case.read_counters()
+
+    # a good pilot 6, then the single-tone pilots 10 of its subframe and of
+    # the next, ending in the two cycles after it
+    case.subframe(5, [2, 6, spec(10, idle=0, length=1)])
+    case.subframe(6, [spec(10, idle=0, length=1)])
+    case.read_snapshots(counted=True)
+    case.read_counters()
+
+    case.subframe(7, [2, 6, 10, 11])
+    case.read_all()
+    return case
+
+
+def case_ends_frame(est_bits):
+    case = Case("ends_frame", est_bits, (9, 18, 27, 36))
+    case.configure()
+
+    # good pilot 10, then single-tone pilots 2, 6 and 10 of the next subframe
+    case.subframe(1, [2, 6, 10])
+    case.subframe(2, [spec(2, idle=0, length=1), spec(6, idle=0, length=1),
+                      spec(10, idle=0, length=1)])
+    case.read_snapshots(counted=True)
+    case.read_counters()
+
+    # good pilot 6, then pilots 2 and 10 of the next subframe, one tone each
+    case.subframe(3, [2, 6])
+    case.subframe(4, [spec(2, idle=0, length=1), spec(10, idle=0, length=1)])
+    case.read_snapshots(counted=True)
+
+    # with e the first cycle after the good pilot 6, pilot 10 of its
+    # subframe ends in e + 2, and those of the next three subframes, each
+    # the only burst of its subframe, in e + 3, e + 14 and e + 15
+    case.subframe(5, [2, 6, spec(10, idle=0, length=2)])
+    case.subframe(6, [spec(10, idle=0, length=1)])
+    case.subframe(7, [spec(10, idle=10, length=1)])
+    case.subframe(8, [spec(10, idle=0, length=1)])
+    case.read_status()
+    case.read_snapshots(counted=True)
+    case.read_counters()
+
+    # the next subframe's first burst in e + 14 and e + 15 after a good pilot 2
+    case.subframe(9, [2])
+    case.subframe(0, [spec(10, idle=14, length=1)])
+    case.read_snapshots(counted=True)
+    case.subframe(1, [2])
+    case.subframe(2, [spec(10, idle=15, length=1)])
+    case.read_snapshots(counted=True)
+
+    case.subframe(3, [2, 6, 10, 11])
+    case.read_all()
+    return case
+
+
+def case_ends_read(est_bits):
+    case = Case("ends_read", est_bits, (11, 22, 44, 88))
+    case.configure()
+
+    # A good pilot 10 with the single-tone pilot 10 of the next subframe
+    # right behind it commits 15 cycles after its last tone, and both
+    # snapshots follow 4 and 5 cycles later. A read samples the registers 6
+    # to 8 cycles after it starts, with the phase of pclk, which the idle
+    # cycles before each good pilot move. The first read after each pair of
+    # subframes, in another area each time, falls on or beside these steps.
+    first_reads = [(SYMBOLS, 7), (SNAPSHOT, 7), (SYMBOLS, 8), (SNAPSHOT, 11), (SNAPSHOT, 12),
+                   (SNAPSHOT, 13), (POWER, 11), (NOISE, 11), (POWER, 12), (NOISE, 12),
+                   (POWER, 13), (NOISE, 13)]
+    for step, (offset, start) in enumerate(first_reads):
+        area = step % 4
+        case.subframe(2 * step % 10, [spec(10, idle=START_SPACING - 1 + step)])
+        case.subframe((2 * step + 1) % 10, [spec(10, idle=0, length=1)])
+        case.read(area_register(area, offset), offset=start)
+        case.read(area_register(area, SNAPSHOT))
+        case.read_snapshots(counted=True)
+    case.read_status()
+    case.read_counters()
+
+    case.subframe(6, [2, 6, 10, 11])
+    case.read_all()
+    return case
+
+
 def reset_case(name, kind, est_bits):
     case = Case(name, est_bits, (7, 70, 170, 240))
     case.configure()
@@ -436,6 +579,10 @@
     "edges": case_edges,
     "abandon": case_abandon,
     "back_to_back": case_back_to_back,
+    "ends_short": case_ends_short,
+    "ends_three": case_ends_three,
+    "ends_frame": case_ends_frame,
+    "ends_read": case_ends_read,
     "reset_core": lambda est_bits: reset_case("reset_core", CORE_RESET, est_bits),
     "reset_apb": lambda est_bits: reset_case("reset_apb", APB_RESET, est_bits),
 }
