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
diff -ruN a/tb/dpd_ref_pkg.sv b/tb/dpd_ref_pkg.sv
--- a/tb/dpd_ref_pkg.sv
+++ b/tb/dpd_ref_pkg.sv
@@ -6,7 +6,7 @@
   localparam int SEGMENT_COUNT = 4;
   localparam int ENTRIES = dpd_pkg::MAP_ENTRIES;
   localparam int CLASSES = ENTRIES / 4;
-  localparam logic [31:0] ID_VALUE = 32'h4450_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4450_0002;
 
   // ADDRESS MAP
   localparam logic [15:0] ADDR_ID = 16'h0000;
@@ -342,6 +342,41 @@
     endfunction
   endclass
 
+  // Capture entries without valid, CAL_SAT[7:4]
+  class capture_flag_model;
+    logic [3:0] invalid;
+    longint unsigned reset_edge;       // last dsp_clk edge held in reset
+
+    function new();
+      invalid = '0;
+      reset_edge = 0;
+    endfunction
+
+    function void reset(longint unsigned edge_number);
+      invalid = '0;
+      reset_edge = edge_number;
+    endfunction
+
+    // Valid of one lane's word taken at edge launch + 1 + cycle, for the window launched at edge launch.
+    // A window launched before a reset ended with it, and the reset cleared what it had set.
+    function void take(int lane, longint unsigned launch, int cycle, bit valid);
+      if (launch < reset_edge) begin
+        return;
+      end
+      if (cycle >= 0 && cycle <= 255 && !valid) begin
+        invalid[lane] = 1'b1;
+      end
+    endfunction
+
+    function void write(logic [3:0] ones);
+      invalid &= ~ones;
+    endfunction
+  endclass
+
+  function automatic logic [31:0] cal_sat_value(logic [3:0] saturated, logic [3:0] invalid);
+    return {24'h0, invalid, saturated};
+  endfunction
+
   // Buffer word of one stored sample
   function automatic logic [31:0] buffer_word(int window, int cycle, int lane, logic [11:0] sample);
     return {10'(window), 8'(cycle), 2'(lane), sample};
diff -ruN a/tb/dpd_tb.sv b/tb/dpd_tb.sv
--- a/tb/dpd_tb.sv
+++ b/tb/dpd_tb.sv
@@ -144,6 +144,7 @@
 
   lane_model lanes [4];
   accumulator_model accumulators;
+  capture_flag_model capture_flags;
 
   logic [767:0] expect_drive [EXPECT_RING][4];
   bit expect_valid [EXPECT_RING][4];
@@ -207,6 +208,7 @@
       end
     end
     accumulators = new();
+    capture_flags = new();
     /* verilator unroll_disable */
     for (int slot = 0; slot < EXPECT_RING; slot++) begin
       expect_tag[slot] = NO_TAG;
@@ -246,6 +248,7 @@
     frame_left = 0;
     pin_enable = 0;
     pin_position = 30;
+    dsp_edge_time = 0.0;
     /* verilator unroll_disable */
     for (int lane = 0; lane < 4; lane++) begin
       in_data[lane] = '0;
@@ -320,6 +323,8 @@
   logic [95:0] next_data [4];
   logic next_valid [4];
   logic next_sof;
+  logic [3:0] invalid_plan [longint unsigned];    // lanes driven without valid, by ingress edge
+  real dsp_edge_time;                             // time of the last dsp_clk edge
 
   function automatic void drive_word(longint unsigned tag);
     logic [95:0] data [4];
@@ -363,6 +368,15 @@
       end
     end
 
+    if (invalid_plan.exists(tag)) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        if (invalid_plan[tag][lane]) begin
+          valid[lane] = 0;
+        end
+      end
+      invalid_plan.delete(tag);
+    end
+
     for (int lane = 0; lane < 4; lane++) begin
       next_data[lane] = data[lane];
       next_valid[lane] = valid[lane];
@@ -404,6 +418,7 @@
   always @(posedge enc_clk) begin
     longint unsigned edge_number;
     edge_number = dpd_phy_pkg::edge_count;
+    dsp_edge_time = $realtime;
     check_edge(edge_number);
     log_sample(edge_number);
     drive_word(edge_number + 1);
@@ -824,6 +839,10 @@
         if (place.index < 8) begin
           shadow_global[place.index] = data;
         end
+        if ({address[15:2], 2'b00} == ADDR_CAL_SAT) begin
+          accumulators.saturated &= ~data[3:0];
+          capture_flags.write(data[7:4]);
+        end
       end
       REGION_LANE: begin
         case (place.index)
@@ -1043,6 +1062,12 @@
   endtask
 
   // RESETS
+  // The dsp_clk logic is held in reset from the second edge after dsp_rst_n falls
+  function automatic void model_dsp_reset();
+    capture_flags.reset(dpd_phy_pkg::edge_count + 2);
+    accumulators.saturated = '0;
+  endfunction
+
   task automatic wait_dsp_ready(input int limit_cycles, output int cycles);
     logic [31:0] status;
     bus_result_t result;
@@ -1103,6 +1128,7 @@
     hresetn = 1'b0;
     suspend_checks();
     check_test_mode_clock();
+    model_dsp_reset();
     /* verilator unroll_disable */
     repeat (6) @(posedge hclk);
     #(DRIVE_DELAY_NS);
@@ -1130,6 +1156,7 @@
     check_read(ADDR_CAL_DELAY, 32'h0, 32'h3FF, "CAL_DELAY after reset");
     check_read(ADDR_CAL_POS, 32'h0, 32'h3F, "CAL_POS after reset");
     check_read(ADDR_CAL_STATUS, 32'h0, 32'hFF0F, "CAL_STATUS after reset");
+    check_read(ADDR_CAL_SAT, 32'h0, 32'hFF, "CAL_SAT after reset");
     /* verilator unroll_disable */
     for (int lane = 0; lane < 4; lane++) begin
       check_read(lane_register(lane, REG_SEG_DELAY), 32'h0, 32'h7777, $sformatf("SEG_DELAY lane %0d after reset", lane));
@@ -1226,6 +1253,33 @@
     end
   endtask
 
+  // CAL_SAT as the model holds it, or with the saturation flags that a run was built for
+  function automatic logic [31:0] cal_sat_expected();
+    return cal_sat_value(accumulators.saturated, capture_flags.invalid);
+  endfunction
+
+  function automatic logic [31:0] cal_sat_with(logic [3:0] saturated);
+    return cal_sat_value(saturated, capture_flags.invalid);
+  endfunction
+
+  // Capture flags of the window whose cycle 0 the ingress register took at edge start, one cycle
+  // either side included, since the model decides the bounds
+  function automatic void capture_window_flags(longint unsigned start);
+    for (int cycle = -1; cycle <= 256; cycle++) begin
+      longint unsigned tag;
+      int slot;
+      tag = start + longint'(cycle);
+      slot = int'(tag % HISTORY);
+      if (history_tag[slot] != tag) begin
+        fail($sformatf("stimulus of edge %0d no longer held for the capture flags", tag));
+        return;
+      end
+      for (int lane = 0; lane < 4; lane++) begin
+        capture_flags.take(lane, start - 1, cycle, history_valid[slot][lane]);
+      end
+    end
+  endfunction
+
   // Ingress edge of window cycle 0, found by matching captured words against the lane input history
   task automatic window_start(output longint unsigned start, output bit found);
     logic [127:0] entry;
@@ -1421,6 +1475,7 @@
       return;
     end
     note($sformatf("window %0d starts with the word of edge %0d", window, start));
+    capture_window_flags(start);
     /* verilator unroll_disable */
     for (int lane = 0; lane < 4; lane++) begin
       check_capture(start, window, 0, lane);
@@ -1771,7 +1826,7 @@
     for (int lane = 0; lane < 4; lane++) begin
       check_accumulator(lane, markers[lane], "untouched entry");
     end
-    check_read(ADDR_CAL_SAT, 32'h0, 32'hF, "CAL_SAT without saturation");
+    check_read(ADDR_CAL_SAT, cal_sat_with(4'h0), 32'hFF, "CAL_SAT without saturation");
   endtask
 
   // SATURATION
@@ -1780,6 +1835,7 @@
     logic [11:0] level [4];
     int entry [4];
     longint unsigned start;
+    bit found;
     logic [31:0] words [128];
     logic [31:0] status;
 
@@ -1801,7 +1857,7 @@
     write_accumulator(1, entry[1], 40'hFF_FFFF_FFFF - 40'(4 * int'(level[1])), 24'd50);
     write_accumulator(2, entry[2], 40'd0, 24'hFF_FFFF - 24'd32);
     write_accumulator(3, entry[3], 40'd0, 24'd0);
-    check_read(ADDR_CAL_SAT, 32'h0, 32'hF, "CAL_SAT before the run");
+    check_read(ADDR_CAL_SAT, cal_sat_with(4'h0), 32'hFF, "CAL_SAT before the run");
     write_word(ADDR_CAL_CTRL, CTRL_START);
     poll(ADDR_CAL_STATUS, 32'h1, 32'h0, 3000, "run of one window ends", status);
     check_window(0, start, words);
@@ -1813,13 +1869,13 @@
     if (accumulators.saturated !== 4'b0011) begin
       fail($sformatf("model saturation flags %b, the stimulus was built for 0011", accumulators.saturated));
     end
-    check_read(ADDR_CAL_SAT, 32'h3, 32'hF, "CAL_SAT sticky flags");
+    check_read(ADDR_CAL_SAT, cal_sat_with(4'h3), 32'hFF, "CAL_SAT sticky flags");
 
     // Flags clear one by one
     write_word(ADDR_CAL_SAT, 32'h1);
-    check_read(ADDR_CAL_SAT, 32'h2, 32'hF, "CAL_SAT after clearing lane 0");
+    check_read(ADDR_CAL_SAT, cal_sat_with(4'h2), 32'hFF, "CAL_SAT after clearing lane 0");
     write_word(ADDR_CAL_SAT, 32'h2);
-    check_read(ADDR_CAL_SAT, 32'h0, 32'hF, "CAL_SAT after clearing lane 1");
+    check_read(ADDR_CAL_SAT, cal_sat_with(4'h0), 32'hFF, "CAL_SAT after clearing lane 1");
 
     // A window in which the PHY presents no photodiode sample stores and adds nothing
     dpd_phy_pkg::samples_enabled = 0;
@@ -1832,7 +1888,11 @@
       fail($sformatf("CAL_STATUS counts %0d windows after a window without samples, expected 1", status[15:8]));
     end
     check_read(ADDR_CAL_HOLD, 32'h1, 32'h7, "half 0 held after a window without samples");
-    check_read(ADDR_CAL_SAT, 32'h0, 32'hF, "CAL_SAT after a window without samples");
+    window_start(start, found);
+    if (found) begin
+      capture_window_flags(start);
+    end
+    check_read(ADDR_CAL_SAT, cal_sat_with(4'h0), 32'hFF, "CAL_SAT after a window without samples");
     /* verilator unroll_disable */
     for (int word = 0; word < 128; word += 11) begin
       check_read(sample_address(word), words[word], '1, "half 0 kept over a window without samples");
@@ -2143,8 +2203,8 @@
     write_word(ADDR_CAL_CTRL, CTRL_HOLD_ENABLE);
     check_read(ADDR_CAL_CTRL, CTRL_HOLD_ENABLE, 32'h7, "CAL_CTRL");
     write_word(ADDR_CAL_HOLD, 32'h7);
-    write_word(ADDR_CAL_SAT, 32'hF);
-    check_read(ADDR_CAL_SAT, 32'h0, 32'hF, "CAL_SAT");
+    write_word(ADDR_CAL_SAT, 32'hFF);
+    check_read(ADDR_CAL_SAT, cal_sat_with(4'h0), 32'hFF, "CAL_SAT");
     /* verilator unroll_disable */
     for (int lane = 0; lane < 4; lane++) begin
       set_delays(lane, 16'h1234 & 16'h7777);
@@ -2167,6 +2227,7 @@
     #(extra_ns);
     suspend_checks();
     dsp_rst_n = 1'b0;
+    model_dsp_reset();
     if (width_ns > 0.0) begin
       #(width_ns);
       dsp_rst_n = 1'b1;
@@ -2584,6 +2645,471 @@
     poll(ADDR_CAL_STATUS, 32'h1, 32'h0, 3000, "run ends after STOP", status);
   endtask
 
+  // CAPTURE WITHOUT VALID
+  // A transfer that must reach the dsp domain on a known edge starts at an hclk edge this far behind a dsp_clk
+  // edge. The two clocks then stand in the same relation for every such transfer, so its crossing lands the
+  // same number of dsp_clk edges later each time, with the nearest edges of the two clocks well apart.
+  localparam real CROSSING_PHASE_NS = 0.31;
+  localparam real CROSSING_SLACK_NS = 0.03;
+  localparam int NO_CYCLE = -100;
+
+  longint unsigned launch_offset;            // matched START edge to launch edge S
+  int read_offset;                           // matched read edge to the edge that begins its issue cycle
+  int plan_first [4];                        // window cycles without valid, by lane
+  int plan_last [4];
+
+  initial begin
+    launch_offset = 0;
+    read_offset = 0;
+  end
+
+  task automatic wait_edge(longint unsigned edge_number);
+    while (dpd_phy_pkg::edge_count < edge_number) begin
+      @(posedge enc_clk);
+    end
+  endtask
+
+  // Stands just after the next hclk edge at the crossing phase, and gives the last dsp_clk edge before it
+  task automatic matched_edge(output longint unsigned edge_number);
+    real phase;
+    int tries;
+    /* verilator unroll_disable */
+    repeat (4) @(posedge hclk);
+    tries = 0;
+    do begin
+      @(posedge hclk);
+      phase = $realtime - dsp_edge_time;
+      tries++;
+    end while ((phase < CROSSING_PHASE_NS - CROSSING_SLACK_NS || phase > CROSSING_PHASE_NS + CROSSING_SLACK_NS) && tries < 1000);
+    if (tries >= 1000) begin
+      fail("no hclk edge at the crossing phase");
+    end
+    edge_number = dpd_phy_pkg::edge_count;
+    #(DRIVE_DELAY_NS);
+  endtask
+
+  function automatic void plan_word(longint unsigned tag, int lane);
+    if (tag <= dpd_phy_pkg::edge_count + 1) begin
+      fail($sformatf("bench error: word of edge %0d planned after it was driven", tag));
+    end
+    invalid_plan[tag] = (invalid_plan.exists(tag) ? invalid_plan[tag] : 4'h0) | 4'(1 << lane);
+  endfunction
+
+  function automatic void clear_plan();
+    for (int lane = 0; lane < 4; lane++) begin
+      plan_first[lane] = NO_CYCLE;
+      plan_last[lane] = NO_CYCLE;
+    end
+  endfunction
+
+  // One-window run started at a matched edge, the planned cycles placed around the predicted launch edge
+  task automatic launch_window(output longint unsigned edge_number, output longint unsigned predicted);
+    bus_result_t result;
+    write_word(ADDR_CAL_HOLD, 32'h7);
+    matched_edge(edge_number);
+    predicted = edge_number + launch_offset;
+    for (int lane = 0; lane < 4; lane++) begin
+      if (plan_first[lane] != NO_CYCLE) begin
+        for (int cycle = plan_first[lane]; cycle <= plan_last[lane]; cycle++) begin
+          plan_word(predicted + 1 + longint'(cycle), lane);
+        end
+      end
+    end
+    bus_transfer(1'b1, ADDR_CAL_CTRL, 3'd2, CTRL_START, result, 1'b1);
+    expect_result(result, 1'b0, "START of a one-window run");
+    model_write(ADDR_CAL_CTRL, CTRL_START);
+  endtask
+
+  // The launch edge is measured from the capture entries after each window
+  task automatic finish_window(input longint unsigned edge_number, output longint unsigned start, output bit found);
+    logic [31:0] status;
+    poll(ADDR_CAL_STATUS, 32'h1, 32'h0, 3000, "one-window run ends", status);
+    window_start(start, found);
+    if (found) begin
+      launch_offset = start - 1 - edge_number;
+    end
+  endtask
+
+  // A read whose transfer ran from edge first to edge last shows every flag set up to first and none set after last
+  function automatic void check_flags_between(longint unsigned start, longint unsigned first, longint unsigned last,
+                                              logic [31:0] seen, string what);
+    capture_flag_model early;
+    capture_flag_model late;
+    early = new();
+    late = new();
+    for (int cycle = -1; cycle <= 256; cycle++) begin
+      longint unsigned tag;
+      int slot;
+      tag = start + longint'(cycle);
+      slot = int'(tag % HISTORY);
+      for (int lane = 0; lane < 4; lane++) begin
+        if (tag + 1 <= first) begin
+          early.take(lane, start - 1, cycle, history_valid[slot][lane]);
+        end
+        if (tag + 1 <= last) begin
+          late.take(lane, start - 1, cycle, history_valid[slot][lane]);
+        end
+      end
+    end
+    if ((early.invalid & ~seen[7:4]) != 4'h0 || (seen[7:4] & ~late.invalid) != 4'h0
+        || seen[31:8] != 24'h0 || seen[3:0] != accumulators.saturated) begin
+      fail($sformatf("%s: CAL_SAT %h, expected bits 7:4 at least %b and at most %b", what, seen, early.invalid, late.invalid));
+    end
+  endfunction
+
+  // A window with every cycle valid sets nothing, and gives the first launch edge
+  task automatic probe_window();
+    longint unsigned edge_number;
+    longint unsigned predicted;
+    longint unsigned start;
+    bit found;
+    clear_plan();
+    launch_window(edge_number, predicted);
+    finish_window(edge_number, start, found);
+    if (!found) begin
+      return;
+    end
+    capture_window_flags(start);
+    check_read(ADDR_CAL_SAT, cal_sat_expected(), '1, "CAL_SAT after a window with every cycle valid");
+    note($sformatf("START at edge %0d launches the window at edge %0d", edge_number, start - 1));
+  endtask
+
+  // Window k: lane k without valid in cycle 0 or 255, the next lane in cycle -1 and the one after in cycle 256
+  task automatic bounds_windows();
+    /* verilator unroll_disable */
+    for (int window = 0; window < 4; window++) begin
+      bit placed;
+      placed = 0;
+      /* verilator unroll_disable */
+      for (int attempt = 0; attempt < 3 && !placed; attempt++) begin
+        longint unsigned edge_number;
+        longint unsigned predicted;
+        longint unsigned start;
+        bit found;
+        logic [3:0] set_bits;
+        clear_plan();
+        plan_first[window] = (window % 2 == 0) ? 0 : 255;
+        plan_first[(window + 1) % 4] = -1;
+        plan_first[(window + 2) % 4] = 256;
+        plan_last = plan_first;
+        launch_window(edge_number, predicted);
+        finish_window(edge_number, start, found);
+        if (!found) begin
+          return;
+        end
+        placed = start == predicted + 1;
+        note($sformatf("bounds window %0d attempt %0d: launch at edge %0d, planned for %0d", window, attempt,
+                       start - 1, predicted));
+        capture_window_flags(start);
+        /* verilator unroll_disable */
+        for (int lane = 0; lane < 4; lane++) begin
+          check_capture(start, 0, 0, lane);
+          check_capture(start, 0, 255, lane);
+        end
+        check_read(ADDR_CAL_SAT, cal_sat_expected(), '1, $sformatf("CAL_SAT after bounds window %0d", window));
+        if (placed && capture_flags.invalid !== 4'(1 << window)) begin
+          fail($sformatf("model capture flags %b, the stimulus was built for %b", capture_flags.invalid, 4'(1 << window)));
+        end
+
+        // Zeros leave the flags, ones clear them
+        set_bits = capture_flags.invalid;
+        write_word(ADDR_CAL_SAT, {24'h0, ~set_bits, 4'hF});
+        check_read(ADDR_CAL_SAT, cal_sat_expected(), '1, "CAL_SAT after writing 0 to its set flags");
+        write_word(ADDR_CAL_SAT, {24'h0, set_bits, 4'h0});
+        check_read(ADDR_CAL_SAT, cal_sat_expected(), '1, "CAL_SAT after writing 1 to its set flags");
+      end
+      if (!placed) begin
+        fail($sformatf("bounds window %0d: the launch edge was not where three attempts predicted it", window));
+      end
+    end
+  endtask
+
+  // Trials at matched edges E during a window. Lane l drops valid in the word taken at edge E + base + step l,
+  // so its flag is set at edge E + base + step l + 1. A read trial finds the edge R that begins a read's issue
+  // cycle, as a thermometer over the lanes. A write of ones, taken at the same edge, must clear at R + 1, and a
+  // flag set at that edge must stay.
+  task automatic timing_windows();
+    int low;
+    int high;
+    int stage;                               // 0 search, 1 confirm, 2 write, 3 done
+    low = 3;
+    high = 1000;
+    stage = 0;
+    /* verilator unroll_disable */
+    for (int window = 0; window < 6 && stage < 3; window++) begin
+      longint unsigned edge_number;
+      longint unsigned predicted;
+      longint unsigned start;
+      bit found;
+      logic [3:0] final_flags;
+      clear_plan();
+      launch_window(edge_number, predicted);
+      wait_edge(predicted + 4);
+      final_flags = 4'h0;
+      /* verilator unroll_disable */
+      while (stage < 3) begin
+        int base;
+        int step;
+        bit write;
+        string kind;
+        int shown;
+        longint unsigned trial_edge;
+        logic [31:0] data;
+        logic [3:0] seen;
+        bus_result_t result;
+        write = stage == 2;
+        kind = write ? "write" : "read";
+        step = 1;
+        if (stage == 0) begin
+          base = low - 1;
+          step = (high - low <= 3) ? 1 : 4;
+        end else if (stage == 1) begin
+          base = read_offset - 2;
+        end else begin
+          base = read_offset - 1;
+        end
+        if (!write) begin
+          write_word(ADDR_CAL_SAT, 32'hF0);
+          final_flags = 4'h0;
+        end
+        matched_edge(trial_edge);
+        if (trial_edge + longint'(base + 3 * step) > predicted + 250) begin
+          break;
+        end
+        for (int lane = 0; lane < 4; lane++) begin
+          plan_word(trial_edge + longint'(base + step * lane), lane);
+        end
+        bus_transfer(write, ADDR_CAL_SAT, 3'd2, 32'hF0, result, 1'b1);
+        expect_result(result, 1'b0, $sformatf("CAL_SAT %s at a matched edge", kind));
+        if (write) begin
+          model_write(ADDR_CAL_SAT, 32'hF0);
+        end
+        wait_edge(trial_edge + longint'(base + 3 * step + 2));
+        if (write) begin
+          read_word(ADDR_CAL_SAT, data);
+        end else begin
+          data = result.data;
+        end
+        seen = data[7:4];
+        if (data[31:8] != 24'h0 || data[3:0] != accumulators.saturated) begin
+          fail($sformatf("CAL_SAT %h outside bits 7:4 during a window", data));
+        end
+        shown = 0;
+        while (shown < 4 && seen[shown]) begin
+          shown++;
+        end
+        note($sformatf("CAL_SAT %s at edge %0d, flags set at edges +%0d step %0d: %b", kind, trial_edge, base + 1, step, seen));
+        final_flags = 4'hF;
+        case (stage)
+          0: begin
+            if (seen != 4'((1 << shown) - 1)) begin
+              fail($sformatf("CAL_SAT read shows flags %b, not those of the lanes set first", seen));
+              return;
+            end
+            if (shown > 0) begin
+              low = (base + step * (shown - 1) + 1 > low) ? base + step * (shown - 1) + 1 : low;
+            end
+            if (shown < 4) begin
+              high = (base + step * shown < high) ? base + step * shown : high;
+            end
+            if (low > high || low > 200) begin
+              fail($sformatf("CAL_SAT reads give no consistent issue edge (%0d to %0d)", low, high));
+              return;
+            end
+            if (low == high) begin
+              read_offset = low;
+              stage = 1;
+            end
+          end
+          1: begin
+            if (seen != 4'b0011) begin
+              fail($sformatf("second CAL_SAT read at a matched edge shows %b, expected 0011", seen));
+            end
+            stage = 2;
+          end
+          default: begin
+            // Set one edge before the clear, at its edge and after it
+            if (seen != 4'b1110) begin
+              fail($sformatf("CAL_SAT after a clear at edge R + 1 shows %b, expected 1110 (a set at the clear edge wins)", seen));
+            end
+            final_flags = 4'b1110;
+            stage = 3;
+          end
+        endcase
+      end
+      finish_window(edge_number, start, found);
+      if (!found) begin
+        return;
+      end
+      if (start != predicted + 1) begin
+        fail($sformatf("bench error: window launched at edge %0d, trials were placed for %0d", start - 1, predicted));
+      end
+      capture_window_flags(start);
+      check_read(ADDR_CAL_SAT, cal_sat_value(accumulators.saturated, final_flags), '1, "CAL_SAT after the timing window");
+      write_word(ADDR_CAL_SAT, 32'hF0);
+      check_read(ADDR_CAL_SAT, cal_sat_expected(), '1, "CAL_SAT cleared after the timing window");
+    end
+    note($sformatf("a CAL_SAT read at a matched edge E shows the register after edge E + %0d", read_offset));
+    if (stage < 3) begin
+      fail("CAL_SAT timing trials did not finish");
+    end
+  endtask
+
+  // The reset in mid-window clears the flags and ends the window, so its later cycles set nothing
+  task automatic dsp_reset_window();
+    longint unsigned edge_number;
+    longint unsigned predicted;
+    longint unsigned start;
+    longint unsigned read_from;
+    longint unsigned read_to;
+    logic [31:0] mid_window;
+    bus_result_t result;
+    bit found;
+    int cycles;
+    clear_plan();
+    plan_first[1] = 30;
+    plan_last[1] = 30;
+    plan_first[2] = 150;
+    plan_last[2] = 250;
+    launch_window(edge_number, predicted);
+    wait_edge(predicted + 45);
+    read_from = dpd_phy_pkg::edge_count;
+    read_word(ADDR_CAL_SAT, mid_window);
+    read_to = dpd_phy_pkg::edge_count;
+    wait_edge(predicted + 60);
+    assert_dsp_reset_after(0, 0.0, 0.0);
+    /* verilator unroll_disable */
+    repeat (4) @(posedge hclk);
+    bus_transfer(1'b0, ADDR_CAL_SAT, 3'd2, '0, result);
+    expect_result(result, 1'b1, "CAL_SAT read during the dsp reset");
+
+    // First cycle after the release, then first after dsp_ready
+    @(posedge hclk);
+    #0.2;
+    dsp_rst_n = 1'b1;
+    fork
+      data_restart();
+    join_none
+    bus_edge();
+    bus_transfer(1'b0, ADDR_CAL_SAT, 3'd2, '0, result, 1'b1);
+    expect_result(result, 1'b1, "CAL_SAT read in the first cycle after the dsp reset, while dsp_ready is low");
+    wait_dsp_ready(100, cycles);
+    bus_transfer(1'b0, ADDR_CAL_SAT, 3'd2, '0, result, 1'b1);
+    expect_result(result, 1'b0, "CAL_SAT read in the first cycle after dsp_ready");
+    if (result.data !== cal_sat_expected()) begin
+      fail($sformatf("CAL_SAT read in the first cycle after dsp_ready returned %h, expected %h", result.data, cal_sat_expected()));
+    end
+    bus_transfer(1'b0, ADDR_ID, 3'd2, '0, result, 1'b1);
+    expect_result(result, 1'b0, "ID read after CAL_SAT after dsp_ready");
+    if (result.data !== ID_VALUE) begin
+      fail($sformatf("ID read after the dsp reset returned %h, expected %h", result.data, ID_VALUE));
+    end
+
+    // The aborted window's later cycles, lane 2's among them, set nothing
+    wait (drive_zero == 0);
+    wait_edge(predicted + 300);
+    check_read(ADDR_CAL_SAT, cal_sat_expected(), '1, "CAL_SAT after the cycles of the window that the dsp reset ended");
+    check_read(ADDR_CAL_CTRL, 32'h0, 32'h7, "CAL_CTRL after a dsp reset in mid-window");
+    check_read(ADDR_CAL_STATUS, 32'h0, 32'hFF0F, "CAL_STATUS after a dsp reset in mid-window");
+
+    window_start(start, found);
+    if (!found) begin
+      return;
+    end
+    note($sformatf("window ended by the dsp reset launched at edge %0d, planned for %0d", start - 1, predicted));
+    /* verilator unroll_disable */
+    for (int lane = 0; lane < 4; lane++) begin
+      check_capture(start, 0, 0, lane);
+      check_capture(start, 0, 30, lane);
+    end
+    check_flags_between(start, read_from, read_to, mid_window, "CAL_SAT read before the dsp reset");
+    if (mid_window[7:4] !== 4'b0010 && start == predicted + 1) begin
+      fail($sformatf("CAL_SAT read before the dsp reset shows %h, the stimulus was built for 20", mid_window));
+    end
+    capture_window_flags(start);
+    check_read(ADDR_CAL_SAT, cal_sat_expected(), '1, "CAL_SAT after the window that the dsp reset ended");
+  endtask
+
+  // The flags and the window carry on over hresetn
+  task automatic hclk_reset_window();
+    longint unsigned edge_number;
+    longint unsigned predicted;
+    longint unsigned start;
+    longint unsigned read_from;
+    longint unsigned read_to;
+    logic [31:0] during;
+    bus_result_t result;
+    bit found;
+    clear_plan();
+    plan_first[0] = 20;
+    plan_last[0] = 20;
+    plan_first[3] = 230;
+    plan_last[3] = 230;
+    launch_window(edge_number, predicted);
+    wait_edge(predicted + 40);
+
+    // CAL_SAT in the first cycle after one hresetn, ID after another
+    bus_edge();
+    hresetn = 1'b0;
+    /* verilator unroll_disable */
+    repeat (3) bus_edge();
+    hresetn = 1'b1;
+    read_from = dpd_phy_pkg::edge_count;
+    bus_transfer(1'b0, ADDR_CAL_SAT, 3'd2, '0, result, 1'b1);
+    read_to = dpd_phy_pkg::edge_count;
+    expect_result(result, 1'b0, "CAL_SAT read in the first cycle after hresetn");
+    during = result.data;
+    bus_edge();
+    hresetn = 1'b0;
+    /* verilator unroll_disable */
+    repeat (3) bus_edge();
+    hresetn = 1'b1;
+    bus_transfer(1'b0, ADDR_ID, 3'd2, '0, result, 1'b1);
+    expect_result(result, 1'b0, "ID read in the first cycle after hresetn");
+    if (result.data !== ID_VALUE) begin
+      fail($sformatf("ID read in the first cycle after hresetn returned %h, expected %h", result.data, ID_VALUE));
+    end
+    note($sformatf("hresetn pulses end at edge %0d, window cycle %0d", dpd_phy_pkg::edge_count,
+                   longint'(dpd_phy_pkg::edge_count) - longint'(predicted) - 1));
+
+    finish_window(edge_number, start, found);
+    if (!found) begin
+      return;
+    end
+    check_read(ADDR_CAL_STATUS, 32'h0100, 32'hFF0F, "CAL_STATUS after a window across hresetn");
+    check_flags_between(start, read_from, read_to, during, "CAL_SAT read in the first cycle after hresetn");
+    capture_window_flags(start);
+    /* verilator unroll_disable */
+    for (int lane = 0; lane < 4; lane++) begin
+      check_capture(start, 0, 20, lane);
+      check_capture(start, 0, 230, lane);
+      check_capture(start, 0, 255, lane);
+    end
+    check_read(ADDR_CAL_SAT, cal_sat_expected(), '1, "CAL_SAT after a window across hresetn");
+    if (start == predicted + 1 && (capture_flags.invalid !== 4'b1001 || during[7:4] !== 4'b0001)) begin
+      fail($sformatf("capture flags %b, and %b after hresetn; the stimulus was built for 1001 and 0001",
+                     capture_flags.invalid, during[7:4]));
+    end
+    write_word(ADDR_CAL_SAT, 32'hF0);
+    check_read(ADDR_CAL_SAT, cal_sat_expected(), '1, "CAL_SAT cleared after the window across hresetn");
+  endtask
+
+  task automatic test_capture_invalid();
+    valid_percent = 100;
+    frame_min = 20;
+    frame_max = 60;
+    dpd_phy_pkg::samples_enabled = 0;
+    configure_calibration(0, 20, 1);
+    check_read(ADDR_ID, 32'h4450_0002, '1, "ID of revision 2");
+    probe_window();
+    bounds_windows();
+    timing_windows();
+    dsp_reset_window();
+    configure_calibration(0, 20, 1);
+    hclk_reset_window();
+    dpd_phy_pkg::samples_enabled = 1;
+  endtask
+
   // LONG CALIBRATION RUNS
   // Firmware counts the windows by their hold flags and releases each half when it sees it held.
   // A half is set again only by the window after next, which cannot start before that release, so
@@ -2789,6 +3315,7 @@
       "dsp_reset": test_dsp_reset();
       "dsp_pulse": test_dsp_pulse();
       "hclk_reset": test_hclk_reset();
+      "capture_invalid": test_capture_invalid();
       "window_limit": test_window_limit();
       "window_wrap": test_window_wrap();
       default: fail($sformatf("no run named %s", test_name));
