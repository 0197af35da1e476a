diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -8,8 +8,10 @@
 registers back. A run is chosen with a plusarg (``+test=workload``). It ends
 with the line ``BENCH PASS``, or prints ``BENCH FAIL`` and stops after five
 errors. Each error names the area, the word index and the expected and received
-values, or the register address and both values. A watchdog fails a run that
-hangs.
+values, or the register address and both values. A failed read of an area's
+``POWER``, ``NOISE``, ``SNAPSHOT`` or ``SYMBOLS`` register also names the
+fields that differ, with the number of snapshots or commits missed or too many.
+A watchdog fails a run that hangs.
 
 ``clk`` takes its period from ``+period_ns`` (9.6 ns if absent) and ``pclk``
 runs at 20 ns, offset so that the edges of the two clocks never meet. Inputs
@@ -43,6 +45,15 @@
                   subframe                                          while due, STATUS, REPLAYS and GRID
 ``reset_core``    its case: core resets in a replay and a burst     every combined word and register read
 ``reset_apb``     its case: the same traffic with APB resets        every combined word and register read
+``ends_short``    its case: short pilot bursts right after good     every combined word and register read
+                  ones, one of them in the next subframe, and
+                  pilots whose sums pass 2^26
+``ends_three``    its case: single-tone pilot bursts in three       every combined word and register read
+                  cycles in a row, also across a subframe boundary
+``ends_frame``    its case: ended pilot bursts at subframe          every combined word and register read
+                  boundaries
+``ends_read``     its case: reads that sample the snapshot          every combined word and register read,
+                  registers in the cycle of a commit or snapshot    some of them under a mask
 ``reset_traffic`` an APB reset in a replay with a read in flight,   the whole symbols of each replay, the lost
                   core resets in a replay, in a burst and in a gap  read, and STATUS, BURSTS, REPLAYS, GRID,
                   with symbols buffered, then a full replay         SYMBOLS and the area registers after each
@@ -74,6 +85,12 @@
 between, so a read that returns another register's data or a handshake one
 access out of step fails.
 
+The four ``ends_`` runs need release 1.1, which commits every ended pilot
+burst. On release 1.0 each of them fails, and its first error is a snapshot
+that was missed. The plusarg ``+ends`` makes any run go on with these four
+cases, each after both resets at their minimum length. Sign-off allows twelve
+runs, so it runs them as part of ``order`` (``+test=order +ends``).
+
 Every run also checks the following.
 
 * ``comb<a>_sop``, ``_symbol`` and ``_data`` are zero while ``comb<a>_valid``
@@ -130,9 +147,15 @@
     make -f tools/sim.mk bench                    # all runs in the simulator, four-state
     make -f tools/sim.mk bench-verilator          # all runs as sign-off builds them
     make -f tools/sim.mk bench BENCH_RUNS=abandon BENCH_SEED=3
+    make bench-eco                                # release 1.1, all runs in both simulators
+    make bench-eco-on-1.0                         # the ends_ runs on release 1.0's RTL, which must fail
 
 Each line of the summary gives the run, its time and its verdict, and the logs
-are in ``build/bench/<simulator>/``. ``BENCH_ARGS`` adds plusargs to every
+are in ``build/bench/<simulator>/``. The release 1.1 targets take the bench,
+model and cases of the copy that ``make eco-source`` patches, and write their
+logs to ``build/eco_cases/bench/``. ``make bench-eco-on-1.0`` passes only
+when every ``ends_`` run fails in both simulators and its first error names a
+missed snapshot or commit. ``BENCH_ARGS`` adds plusargs to every
 run: ``+cases=DIR`` reads the cases from another folder and ``+seed=N`` seeds
 the random runs. The kit's SRAM model (in its ``FUNCTIONAL`` view) and clock
 gate cell are compiled as they are.
@@ -316,3 +339,44 @@
 after its pilot burst starts, so traffic that keeps to the specification never
 abandons a replay. The arguments above also cover the abandons that the
 bench's own cases force.
+
+Release 1.1
+-----------
+
+The same command on the sign-off configurations of release 1.1 catches its
+draw as follows:
+
+============ ================ ================ ==========================================
+level        all              control          survivors
+============ ================ ================ ==========================================
+``area_est`` 29 of 30 (96.7%) 16 of 20 (80.0%) 8 (all), 96, 97, 106, 108 (control)
+``chest``    28 of 30 (93.3%) 18 of 20 (90.0%) 10, 13 (all), 94, 99 (control)
+============ ================ ================ ==========================================
+
+Survivors 8, 108, 10 and 94 are the four of release 1.0 above (108 is release
+1.0's 109). Mutant 13 leaves ``sample_symbol`` of a tone input without reset,
+in logic that release 1.1 does not change. One of three runs of this draw
+proved it equivalent, and in the other two the proof ran past its time, which
+leaves a mutant a survivor.
+
+The pilot sums of the last subframe of ``ends_short`` pass 2^26, because
+release 1.1 commits a good burst a fixed number of clock edges after its sums
+are cleared. A bit of the sums that is held inverted at its output (mutant
+104, ``power_sum_top[2]``) then cancels out by the commit unless a carry runs
+into it, and release 1.0, whose commit time varies, saw it without one.
+
+The new survivors change nothing that a port shows:
+
+* 96, ``burst_start | open`` stuck at 1 in the pilot unit's clock window, which
+  holds the gate open as survivor 8 does.
+* 97, ``good_wait[1]`` inverted at its output. The counter then reads 2, 1, 0,
+  3, 6, 5, 4, 7, 10 and 9 in the ten cycles after a good end, so it still
+  equals 9 first in cycle ``e + 10``, and no other logic reads it.
+* 106 (``area_est``) and 99 (``chest``), the first five terms of ``idle``
+  inverted, or ``carry_valid`` left out of it, in the logic of ``ended``
+  alone. ``ended`` then clears at another time, but only the flush of the last
+  pilot and the clock window read it. The flush of a burst of 1,200 tones comes
+  within two cycles of its end, while the later stages still hold its pilots,
+  so ``ended`` is still set. Where ``ended`` clears early, ``~idle`` keeps the
+  window open, and where it stays set up to the next burst, only the clock runs
+  longer. The watchers were not run on release 1.1.
diff -ruN a/tb/chest_tb.sv b/tb/chest_tb.sv
--- a/tb/chest_tb.sv
+++ b/tb/chest_tb.sv
@@ -750,6 +750,54 @@
     repeat (100) idle_cycle();
   endtask
 
+  // A failed read of an area's snapshot registers names the fields that
+  // differ, so that a lost or extra snapshot or commit shows in the first
+  // error. A field that the mask covers only in part is left out, and no
+  // string is chosen with ?:, which the verilated model pads with spaces.
+  function automatic string count_text(string what, string step, int got, int expected);
+    int difference = got - expected;
+    string steps = step;
+    string amount = $sformatf("%s %0d, expected %0d", what, got, expected);
+    if (difference == 0) return "";
+    if (difference < 0) difference = -difference;
+    if (difference > 1) steps = {step, "s"};
+    if (got < expected) return $sformatf("%s (%0d %s missed)", amount, difference, steps);
+    return $sformatf("%s (%0d %s too many)", amount, difference, steps);
+  endfunction
+
+  function automatic string join_text(string first, string second);
+    if (first == "") return second;
+    if (second == "") return first;
+    return {first, ", ", second};
+  endfunction
+
+  function automatic string snapshot_text(logic [11:0] address, logic [31:0] expected, logic [31:0] got,
+                                          logic [31:0] mask);
+    string text = "";
+    int area = int'(address[11:8]) - 1;
+    if (area < 0 || area > 3 || $isunknown(got)) return "";
+    case (address[7:0])
+      AREA_POWER: if (&mask) text = "POWER of the last snapshot differs";
+      AREA_NOISE: if (&mask) text = "NOISE of the last snapshot differs";
+      AREA_SNAPSHOT: begin
+        if (&mask[31:16])
+          text = count_text("SNAPSHOT count", "snapshot", int'(got[31:16]), int'(expected[31:16]));
+        if (&mask[5:0] && got[5:0] != expected[5:0])
+          text = join_text(text, $sformatf("last snapshot of subframe %0d and good count %0d, expected %0d and %0d",
+                                           got[3:0], got[5:4], expected[3:0], expected[5:4]));
+      end
+      AREA_SYMBOLS: begin
+        if (&mask[31:16])
+          text = count_text("SYMBOLS pilot count", "commit", int'(got[31:16]), int'(expected[31:16]));
+        if (&mask[15:0])
+          text = join_text(text, count_text("SYMBOLS symbol count", "symbol", int'(got[15:0]), int'(expected[15:0])));
+      end
+      default: ;
+    endcase
+    if (text == "") return "";
+    return $sformatf(": area %0d %s", area, text);
+  endfunction
+
   task automatic run_event(input int index);
     logic [3:0] kind = events[index][127:124];
     logic [11:0] address = events[index][75:64];
@@ -768,8 +816,8 @@
         if (status != APB_OK)
           report_error($sformatf("event %0d: read %03h: %s", index, address, status_name(status)));
         else if ((read_data & mask) !== (data & mask))
-          report_error($sformatf("event %0d: read %03h: expected %h under mask %h, got %h",
-                                 index, address, data, mask, read_data));
+          report_error($sformatf("event %0d: read %03h: expected %h under mask %h, got %h%s", index, address,
+                                 data, mask, read_data, snapshot_text(address, data, read_data, mask)));
       end
       default: begin
         // keep the pulse edges away from the clock edges
@@ -1619,7 +1667,8 @@
     monitor_on = 1'b1;
 
     case (test_name)
-      "workload", "length", "config", "edges", "reset_core", "reset_apb":
+      "workload", "length", "config", "edges", "reset_core", "reset_apb",
+      "ends_short", "ends_three", "ends_frame", "ends_read":
         run_case(test_name);
       "order": begin
         run_case("order");
@@ -1637,6 +1686,15 @@
       default: report_error($sformatf("unknown run %s", test_name));
     endcase
 
+    // +ends appends the cases of ended pilot bursts, each from both resets
+    if ($test$plusargs("ends")) begin
+      string ends_cases [4] = '{"ends_short", "ends_three", "ends_frame", "ends_read"};
+      foreach (ends_cases[index]) begin
+        restart();
+        run_case(ends_cases[index]);
+      end
+    end
+
     if (test_name == "workload") print_throughput();
     $display("replay timing checked on %0d combined symbols", timed_symbols);
     $display("FIGURE cycles %0d", cycle);
