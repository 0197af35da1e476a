diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -59,6 +59,10 @@
                     after its last good pilot                         is still disabled
 ``disable_burst``   its case: ``CTRL.enable`` cleared inside a        every combined word and register read
                     pilot 6 and a symbol 11 and set inside a pilot 2
+``off``             its case: bursts while ``CTRL.enable`` is clear,  every combined word and register read
+                    drops while it is set, clears of ``STATUS``, an
+                    APB reset, a core reset, and ``CTRL.enable``
+                    cleared inside a pilot
 ``reset_traffic``   an APB reset in a replay with a read in flight,   the whole symbols of each replay, the lost
                     core resets in a replay, in a burst and in a gap  read, and STATUS, BURSTS, REPLAYS, GRID,
                     with symbols buffered, then a full replay         SYMBOLS and the area registers after each
@@ -79,9 +83,12 @@
                     reads of ``ID`` from the next ``pclk`` cycle on   other register changed; error responses with
                     until one completes, then two write/read-back     zero data until the first ``ID`` read
                     pairs                                             completes with the chip ID
+``off_sweep``       a burst of symbol 12 at each of 24 offsets from   for each offset ``off`` or ``order`` alone,
+                    a write of ``CTRL.enable``, of ``STATUS`` bit 5   one step from ``off`` to ``order``, ``off``
+                    and of ``STATUS`` bits 0 to 4                     where that step requires it, and ``BURSTS``
 =================== ================================================= ===============================================
 
-The own runs (the last four) and the own part of ``abandon`` need no model.
+The own runs (the last five) and the own part of ``abandon`` need no model.
 Areas 0 and 2 get the same area ID, so they must send the same data, and area
 ``a`` must start each symbol ``a`` cycles after area 0. The register set of the
 APB runs is ``CTRL`` and the ``AREA_ID`` and ``SF_MASK`` of each area, loaded
@@ -109,6 +116,35 @@
 (``commit_needs_enable``), the other lets the intake take tones only while
 ``CTRL.enable`` is set (``burst_cut_by_enable``).
 
+The two ``off`` runs need release 1.3, which adds flag ``off`` (``STATUS``
+bit 5) and reads ``ID`` as 0x4348_0002, and they fail on release 1.2. The
+bench's chip ID is release 1.3's, so every run that reads ``ID`` needs
+release 1.3 too. The case ``off`` checks that every burst whose ``fft_sop``
+comes while ``CTRL.enable`` is clear sets the flag and is counted as dropped,
+that no other drop sets it, that writing bit 5 of ``STATUS`` clears it and
+writing bits 0 to 4 does not, and that the core reset clears it and the APB
+reset does not. The model cannot place a clear in the cycle of a set, so
+``off_sweep`` does that at the ports. Each of its trials starts at the same
+phase of ``clk`` and ``pclk``, writes a register 10 cycles later, and sends
+a burst of eight tones of symbol 12 at an offset of 0 to 23 cycles from the
+trial's start. With ``CTRL.enable`` written to 1, the bursts up to some
+offset ``k`` are dropped as disabled (``off``) and the later ones as symbol
+12 (``order``). A write takes effect at the end of the cycle in which the
+core side samples it, and ``off`` is set at the end of the cycle after the
+one in which the intake reads the enable. A clear of ``off`` with a burst at
+``k - 1`` therefore lands in the cycle of the set and must leave the flag
+set, earlier bursts are cleared, and later ones set it again. ``k`` is 11 at
+9.6 ns. The plusarg ``+off`` appends both runs to any run, and sign-off runs
+them as part of ``config`` (``+test=config +disable +off``).
+
+Each patch in ``tests/cases/off_bad/`` makes one wrong ``off`` out of
+release 1.3's RTL, and one of the two runs fails on each. The flag is set by
+every burst (``off_every_burst``), by every drop (``off_any_drop``), from the
+enable one cycle early (``off_enable_early``) or one cycle late
+(``off_late``), it is cleared by bit 4 (``off_other_clear``), not reset
+(``off_no_reset``), or a clear wins over a set in the same cycle
+(``off_clear_wins``).
+
 Every run also checks the following.
 
 * ``comb<a>_sop``, ``_symbol`` and ``_data`` are zero while ``comb<a>_valid``
diff -ruN a/tb/chest_tb.sv b/tb/chest_tb.sv
--- a/tb/chest_tb.sv
+++ b/tb/chest_tb.sv
@@ -29,7 +29,7 @@
   localparam logic [7:0] AREA_NOISE = 8'h14;
   localparam logic [7:0] AREA_SNAPSHOT = 8'h18;
   localparam logic [7:0] AREA_SYMBOLS = 8'h1C;
-  localparam logic [31:0] CHIP_ID = 32'h4348_0001;
+  localparam logic [31:0] CHIP_ID = 32'h4348_0002;
   localparam logic [31:0] STATE_RESET = 32'h03FF_0000;
 
   typedef enum int {APB_OK, APB_ERROR, APB_LOST, APB_TIMEOUT} apb_status_t;
@@ -1633,6 +1633,109 @@
              outcome_count[APB_ERROR], outcome_count[APB_LOST]);
   endtask
 
+  // run: flag off against a write in each cycle around a burst start
+  localparam int SWEEP_OFFSETS = 24;
+  localparam int SWEEP_TONES = 8;
+  localparam int SWEEP_LEAD = 10;
+
+  // clk and pclk keep their phase from trial to trial only when each trial
+  // starts a whole number of their common period after time 0
+  function automatic int common_cycles();
+    int clk_ps = 2 * $rtoi(clk_period * 500.0 + 0.5);
+    int pclk_ps = $rtoi(pclk_period * 1000.0 + 0.5);
+    int divisor = clk_ps;
+    int rest = pclk_ps;
+    while (rest != 0) begin
+      int next = divisor % rest;
+      divisor = rest;
+      rest = next;
+    end
+    return pclk_ps / divisor;
+  endfunction
+
+  // the intake disabled and STATUS clear, then a write that starts
+  // SWEEP_LEAD cycles after the trial and a burst of symbol 12 whose fft_sop
+  // comes offset cycles after it
+  task automatic off_trial(input logic [11:0] address, input logic [31:0] value, input int offset,
+                           output logic [31:0] status);
+    logic [31:0] bursts_before;
+    logic [31:0] bursts_after;
+    int common = common_cycles();
+    apb_write(REG_CTRL, 32'd0);
+    apb_write(REG_STATUS, 32'h3F);
+    apb_read(REG_BURSTS, bursts_before);
+    @(negedge clk);
+    while (cycle % common != 0) @(negedge clk);
+    fork
+      begin
+        repeat (SWEEP_LEAD) @(negedge clk);
+        apb_write(address, value);
+      end
+      begin
+        repeat (offset) idle_cycle();
+        for (int tone = 0; tone < SWEEP_TONES; tone++)
+          tone_cycle(tone == 0, keyed_tone(offset, tone), 4'd12, 4'd0, 1'b1);
+        idle_cycle();
+      end
+    join
+    repeat (20) idle_cycle();
+    apb_read(REG_STATUS, status);
+    apb_read(REG_BURSTS, bursts_after);
+    if (bursts_after !== bursts_before + 32'h0001_0001)
+      report_error($sformatf("burst at offset %0d: BURSTS went from %h to %h, expected one started and dropped",
+                             offset, bursts_before, bursts_after));
+  endtask
+
+  task automatic run_off_sweep();
+    logic [31:0] status;
+    int last_off = -1;
+    bit ordered = 1'b1;
+    watchdog_limit = cycle + 200_000;
+
+    // CTRL.enable set around the burst start: the burst is dropped either as
+    // disabled (off) or, once enabled, as symbol 12 (order), never both
+    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
+      off_trial(REG_CTRL, 32'd1, offset, status);
+      if (status[5] === status[1])
+        report_error($sformatf("CTRL.enable set, burst at offset %0d: STATUS %h, expected off or order alone",
+                               offset, status));
+      else if (status[5] === 1'b1 && last_off == offset - 1)
+        last_off = offset;
+      else if (status[5] === 1'b1)
+        ordered = 1'b0;
+    end
+    if (!ordered || last_off < 1 || last_off >= SWEEP_OFFSETS - 1) begin
+      report_error($sformatf("CTRL.enable set: off up to offset %0d, and after it %0d, expected one step in 1 to %0d",
+                             last_off, !ordered, SWEEP_OFFSETS - 2));
+      return;
+    end
+    $display("a burst at offset %0d or earlier sees CTRL.enable clear", last_off);
+
+    // Off rises one cycle after the intake reads the enable, so a clear of off
+    // written with a burst at the offset before lands in the cycle of the set,
+    // which wins. Bursts before that are cleared, later ones set it again.
+    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
+      bit expected;
+      off_trial(REG_STATUS, 32'h20, offset, status);
+      expected = offset >= last_off - 1;
+      if (status[5] === expected) continue;
+      if (offset == last_off - 1)
+        report_error($sformatf("off cleared in the cycle of its set, burst at offset %0d: STATUS %h", offset,
+                               status));
+      else
+        report_error($sformatf("off cleared, burst at offset %0d: STATUS %h, expected off %0d", offset, status,
+                               expected));
+    end
+
+    // the other flags' clear leaves off in every cycle
+    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
+      off_trial(REG_STATUS, 32'h1F, offset, status);
+      if (status[5] !== 1'b1)
+        report_error($sformatf("other flags cleared, burst at offset %0d: STATUS %h, expected off 1",
+                               offset, status));
+    end
+  endtask
+
   // main
   initial begin
     int seed;
@@ -1668,7 +1771,7 @@
 
     case (test_name)
       "workload", "length", "config", "edges", "reset_core", "reset_apb",
-      "ends_short", "ends_three", "ends_frame", "ends_read", "disable_commit", "disable_burst":
+      "ends_short", "ends_three", "ends_frame", "ends_read", "disable_commit", "disable_burst", "off":
         run_case(test_name);
       "order": begin
         run_case("order");
@@ -1683,6 +1786,7 @@
       "reset_first": run_reset_first();
       "reset_min": run_reset_min();
       "reset_sweep": run_reset_sweep();
+      "off_sweep": run_off_sweep();
       default: report_error($sformatf("unknown run %s", test_name));
     endcase
 
@@ -1704,6 +1808,14 @@
       end
     end
 
+    // +off appends the case and the sweep of flag off
+    if ($test$plusargs("off")) begin
+      restart();
+      run_case("off");
+      restart();
+      run_off_sweep();
+    end
+
     if (test_name == "workload") print_throughput();
     $display("replay timing checked on %0d combined symbols", timed_symbols);
     $display("FIGURE cycles %0d", cycle);
