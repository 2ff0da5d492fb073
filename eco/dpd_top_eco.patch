diff -ruN a/rtl/dpd_reg_engine.sv b/rtl/dpd_reg_engine.sv
--- a/rtl/dpd_reg_engine.sv
+++ b/rtl/dpd_reg_engine.sv
@@ -41,6 +41,8 @@
   input  logic [7:0]        windows_done,
   input  logic [2:0]        hold_flags,
   input  logic [3:0]        sat_flags,
+  input  logic              capture_cycle,
+  input  logic [3:0]        ingress_valid,
 
   // ACCUMULATOR AND SAMPLE BUFFER ACCESS
   output logic              accum_req,
@@ -116,6 +118,9 @@
   logic [31:0] accum_latched_high;
 
   logic [31:0] global_rdata;
+  logic [3:0]  capture_invalid;
+  logic [3:0]  capture_invalid_set;
+  logic [3:0]  capture_invalid_clear;
   logic [3:0]        lane_ack_q;
   logic [3:0][31:0]  lane_rdata_q;
   logic [31:0] lane_rdata;
@@ -414,6 +419,19 @@
     end
   end
 
+  // CAPTURE WITHOUT VALID
+  // Cleared by the write itself rather than by a strobe a cycle later. A set in the same cycle wins.
+  assign capture_invalid_set = capture_cycle ? ~ingress_valid : 4'd0;
+  assign capture_invalid_clear = (issue_global_write && (op_addr[4:2] == REG_CAL_SAT)) ? op_wdata[7:4] : 4'd0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      capture_invalid <= 4'd0;
+    end else begin
+      capture_invalid <= (capture_invalid & ~capture_invalid_clear) | capture_invalid_set;
+    end
+  end
+
   always_comb begin
     case (op_addr[4:2])
       REG_ID: global_rdata = BLOCK_ID;
@@ -424,7 +442,7 @@
       REG_CAL_STATUS: global_rdata = {16'd0, windows_done, 4'd0, correlating, capture_active,
                                       run_waiting, run_active};
       REG_CAL_HOLD: global_rdata = {29'd0, hold_flags};
-      default: global_rdata = {28'd0, sat_flags};
+      default: global_rdata = {24'd0, capture_invalid, sat_flags};
     endcase
   end
 
diff -ruN a/rtl/dpd_sequencer.sv b/rtl/dpd_sequencer.sv
--- a/rtl/dpd_sequencer.sv
+++ b/rtl/dpd_sequencer.sv
@@ -26,6 +26,7 @@
   output logic             run_active,
   output logic             run_waiting,
   output logic             capture_active,
+  output logic             capture_cycle,      // the ingress register holds a window cycle
   output logic             correlating,
   output logic [7:0]       windows_done,
   output logic [2:0]       hold_flags
@@ -57,6 +58,8 @@
   assign run_waiting = (state == Q_WAIT) && blocked;
   assign correlating = (state == Q_CORRELATE);
   assign capture_active = (capture_remaining != 9'd0);
+  assign capture_cycle = (capture_remaining <= 9'(CAPTURE_CYCLE_FIRST))
+                      && (capture_remaining >= 9'(CAPTURE_CYCLE_LAST));
 
   // RUN CONTROL
   always_ff @(posedge clk) begin
diff -ruN a/rtl/dpd_top.sv b/rtl/dpd_top.sv
--- a/rtl/dpd_top.sv
+++ b/rtl/dpd_top.sv
@@ -103,6 +103,7 @@
   logic              run_active;
   logic              run_waiting;
   logic              capture_active;
+  logic              capture_cycle;
   logic              correlating;
   logic [7:0]        windows_done;
   logic [2:0]        hold_flags;
@@ -432,6 +433,8 @@
     .windows_done        (windows_done),
     .hold_flags          (hold_flags),
     .sat_flags           (sat_flags),
+    .capture_cycle       (capture_cycle),
+    .ingress_valid       (sym_valid),
     .accum_req           (accum_req),
     .accum_write         (accum_write),
     .accum_lane          (accum_lane),
@@ -465,6 +468,7 @@
     .run_active          (run_active),
     .run_waiting         (run_waiting),
     .capture_active      (capture_active),
+    .capture_cycle       (capture_cycle),
     .correlating         (correlating),
     .windows_done        (windows_done),
     .hold_flags          (hold_flags)
diff -ruN a/rtl/dpd_top_pkg.sv b/rtl/dpd_top_pkg.sv
--- a/rtl/dpd_top_pkg.sv
+++ b/rtl/dpd_top_pkg.sv
@@ -2,7 +2,7 @@
 package dpd_top_pkg;
 
   // IDENTIFICATION
-  localparam logic [31:0] BLOCK_ID = 32'h4450_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h4450_0002;
 
   // GLOBAL REGISTER WORD OFFSETS
   localparam logic [2:0] REG_ID = 3'd0;
@@ -30,4 +30,8 @@
   // Capture window length seen from cap_start, with the lane's capture write
   localparam int CAPTURE_SPAN = 260;
 
+  // The ingress register holds window cycle c while capture_remaining reads CAPTURE_SPAN - 1 - c
+  localparam int CAPTURE_CYCLE_FIRST = CAPTURE_SPAN - 1;
+  localparam int CAPTURE_CYCLE_LAST = CAPTURE_SPAN - 256;
+
 endpackage
