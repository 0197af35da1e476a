diff -ruN a/rtl/chest/chest.sv b/rtl/chest/chest.sv
--- a/rtl/chest/chest.sv
+++ b/rtl/chest/chest.sv
@@ -84,6 +84,7 @@
   logic        flag_order;
   logic        intake_missing;
   logic        flag_stray;
+  logic        flag_off;
   logic        burst_counted;
   logic [1:0]  burst_dropped;
   logic        replay_abandoned;
@@ -180,13 +181,14 @@
     .access_strobe    (access_strobe),
     .access_write     (access_write),
     .access_address   (access_address),
-    .access_wdata     (access_wdata[4:0]),
+    .access_wdata     (access_wdata[5:0]),
     .read_data        (global_rdata),
     .enable           (enable),
     .flag_length      (flag_length),
     .flag_order       (flag_order),
     .flag_missing     (intake_missing),
     .flag_stray       (flag_stray),
+    .flag_off         (flag_off),
     .burst_counted    (burst_counted),
     .burst_dropped    (burst_dropped),
     .replay_done      (replay_done),
@@ -253,6 +255,7 @@
     .flag_order       (flag_order),
     .flag_missing     (intake_missing),
     .flag_stray       (flag_stray),
+    .flag_off         (flag_off),
     .burst_counted    (burst_counted),
     .burst_dropped    (burst_dropped),
     .replay_abandoned (replay_abandoned),
diff -ruN a/rtl/chest/global_registers.sv b/rtl/chest/global_registers.sv
--- a/rtl/chest/global_registers.sv
+++ b/rtl/chest/global_registers.sv
@@ -4,13 +4,14 @@
   input  logic        access_strobe,
   input  logic        access_write,
   input  logic [9:0]  access_address,
-  input  logic [4:0]  access_wdata,
+  input  logic [5:0]  access_wdata,
   output logic [31:0] read_data,
   output logic        enable,
   input  logic        flag_length,
   input  logic        flag_order,
   input  logic        flag_missing,
   input  logic        flag_stray,
+  input  logic        flag_off,
   input  logic        burst_counted,
   input  logic [1:0]  burst_dropped,
   input  logic        replay_done,
@@ -24,7 +25,7 @@
   input  logic [3:0]  subframe
 );
 
-  localparam logic [31:0] CHIP_ID = 32'h4348_0001;
+  localparam logic [31:0] CHIP_ID = 32'h4348_0002;
 
   localparam logic [5:0] WORD_ID = 6'd0;
   localparam logic [5:0] WORD_CTRL = 6'd1;
@@ -35,9 +36,9 @@
 
   logic        page_hit;
   logic        write_strobe;
-  logic [4:0]  flags;
-  logic [4:0]  flag_set;
-  logic [4:0]  flag_clear;
+  logic [5:0]  flags;
+  logic [5:0]  flag_set;
+  logic [5:0]  flag_clear;
   logic [15:0] bursts_started;
   logic [15:0] bursts_dropped;
   logic [15:0] replays_done;
@@ -48,12 +49,12 @@
   assign write_strobe = access_strobe & access_write & page_hit;
 
   // flags, set wins over clear
-  assign flag_set = {flag_stray, replay_abandoned, flag_missing, flag_order, flag_length};
-  assign flag_clear = (write_strobe && access_address[5:0] == WORD_STATUS) ? access_wdata : 5'd0;
+  assign flag_set = {flag_off, flag_stray, replay_abandoned, flag_missing, flag_order, flag_length};
+  assign flag_clear = (write_strobe && access_address[5:0] == WORD_STATUS) ? access_wdata : 6'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      flags <= 5'd0;
+      flags <= 6'd0;
       enable <= 1'b0;
     end else begin
       flags <= (flags & ~flag_clear) | flag_set;
@@ -83,7 +84,7 @@
     case (access_address[5:0])
       WORD_ID: word = CHIP_ID;
       WORD_CTRL: word = {31'd0, enable};
-      WORD_STATUS: word = {22'd0, replay_busy, burst_open, 3'd0, flags};
+      WORD_STATUS: word = {22'd0, replay_busy, burst_open, 2'd0, flags};
       WORD_BURSTS: word = {bursts_dropped, bursts_started};
       WORD_REPLAYS: word = {replays_abandoned, replays_done};
       WORD_GRID: word = {12'd0, subframe, 2'd0, pilot_good, slot_valid, last_pilot, 3'd0, late_bank};
diff -ruN a/rtl/chest/intake.sv b/rtl/chest/intake.sv
--- a/rtl/chest/intake.sv
+++ b/rtl/chest/intake.sv
@@ -36,6 +36,7 @@
   output logic        flag_order,
   output logic        flag_missing,
   output logic        flag_stray,
+  output logic        flag_off,
   output logic        burst_counted,
   output logic [1:0]  burst_dropped,
   output logic        replay_abandoned,
@@ -439,6 +440,7 @@
       flag_order <= 1'b0;
       flag_missing <= 1'b0;
       flag_stray <= 1'b0;
+      flag_off <= 1'b0;
       burst_counted <= 1'b0;
       burst_dropped <= 2'd0;
       replay_abandoned <= 1'b0;
@@ -447,6 +449,7 @@
       flag_order <= order_event;
       flag_missing <= missing_event;
       flag_stray <= stray;
+      flag_off <= rule_start & ~enable;
       burst_counted <= rule_start;
       burst_dropped <= dropped;
       replay_abandoned <= abandon_event;
