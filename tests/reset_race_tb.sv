// Resets that meet a register transfer or a power-up state, with each flop that races them taken both ways.
module reset_race_tb;

  // DESIGN
  // The derivative is built with DPD_M256, and its top holds the base's top as u_top.
`ifdef DPD_M256
`define RACE_TOP dpd_top_m256
`define RACE_DUT dut.u_top
`define RACE_SHADOW shadow.u_top
  localparam string TOP_NAME = "dpd_top_m256";
  localparam int ADDRESS_BITS = 17;
`else
`define RACE_TOP dpd_top
`define RACE_DUT dut
`define RACE_SHADOW shadow
  localparam string TOP_NAME = "dpd_top";
  localparam int ADDRESS_BITS = 16;
`endif

  // CLOCKS
  localparam realtime DSP_PERIOD = 0.8533ns;
  localparam realtime BUS_PERIOD = 2.5ns;
  localparam realtime BUS_OFFSET = 0.37ns;
  localparam realtime DRIVE_DELAY = 0.1ns;    // bench outputs change this long after an hclk edge

  // RACES
  // hresetn falls RACE_LEAD before the edge under test at the design, and RACE_LAG after it at the shadow and
  // at the master. Both then agree on every flop but those that took an input that changed in between.
  localparam realtime RACE_LEAD = 0.02ns;
  localparam realtime RACE_LAG = 0.01ns;
  localparam realtime SETTLE = 0.005ns;
  localparam int RACE_RESET_EDGES = 2;        // hclk edges with hresetn low after a race
  localparam int BUS_LIMIT = 200;             // hclk cycles before a transfer counts as hung
  localparam int SECTION_LINES = 4;           // FAIL lines printed for a sweep or an edge under test

  // POWER-UP
  localparam int DSP_RESET_EDGES = 12;
  localparam int OBSERVE_EDGES = 24;          // hclk edges checked after a power-up reset
  localparam int CONTROL_STATES = 256;

  // REGISTERS AND ENCODINGS
  localparam logic [16:0] ADDR_CAL_WINDOWS = 17'h0_0008;
  localparam logic [16:0] ADDR_CAL_DELAY = 17'h0_000C;
  localparam logic [16:0] ADDR_CAL_POS = 17'h0_0010;
  localparam logic [16:0] ADDR_SLAVE_STATUS = 17'h0_00FC;
  localparam logic [31:0] READ_JUNK = 32'h0000_02A5;    // hwdata in the data phase of a read
  localparam int ENGINE_IDLE = 0;             // in the order of the RTL's enumerations
  localparam int ENGINE_ACK = 7;
  localparam int SLAVE_WAIT = 1;

  // PORTS
  logic phy_refclk = 1'b0;
  logic dsp_rst_n = 1'b1;
  logic [95:0] in_l0_data = '0;
  logic [95:0] in_l1_data = '0;
  logic [95:0] in_l2_data = '0;
  logic [95:0] in_l3_data = '0;
  logic in_l0_valid = 1'b0;
  logic in_l1_valid = 1'b0;
  logic in_l2_valid = 1'b0;
  logic in_l3_valid = 1'b0;
  logic in_sof = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic shadow_hresetn = 1'b1;                // the shadow's and the master's
  logic hsel = 1'b0;
  logic [ADDRESS_BITS-1:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = 3'd0;
  logic [3:0] hprot = 4'd3;
  logic hmastlock = 1'b0;
  logic [31:0] hwdata = '0;
  logic hready;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;

  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic enc_clk;
  logic [19:0] scan_out;
  logic [31:0] shadow_hrdata;
  logic shadow_hreadyout;
  logic shadow_hresp;
  logic shadow_enc_clk;
  logic [19:0] shadow_scan_out;

  assign hready = hreadyout;

  `RACE_TOP dut (
    .*,
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .enc_clk   (enc_clk),
    .scan_out  (scan_out)
  );

  // The shadow sees the bus that the design sees, with hresetn falling later
  `RACE_TOP shadow (
    .*,
    .hresetn   (shadow_hresetn),
    .hrdata    (shadow_hrdata),
    .hreadyout (shadow_hreadyout),
    .hresp     (shadow_hresp),
    .enc_clk   (shadow_enc_clk),
    .scan_out  (shadow_scan_out)
  );

  // CLOCKS AND EDGE TIMES
  always #(DSP_PERIOD / 2.0) phy_refclk = ~phy_refclk;

  initial begin
    #(BUS_OFFSET);
    forever #(BUS_PERIOD / 2.0) hclk = ~hclk;
  end

  realtime dsp_edge_time = 0.0;
  realtime dsp_edge_gap = DSP_PERIOD;
  realtime bus_edge_time = 0.0;

  always @(posedge `RACE_DUT.dsp_clk) begin
    if (dsp_edge_time > 0.0) begin
      dsp_edge_gap = $realtime - dsp_edge_time;
    end
    dsp_edge_time = $realtime;
  end

  always @(posedge hclk) begin
    bus_edge_time = $realtime;
  end

  task automatic bus_edge();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  // FAILURES
  int failures = 0;
  int trial_failures = 0;
  int section_failures = 0;
  string trial_label = "";

  function automatic void fail(string text);
    failures++;
    trial_failures++;
    section_failures++;
    if (section_failures <= SECTION_LINES) begin
      $display("FAIL %s: %s", trial_label, text);
    end
  endfunction

  // REGISTER MODEL
  logic [15:0] model_windows = '0;
  logic [9:0] model_delay = '0;
  logic [5:0] model_position = '0;

  function automatic void model_reset();
    model_windows = '0;
    model_delay = '0;
    model_position = '0;
  endfunction

  function automatic void model_write(logic [16:0] address, logic [31:0] data);
    case (address)
      ADDR_CAL_WINDOWS: model_windows = data[15:0];
      ADDR_CAL_DELAY: model_delay = data[9:0];
      ADDR_CAL_POS: begin
        if (data[5:0] <= 6'd47) begin
          model_position = data[5:0];
        end
      end
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] model_read(logic [16:0] address);
    case (address)
      ADDR_CAL_WINDOWS: return {16'd0, model_windows};
      ADDR_CAL_DELAY: return {22'd0, model_delay};
      ADDR_CAL_POS: return {26'd0, model_position};
      default: return 'x;
    endcase
  endfunction

  // TRANSFERS MADE AND SERVED
  // Every transfer whose address phase the master made is recorded. The engine may serve each one once at
  // most, in order, with the address, direction and data that the master drove, and must serve each that
  // completed OKAY. Whatever else it serves is a transfer that nobody made. Reads carry no data, so a read is
  // taken as the latest one made to its address, and the transfers before it can no longer be served.
  typedef enum int {OUTCOME_OKAY, OUTCOME_ERROR, OUTCOME_CUT, OUTCOME_HUNG} outcome_t;

  typedef struct {
    logic [16:0] address;
    bit write;
    logic [31:0] data;
    outcome_t outcome;
    int served;
    bit closed;
  } record_t;

  record_t records [$];

  function automatic string operation(logic [16:0] address, bit write, logic [31:0] data);
    if (write) begin
      return $sformatf("write of %h to %h", data, address);
    end
    return $sformatf("read of %h", address);
  endfunction

  always @(posedge `RACE_DUT.dsp_clk) begin
    if (`RACE_DUT.u_reg_engine.issue === 1'b1) begin
      logic [16:0] address;
      bit write;
      logic [31:0] data;
      int found;
      int again;
      address = {17'(`RACE_DUT.u_reg_engine.op_addr), 2'b00};
      write = `RACE_DUT.u_reg_engine.op_write;
      data = `RACE_DUT.u_reg_engine.op_wdata;
      found = -1;
      again = -1;
      foreach (records[index]) begin
        if (records[index].address == address && records[index].write == write
            && (!write || records[index].data === data)) begin
          if (records[index].served == 0 && !records[index].closed) begin
            found = index;
          end else begin
            again = index;
          end
        end
      end
      if (found >= 0) begin
        records[found].served++;
        for (int index = 0; index < found; index++) begin
          records[index].closed = 1;
        end
        if (write) begin
          model_write(address, data);
        end
      end else if (again >= 0 && records[again].served > 0) begin
        fail($sformatf("the engine served the %s a second time", operation(address, write, data)));
      end else if (again >= 0) begin
        fail($sformatf("the engine served the %s after a later transfer", operation(address, write, data)));
      end else begin
        fail($sformatf("the engine served a %s that no transfer made", operation(address, write, data)));
      end
    end
  end

  // AHB-LITE MASTER
  // The master is reset with the shadow, so it drops its transfer and its write data after the edge under test,
  // unless it is set to stand outside the reset.
  int addresses_driven = 0;
  int addresses_taken = 0;
  bit master_outside_reset = 0;

  always @(negedge shadow_hresetn) begin
    if (!master_outside_reset) begin
      hsel = 1'b0;
      htrans = 2'b00;
      hwdata = $urandom;
    end
  end

  // One transfer, started just after an hclk edge
  task automatic transfer(input bit write, input logic [16:0] address, input logic [31:0] data,
                          output outcome_t outcome, output logic [31:0] read_data);
    int index;
    int waits;
    bit ready;
    bit response;
    read_data = 'x;
    outcome = OUTCOME_CUT;
    if (!shadow_hresetn) begin
      return;
    end
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = ADDRESS_BITS'(address);
    hwrite = write;
    hsize = 3'd2;
    addresses_driven++;
    @(posedge hclk);
    if (!shadow_hresetn) begin
      return;
    end
    if (address != ADDR_SLAVE_STATUS) begin
      records.push_back('{address, write, data, OUTCOME_CUT, 0, 0});
    end
    index = records.size() - 1;
    addresses_taken++;
    #(DRIVE_DELAY);
    if (!shadow_hresetn) begin
      return;
    end
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : READ_JUNK;
    waits = 0;
    forever begin
      @(negedge hclk);
      ready = hreadyout;
      response = hresp;
      read_data = hrdata;
      @(posedge hclk);
      if (!shadow_hresetn) begin
        return;
      end
      if (ready) begin
        break;
      end
      waits++;
      if (waits >= BUS_LIMIT) begin
        outcome = OUTCOME_HUNG;
        if (address != ADDR_SLAVE_STATUS) begin
          records[index].outcome = outcome;
        end
        return;
      end
    end
    #(DRIVE_DELAY);
    outcome = response ? OUTCOME_ERROR : OUTCOME_OKAY;
    if (address != ADDR_SLAVE_STATUS) begin
      records[index].outcome = outcome;
    end
  endtask

  // A transfer that must complete OKAY; a read is compared with the model
  bit hung = 0;

  task automatic checked_transfer(input bit write, input logic [16:0] address, input logic [31:0] data, input string what);
    outcome_t outcome;
    logic [31:0] read_data;
    logic [31:0] wanted;
    if (hung) begin
      return;
    end
    wanted = model_read(address);
    transfer(write, address, data, outcome, read_data);
    case (outcome)
      OUTCOME_HUNG: begin
        fail($sformatf("bus hung: %s not answered in %0d cycles", what, BUS_LIMIT));
        hung = 1;
      end
      OUTCOME_CUT: fail($sformatf("%s cut off with no reset", what));
      OUTCOME_ERROR: fail($sformatf("%s ended with ERROR", what));
      default: begin
        if (!write && read_data !== wanted) begin
          fail($sformatf("%s returned %h, expected %h", what, read_data, wanted));
        end
      end
    endcase
  endtask

  // Every transfer that completed OKAY was served exactly once, and no write that ended with ERROR was served
  function automatic void check_records();
    foreach (records[index]) begin
      if (records[index].outcome == OUTCOME_OKAY && records[index].served != 1) begin
        fail($sformatf("%s completed OKAY but was served %0d times",
                       operation(records[index].address, records[index].write, records[index].data),
                       records[index].served));
      end
      if (records[index].outcome == OUTCOME_ERROR && records[index].write && records[index].served > 0) begin
        fail($sformatf("%s ended with ERROR but was served",
                       operation(records[index].address, records[index].write, records[index].data)));
      end
    end
    records.delete();
  endfunction

  // Later transfers complete, and every register holds what the served writes left
  task automatic verify();
    logic [31:0] value;
    repeat (2) bus_edge();
    value = $urandom & 32'hFFFF;
    checked_transfer(1'b1, ADDR_CAL_WINDOWS, value, "CAL_WINDOWS write after the reset");
    checked_transfer(1'b0, ADDR_CAL_WINDOWS, '0, "CAL_WINDOWS read-back after the reset");
    checked_transfer(1'b0, ADDR_CAL_DELAY, '0, "CAL_DELAY read after the reset");
    checked_transfer(1'b0, ADDR_CAL_POS, '0, "CAL_POS read after the reset");
    check_records();
  endtask

  // SLAVE_STATUS polled until dsp_ready is 1
  task automatic await_dsp_ready(input string what);
    outcome_t outcome;
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      bus_edge();
      transfer(1'b0, ADDR_SLAVE_STATUS, '0, outcome, status);
      reads++;
    end while (status !== 32'h1 && reads < 100);
    if (status !== 32'h1) begin
      fail($sformatf("dsp_ready still low after %s", what));
    end
  endtask

  // Both domains of both copies are reset long, and the model with them
  task automatic reset_all();
    dsp_rst_n = 1'b0;
    hresetn = 1'b0;
    shadow_hresetn = 1'b0;
    repeat (6) bus_edge();
    hresetn = 1'b1;
    shadow_hresetn = 1'b1;
    dsp_rst_n = 1'b1;
    model_reset();
    records.delete();
    hung = 0;
    await_dsp_ready("a reset of both domains");
  endtask

  // PROTOCOL MONITOR
  // In a race trial the design's bus is checked at every hclk edge as the master samples it there. The sample
  // is taken at the falling edge before, once any flop taken the other way has been put in. Power-up states
  // are left out, since a deposited state is not bus history.
  bit monitor_on = 0;
  bit race_at_bus = 0;                        // the edge under test is an hclk edge, named E
  bit race_edge_known = 0;
  realtime race_edge_time = 0.0;
  logic previous_ready = 1'b1;
  logic previous_response = 1'b0;

  function automatic int edge_offset(realtime at);
    return $rtoi((at - race_edge_time) / BUS_PERIOD + ((at >= race_edge_time) ? 0.5 : -0.5));
  endfunction

  function automatic string edge_name(realtime at);
    int offset;
    if (!race_at_bus || !race_edge_known) begin
      return $sformatf("the hclk edge at %0.3f ns", at / 1ns);
    end
    offset = edge_offset(at);
    if (offset == 0) begin
      return "E";
    end
    return $sformatf("E%s%0d", (offset > 0) ? "+" : "", offset);
  endfunction

  always @(negedge hclk) begin
    logic ready;
    logic response;
    realtime at;
    ready = hreadyout;
    response = hresp;
    at = $realtime + BUS_PERIOD / 2.0;
    if (monitor_on) begin
      if (ready === 1'b1 && response === 1'b1 && !(previous_ready === 1'b0 && previous_response === 1'b1)) begin
        fail($sformatf("hreadyout 1 hresp 1 at %s without an ERROR's first cycle before it", edge_name(at)));
      end else if (previous_ready === 1'b0 && previous_response === 1'b1 && !(ready === 1'b1 && response === 1'b1)) begin
        fail($sformatf("hreadyout %b hresp %b at %s after an ERROR's first cycle", ready, response, edge_name(at)));
      end
    end
    previous_ready = ready;
    previous_response = response;
  end

  // REGISTERS THAT A RESET CAN RACE
  // Every register of the engine and the slave, and the reset synchronizers, by name. A register is compared
  // between the design and the shadow, copied from the design into the shadow, or put into the design from
  // the shadow as a flop that resolved the other way would hold it.
  typedef enum int {VISIT_COMPARE, VISIT_ALIGN, VISIT_INJECT} visit_t;

`define RACE_VISIT(number, path) \
      number: begin \
        name = `"path`"; \
        case (action) \
          VISIT_COMPARE: differs = `RACE_DUT.path !== `RACE_SHADOW.path; \
          VISIT_ALIGN: begin \
            force `RACE_SHADOW.path = {>>{`RACE_DUT.path}}; \
            release `RACE_SHADOW.path; \
          end \
          default: begin \
            force `RACE_DUT.path = {>>{`RACE_SHADOW.path}}; \
            release `RACE_DUT.path; \
          end \
        endcase \
      end

  task automatic visit(input int index, input visit_t action, output bit differs, output string name);
    differs = 0;
    name = "";
    case (index)
      // Reset synchronizers
      `RACE_VISIT(0, u_hrst_sync.stage1)
      `RACE_VISIT(1, u_hrst_sync.stage2)
      `RACE_VISIT(2, u_hrst_dsp_sync.stage1)
      `RACE_VISIT(3, u_hrst_dsp_sync.stage2)
      `RACE_VISIT(4, u_dsp_rst_sync.stage1)
      `RACE_VISIT(5, u_dsp_rst_sync.stage2)
      `RACE_VISIT(6, top_rst_n)

      // Slave
      `RACE_VISIT(10, u_ahb_slave.state)
      `RACE_VISIT(11, u_ahb_slave.ready_code)
      `RACE_VISIT(12, u_ahb_slave.hresp)
      `RACE_VISIT(13, u_ahb_slave.req)
      `RACE_VISIT(14, u_ahb_slave.rst_n_previous)
      `RACE_VISIT(15, u_ahb_slave.reset_hold)
      `RACE_VISIT(16, u_ahb_slave.held_busy)
      `RACE_VISIT(17, u_ahb_slave.pending_addr)
      `RACE_VISIT(18, u_ahb_slave.pending_write)
      `RACE_VISIT(19, u_ahb_slave.held_addr)
      `RACE_VISIT(20, u_ahb_slave.held_write)
      `RACE_VISIT(21, u_ahb_slave.held_wdata)
      `RACE_VISIT(22, u_ahb_slave.held_valid)
      `RACE_VISIT(23, u_ahb_slave.hrdata)
      `RACE_VISIT(24, u_ahb_slave.u_dsp_ready_sync.stage1)
      `RACE_VISIT(25, u_ahb_slave.u_dsp_ready_sync.stage2)
      `RACE_VISIT(26, u_ahb_slave.u_dsp_ready_hold.stage1)
      `RACE_VISIT(27, u_ahb_slave.u_dsp_ready_hold.q)
      `RACE_VISIT(28, u_ahb_slave.u_ack_sync.stage1)
      `RACE_VISIT(29, u_ahb_slave.u_ack_sync.q)
      `RACE_VISIT(30, u_ahb_slave.u_idle_sync.stage1)
      `RACE_VISIT(31, u_ahb_slave.u_idle_sync.q)

      // Engine
      `RACE_VISIT(40, u_reg_engine.state)
      `RACE_VISIT(41, u_reg_engine.ack)
      `RACE_VISIT(42, u_reg_engine.aborted)
      `RACE_VISIT(43, u_reg_engine.req_previous)
      `RACE_VISIT(44, u_reg_engine.u_req_sync.stage1)
      `RACE_VISIT(45, u_reg_engine.u_req_sync.q)
      `RACE_VISIT(46, u_reg_engine.u_bus_rst_sync.stage1)
      `RACE_VISIT(47, u_reg_engine.u_bus_rst_sync.q)
      `RACE_VISIT(48, u_reg_engine.bus_rst_settled_n)
      `RACE_VISIT(49, u_reg_engine.idle_registered)
      `RACE_VISIT(50, u_reg_engine.op_addr)
      `RACE_VISIT(51, u_reg_engine.op_write)
      `RACE_VISIT(52, u_reg_engine.op_wdata)
      `RACE_VISIT(53, u_reg_engine.op_global)
      `RACE_VISIT(54, u_reg_engine.op_lane)
      `RACE_VISIT(55, u_reg_engine.op_accum)
      `RACE_VISIT(56, u_reg_engine.op_error)
      `RACE_VISIT(57, u_reg_engine.op_lane_index)
      `RACE_VISIT(58, u_reg_engine.op_cfg_addr)
      `RACE_VISIT(59, u_reg_engine.capture_read_pending)
      `RACE_VISIT(60, u_reg_engine.issue_global_write)
      `RACE_VISIT(61, u_reg_engine.issue_lane)
      `RACE_VISIT(62, u_reg_engine.issue_lane_select)
      `RACE_VISIT(63, u_reg_engine.issue_accum)
      `RACE_VISIT(64, u_reg_engine.issue_accum_access)
      `RACE_VISIT(65, u_reg_engine.issue_accum_stage)
      `RACE_VISIT(66, u_reg_engine.issue_buffer)
      `RACE_VISIT(67, u_reg_engine.cal_windows)
      `RACE_VISIT(68, u_reg_engine.cal_delay)
      `RACE_VISIT(69, u_reg_engine.cal_pos)
      `RACE_VISIT(70, u_reg_engine.capture_hold_enable)
      `RACE_VISIT(71, u_reg_engine.start_run)
      `RACE_VISIT(72, u_reg_engine.stop_run)
      `RACE_VISIT(73, u_reg_engine.hold_clear)
      `RACE_VISIT(74, u_reg_engine.sat_clear)
      `RACE_VISIT(75, u_reg_engine.capture_invalid)
      `RACE_VISIT(76, u_reg_engine.cfg_req)
      `RACE_VISIT(77, u_reg_engine.cfg_write)
      `RACE_VISIT(78, u_reg_engine.cfg_addr)
      `RACE_VISIT(79, u_reg_engine.cfg_wdata)
      `RACE_VISIT(80, u_reg_engine.lane_ack_q)
      `RACE_VISIT(81, u_reg_engine.lane_rdata_q)
      `RACE_VISIT(82, u_reg_engine.accum_req)
      `RACE_VISIT(83, u_reg_engine.accum_write)
      `RACE_VISIT(84, u_reg_engine.accum_lane)
      `RACE_VISIT(85, u_reg_engine.accum_entry)
      `RACE_VISIT(86, u_reg_engine.accum_wdata)
      `RACE_VISIT(87, u_reg_engine.accum_staged_low)
      `RACE_VISIT(88, u_reg_engine.accum_latched_high)
      `RACE_VISIT(89, u_reg_engine.buffer_req)
      `RACE_VISIT(90, u_reg_engine.buffer_addr)
      `RACE_VISIT(91, u_reg_engine.rsp_error)
      `RACE_VISIT(92, u_reg_engine.rsp_data)
      default: ;
    endcase
  endtask

  localparam int VISIT_LAST = 92;

  task automatic align();
    bit differs;
    string name;
    for (int index = 0; index <= VISIT_LAST; index++) begin
      visit(index, VISIT_ALIGN, differs, name);
    end
  endtask

  task automatic find_splits(output int splits [$]);
    bit differs;
    string name;
    splits.delete();
    for (int index = 0; index <= VISIT_LAST; index++) begin
      visit(index, VISIT_COMPARE, differs, name);
      if (name != "" && differs) begin
        splits.push_back(index);
      end
    end
  endtask

  task automatic split_names(input int splits [$], output string names);
    names = "";
    foreach (splits[index]) begin
      bit differs;
      string name;
      visit(splits[index], VISIT_COMPARE, differs, name);
      names = {names, (index > 0) ? ", " : "", name};
    end
    if (names == "") begin
      names = "none";
    end
  endtask

  // PLANS
  // A trial forces nothing, one split register alone, all but one, or all of them.
  typedef enum int {PLAN_NONE, PLAN_ALONE, PLAN_ALL_BUT, PLAN_ALL} plan_t;

  task automatic plan_text(input plan_t plan, input int choice, input int splits [$], output string text);
    bit differs;
    string name;
    name = "?";
    if (choice < splits.size()) begin
      visit(splits[choice], VISIT_COMPARE, differs, name);
    end
    case (plan)
      PLAN_NONE: text = "no flop taken the other way";
      PLAN_ALL: text = "every split flop taken the other way";
      PLAN_ALONE: text = $sformatf("%s alone taken the other way", name);
      default: text = $sformatf("%s alone left as it resolved", name);
    endcase
  endtask

  task automatic apply_plan(plan_t plan, int choice, int splits [$]);
    bit differs;
    string name;
    foreach (splits[index]) begin
      bit take;
      case (plan)
        PLAN_ALONE: take = index == choice;
        PLAN_ALL_BUT: take = index != choice;
        PLAN_ALL: take = 1;
        default: take = 0;
      endcase
      if (take) begin
        visit(splits[index], VISIT_INJECT, differs, name);
      end
    end
  endtask

  // RACE
  // hresetn falls just before the edge at edge_time, and the registers that split are taken as the plan says.
  // An edge of the other clock inside the window would split registers for another reason, so the trial then
  // forces nothing and counts as skipped.
  int race_splits [$];
  bit race_skipped;
  string race_prefix;

  task automatic race(input realtime edge_time, input bit at_engine, input plan_t plan, input int choice);
    realtime other;
    string text;
    #(edge_time - RACE_LEAD - $realtime);
    other = at_engine ? bus_edge_time + BUS_PERIOD : dsp_edge_time + dsp_edge_gap;
    race_skipped = other <= edge_time + RACE_LAG + SETTLE;
    hresetn = 1'b0;
    #(RACE_LEAD + RACE_LAG);
    shadow_hresetn = 1'b0;
    #(SETTLE);
    race_splits.delete();
    text = "skipped";
    if (!race_skipped) begin
      find_splits(race_splits);
      plan_text(plan, choice, race_splits, text);
      apply_plan(plan, choice, race_splits);
    end
    trial_label = {race_prefix, ", ", text};
    repeat (RACE_RESET_EDGES) @(posedge hclk);
    #(BUS_PERIOD / 4.0);
    hresetn = 1'b1;
    shadow_hresetn = 1'b1;
  endtask

  // EDGES UNDER TEST
  typedef enum int {AT_RISE, AT_ACK_EXIT, AT_DSP_EDGE, AT_BUS_EDGE} target_t;

  function automatic string target_text(target_t target, int count);
    case (target)
      AT_RISE: return "the dsp_clk edge that takes the request rise";
      AT_ACK_EXIT: return "the dsp_clk edge that leaves E_ACK";
      AT_DSP_EDGE: return $sformatf("dsp_clk edge %0d after the address phase", count);
      default: return $sformatf("hclk edge %0d after the address phase", count);
    endcase
  endfunction

  // Waits until the edge under test is the next one of its clock, and gives its time
  localparam int FIND_LIMIT = 400;            // dsp_clk edges to wait for an engine state

  task automatic find_edge(input target_t target, input int count, input int driven, input int taken,
                           output realtime edge_time);
    int edges;
    case (target)
      AT_BUS_EDGE: begin
        wait (addresses_driven > driven);
        edge_time = bus_edge_time + BUS_PERIOD * (count + 1);
      end
      AT_DSP_EDGE: begin
        wait (addresses_taken > taken);
        repeat (count - 1) @(posedge `RACE_DUT.dsp_clk);
        edge_time = dsp_edge_time + dsp_edge_gap;
        if (edge_time - RACE_LEAD <= $realtime) begin
          edge_time += dsp_edge_gap;
        end
      end
      default: begin
        edges = 0;
        forever begin
          @(posedge `RACE_DUT.dsp_clk);
          #(SETTLE);
          edges++;
          if (target == AT_RISE && `RACE_DUT.u_reg_engine.state == ENGINE_IDLE
              && `RACE_DUT.u_reg_engine.req_rise === 1'b1) begin
            break;
          end
          if (target == AT_ACK_EXIT && `RACE_DUT.u_reg_engine.state == ENGINE_ACK
              && `RACE_DUT.u_reg_engine.req_sync === 1'b0) begin
            break;
          end
          if (edges >= FIND_LIMIT) begin
            fail($sformatf("the engine never reached %s", target_text(target, count)));
            break;
          end
        end
        edge_time = dsp_edge_time + dsp_edge_gap;
      end
    endcase
  endtask

  // TRIAL
  // A write of CAL_WINDOWS is served first, so that the engine's transfer registers hold it. Then a write or
  // a read of CAL_DELAY is in flight when hresetn falls at the edge under test. The read carries READ_JUNK on
  // hwdata, which a write made of it would leave in CAL_DELAY.
  bit race_done;

  // Copies aligned, monitor on, one write served
  task automatic trial_start(input bit at_bus);
    trial_failures = 0;
    align();
    monitor_on = 1;
    race_at_bus = at_bus;
    race_edge_known = 0;
    bus_edge();
    checked_transfer(1'b1, ADDR_CAL_WINDOWS, $urandom & 32'hFFFF, "CAL_WINDOWS write before the reset");
    repeat (3) bus_edge();
  endtask

  task automatic trial(input bit write, input target_t target, input int count, input plan_t plan, input int choice);
    outcome_t outcome;
    logic [31:0] read_data;
    logic [31:0] wanted;
    logic [31:0] value;
    int driven;
    int taken;
    trial_start(target == AT_BUS_EDGE);

    race_done = 0;
    driven = addresses_driven;
    taken = addresses_taken;
    fork
      begin
        realtime edge_time;
        find_edge(target, count, driven, taken, edge_time);
        race_edge_time = edge_time;
        race_edge_known = 1;
        race(edge_time, target != AT_BUS_EDGE, plan, choice);
        race_done = 1;
      end
    join_none
    value = write ? $urandom & 32'h3FF : READ_JUNK;
    wanted = model_read(ADDR_CAL_DELAY);
    transfer(write, ADDR_CAL_DELAY, value, outcome, read_data);
    if (outcome == OUTCOME_OKAY && !write && read_data !== wanted) begin
      fail($sformatf("CAL_DELAY read in flight returned %h, expected %h", read_data, wanted));
    end
    if (outcome == OUTCOME_ERROR || outcome == OUTCOME_HUNG) begin
      fail($sformatf("CAL_DELAY %s in flight ended %s", write ? "write" : "read", outcome.name()));
    end
    wait (race_done == 1);
    verify();

    // A failure leaves the registers or the handshake unknown to the model, so both domains start afresh
    if (trial_failures > 0) begin
      reset_all();
    end
    monitor_on = 0;
  endtask

  // ERROR AT THE EDGE UNDER TEST
  // E is the hclk edge at which the slave starts an ERROR: at once for the address phase that E takes, or for a
  // read that waits while dsp_rst_n keeps the engine from answering, as the slave sees dsp_ready fall. The master
  // stands outside the reset here and samples every edge. From E+1 the bus must show both cycles of the ERROR,
  // or the OKAY that the first reset edge gives, and either may come after one wait state.
  typedef enum int {CAUSE_STATUS_WRITE, CAUSE_UNMAPPED_READ, CAUSE_NARROW_WRITE, CAUSE_READY_LOST} cause_t;

  localparam logic [16:0] ADDR_UNMAPPED = 17'h0_00E0;
  localparam int ERROR_EDGES = 4;             // hclk edges after E by which the transfer must complete
  localparam int READY_EDGES = 20;            // hclk edges for dsp_ready to fall after dsp_rst_n

  typedef struct {
    realtime at;
    logic ready;
    logic response;
  } sample_t;

  function automatic string cause_text(cause_t cause);
    case (cause)
      CAUSE_STATUS_WRITE: return "write of SLAVE_STATUS, hresetn at the hclk edge that takes it for ERROR";
      CAUSE_UNMAPPED_READ: return "read of unmapped 00e0, hresetn at the hclk edge that takes it for ERROR";
      CAUSE_NARROW_WRITE: return "16-bit write of CAL_DELAY, hresetn at the hclk edge that takes it for ERROR";
      default: return "read of CAL_DELAY in a dsp_clk reset, hresetn at the hclk edge where dsp_ready 0 ends its wait";
    endcase
  endfunction

  // The edge after the one at which the slave's dsp_ready falls
  task automatic find_ready_loss(output realtime edge_time);
    int edges;
    edges = 0;
    while (`RACE_DUT.u_ahb_slave.dsp_ready !== 1'b0 && edges < READY_EDGES) begin
      @(posedge hclk);
      #(SETTLE);
      edges++;
    end
    if (`RACE_DUT.u_ahb_slave.dsp_ready !== 1'b0) begin
      fail($sformatf("dsp_ready still high %0d hclk edges into the dsp_clk reset", READY_EDGES));
    end
    edge_time = bus_edge_time + BUS_PERIOD;
  endtask

  // One transfer that the reset does not stop, sampled at each edge until hreadyout is 1 or E+ERROR_EDGES. For
  // a read in a dsp_clk reset, dsp_rst_n falls once the address phase is taken, before the engine can see the
  // request.
  task automatic error_transfer(input cause_t cause, output outcome_t outcome, output sample_t samples [$]);
    bit write;
    logic [16:0] address;
    logic [2:0] size;
    logic [31:0] data;
    int index;
    int waits;
    sample_t sample;
    write = cause == CAUSE_STATUS_WRITE || cause == CAUSE_NARROW_WRITE;
    case (cause)
      CAUSE_STATUS_WRITE: address = ADDR_SLAVE_STATUS;
      CAUSE_UNMAPPED_READ: address = ADDR_UNMAPPED;
      default: address = ADDR_CAL_DELAY;
    endcase
    size = (cause == CAUSE_NARROW_WRITE) ? 3'd1 : 3'd2;
    data = $urandom & 32'h3FF;
    samples.delete();
    outcome = OUTCOME_HUNG;

    // Address phase
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = ADDRESS_BITS'(address);
    hwrite = write;
    hsize = size;
    addresses_driven++;
    @(posedge hclk);
    index = -1;
    if (address != ADDR_SLAVE_STATUS) begin
      records.push_back('{address, write, data, OUTCOME_CUT, 0, 0});
      index = records.size() - 1;
    end
    addresses_taken++;
    #(DRIVE_DELAY);
    hsel = 1'b0;
    htrans = 2'b00;
    hsize = 3'd2;
    hwdata = write ? data : READ_JUNK;
    if (cause == CAUSE_READY_LOST) begin
      dsp_rst_n = 1'b0;
    end

    // Data phase
    waits = 0;
    forever begin
      @(negedge hclk);
      sample = '{$realtime + BUS_PERIOD / 2.0, hreadyout, hresp};
      samples.push_back(sample);
      @(posedge hclk);
      if (sample.ready === 1'b1) begin
        if (sample.response === 1'b1) begin
          outcome = OUTCOME_ERROR;
        end else if (race_edge_known && sample.at > race_edge_time + BUS_PERIOD / 2.0) begin
          outcome = OUTCOME_CUT;
        end else begin
          outcome = OUTCOME_OKAY;
        end
        break;
      end
      waits++;
      if (waits >= BUS_LIMIT || (race_edge_known && edge_offset(sample.at) >= ERROR_EDGES)) begin
        break;
      end
    end
    #(DRIVE_DELAY);
    if (index >= 0) begin
      records[index].outcome = outcome;
    end
  endtask

  // The ERROR's two cycles are the monitor's. Here the read waits up to E, only E+1 may add a wait state, and
  // the transfer completes by E+ERROR_EDGES.
  function automatic void judge_response(outcome_t outcome, sample_t samples [$]);
    bit waited;
    waited = 0;
    foreach (samples[index]) begin
      sample_t sample;
      int offset;
      bit waiting;
      sample = samples[index];
      offset = edge_offset(sample.at);
      waiting = sample.ready === 1'b0 && sample.response === 1'b0;
      if ($isunknown({sample.ready, sample.response})) begin
        fail($sformatf("hreadyout %b hresp %b at %s", sample.ready, sample.response, edge_name(sample.at)));
        break;
      end else if (offset <= 0 && !waiting) begin
        fail($sformatf("hreadyout %b hresp %b at %s, before the edge under test, where the read still waits",
                       sample.ready, sample.response, edge_name(sample.at)));
        break;
      end else if (offset >= 2 && waiting && waited) begin
        fail($sformatf("hreadyout 0 hresp 0 at %s, a second wait state after the edge under test",
                       edge_name(sample.at)));
        break;
      end
      waited = offset >= 1 && waiting;
    end
    if (outcome == OUTCOME_HUNG) begin
      fail($sformatf("no hreadyout 1 by E+%0d", ERROR_EDGES));
    end
  endfunction

  int errors_seen = 0;
  int okays_seen = 0;

  task automatic error_trial(input cause_t cause, input plan_t plan, input int choice);
    outcome_t outcome;
    sample_t samples [$];
    int driven;
    master_outside_reset = 1;
    trial_start(1'b1);

    race_done = 0;
    driven = addresses_driven;
    fork
      begin
        realtime edge_time;
        if (cause == CAUSE_READY_LOST) begin
          find_ready_loss(edge_time);
        end else begin
          wait (addresses_driven > driven);
          edge_time = bus_edge_time + BUS_PERIOD;
        end
        race_edge_time = edge_time;
        race_edge_known = 1;
        race(edge_time, 1'b0, plan, choice);
        race_done = 1;
      end
    join_none
    error_transfer(cause, outcome, samples);
    wait (race_done == 1);
    judge_response(outcome, samples);
    errors_seen += outcome == OUTCOME_ERROR;
    okays_seen += outcome == OUTCOME_CUT;

    // The dsp_clk reset clears the registers, so the model follows
    if (cause == CAUSE_READY_LOST) begin
      dsp_rst_n = 1'b1;
      model_reset();
      await_dsp_ready("the dsp_clk reset ended");
    end
    master_outside_reset = 0;
    verify();

    if (trial_failures > 0) begin
      reset_all();
    end
    monitor_on = 0;
  endtask

  // PLANS AT AN EDGE
  // Every plan at one edge under test: nothing forced, each split alone, all but each (not at the hclk edges
  // of a CAL_DELAY transfer), all. The section and its edge are set before the plans run.
  int trials_run = 0;
  int trials_skipped = 0;
  bit section_error = 0;
  cause_t section_cause;
  bit section_write;
  target_t section_target;
  int section_count;

  task automatic section_trial(input plan_t plan, input int choice);
    trial_label = race_prefix;
    if (section_error) begin
      error_trial(section_cause, plan, choice);
    end else begin
      trial(section_write, section_target, section_count, plan, choice);
    end
    trials_run++;
    trials_skipped += race_skipped;
  endtask

  task automatic plans_at(input bit all_but, output int baseline [$], output string names, output int trials);
    section_failures = 0;
    trials = 0;

    // The clocks drift against each other, so a skipped baseline is tried again at another phase
    for (int attempt = 0; attempt < 4; attempt++) begin
      section_trial(PLAN_NONE, 0);
      trials++;
      if (!race_skipped) begin
        break;
      end
    end
    baseline = race_splits;
    split_names(baseline, names);
    if (race_skipped) begin
      fail("every attempt had an edge of the other clock inside the window");
    end

    // Each split alone, then all but it where there are several, then all
    for (int choice = 0; choice < baseline.size(); choice++) begin
      section_trial(PLAN_ALONE, choice);
      trials++;
      if (all_but && baseline.size() > 1) begin
        section_trial(PLAN_ALL_BUT, choice);
        trials++;
      end
    end
    if (baseline.size() > 1) begin
      section_trial(PLAN_ALL, 0);
      trials++;
    end
  endtask

  task automatic trials_at(input bit write, input target_t target, input int count);
    int baseline [$];
    string names;
    int trials;
    section_error = 0;
    section_write = write;
    section_target = target;
    section_count = count;
    race_prefix = $sformatf("%s of CAL_DELAY, hresetn at %s", write ? "write" : "read", target_text(target, count));
    plans_at(target != AT_BUS_EDGE, baseline, names, trials);
    if (section_failures == 0) begin
      $display("PASS %s: split %s", race_prefix, names);
    end else begin
      $display("FAIL %s: %0d failures in %0d trials, split %s", race_prefix, section_failures, trials, names);
    end
  endtask

  // Both outcomes must come up, or hresetn or the ERROR never won the race at E
  task automatic error_trials_at(input cause_t cause);
    int baseline [$];
    string names;
    int trials;
    section_error = 1;
    section_cause = cause;
    race_prefix = cause_text(cause);
    errors_seen = 0;
    okays_seen = 0;
    plans_at(1'b1, baseline, names, trials);
    trial_label = race_prefix;
    if (errors_seen == 0) begin
      fail("no trial ended with ERROR");
    end
    if (okays_seen == 0) begin
      fail("no trial ended OKAY with the reset");
    end
    if (section_failures == 0) begin
      $display("PASS %s: split %s, ERROR in %0d trials, OKAY with the reset in %0d", race_prefix, names,
               errors_seen, okays_seen);
    end else begin
      $display("FAIL %s: %0d failures in %0d trials, split %s", race_prefix, section_failures, trials, names);
    end
  endtask

  // POWER-UP STATES
  // Every register of the slave is deposited as a power-up state, the control registers from the case number
  // and the rest at random. hresetn then pulses between two hclk edges, so the slave is in reset at the first
  // two edges, and the engine must never see a request. A state that drives hreadyout 0 and hresp 1 shows the
  // bus the first cycle of an ERROR, since hready is hreadyout here, so the first edge must give the second
  // cycle and a zero-wait OKAY follows from the second edge. Every other state gets it from the first edge.
  function automatic bit error_state(int index);
    return (index >> 2) % 4 == 2;
  endfunction

  function automatic string state_text(int index);
    return $sformatf("state %0d ready_code %0d hresp %0d req %0d rst_n_previous %0d hold %0d",
                     index % 4, (index >> 2) % 2, (index >> 3) % 2, (index >> 4) % 2, (index >> 5) % 2, index >> 6);
  endfunction

  // A force reads its value for as long as it lasts, so the values live outside the task
  logic [1:0] deposit_state = '0;
  logic [1:0] deposit_hold = '0;
  logic deposit_bit = 1'b0;
  logic [31:0] deposit_word = '0;

  task automatic deposit_slave(int index);
    deposit_state = 2'(index);
    deposit_hold = 2'(index >> 6);

    // Control registers
    force `RACE_DUT.u_ahb_slave.state = {>>{deposit_state}};
    release `RACE_DUT.u_ahb_slave.state;
    deposit_bit = 1'(index >> 2);
    force `RACE_DUT.u_ahb_slave.ready_code = deposit_bit;
    release `RACE_DUT.u_ahb_slave.ready_code;
    deposit_bit = 1'(index >> 3);
    force `RACE_DUT.u_ahb_slave.hresp = deposit_bit;
    release `RACE_DUT.u_ahb_slave.hresp;
    deposit_bit = 1'(index >> 4);
    force `RACE_DUT.u_ahb_slave.req = deposit_bit;
    release `RACE_DUT.u_ahb_slave.req;
    deposit_bit = 1'(index >> 5);
    force `RACE_DUT.u_ahb_slave.rst_n_previous = deposit_bit;
    release `RACE_DUT.u_ahb_slave.rst_n_previous;

    // Hold registers
    deposit_bit = deposit_hold[0];
    force `RACE_DUT.u_ahb_slave.reset_hold = deposit_bit;
    release `RACE_DUT.u_ahb_slave.reset_hold;
    deposit_bit = deposit_hold[1];
    force `RACE_DUT.u_ahb_slave.held_busy = deposit_bit;
    release `RACE_DUT.u_ahb_slave.held_busy;

    // Pending, held and read data
    deposit_word = $urandom;
    force `RACE_DUT.u_ahb_slave.pending_addr = deposit_word[ADDRESS_BITS-1:2];
    release `RACE_DUT.u_ahb_slave.pending_addr;
    deposit_bit = 1'($urandom);
    force `RACE_DUT.u_ahb_slave.pending_write = deposit_bit;
    release `RACE_DUT.u_ahb_slave.pending_write;
    deposit_word = $urandom;
    force `RACE_DUT.u_ahb_slave.held_addr = deposit_word[ADDRESS_BITS-1:2];
    release `RACE_DUT.u_ahb_slave.held_addr;
    deposit_bit = 1'($urandom);
    force `RACE_DUT.u_ahb_slave.held_write = deposit_bit;
    release `RACE_DUT.u_ahb_slave.held_write;
    deposit_word = $urandom;
    force `RACE_DUT.u_ahb_slave.held_wdata = deposit_word;
    release `RACE_DUT.u_ahb_slave.held_wdata;
    deposit_bit = 1'($urandom);
    force `RACE_DUT.u_ahb_slave.held_valid = deposit_bit;
    release `RACE_DUT.u_ahb_slave.held_valid;
    deposit_word = $urandom;
    force `RACE_DUT.u_ahb_slave.hrdata = deposit_word;
    release `RACE_DUT.u_ahb_slave.hrdata;

    // Synchronizers
    deposit_word = $urandom;
    force `RACE_DUT.u_ahb_slave.u_dsp_ready_sync.stage1 = deposit_word[0];
    release `RACE_DUT.u_ahb_slave.u_dsp_ready_sync.stage1;
    force `RACE_DUT.u_ahb_slave.u_dsp_ready_sync.stage2 = deposit_word[1];
    release `RACE_DUT.u_ahb_slave.u_dsp_ready_sync.stage2;
    force `RACE_DUT.u_ahb_slave.u_dsp_ready_hold.stage1 = deposit_word[2];
    release `RACE_DUT.u_ahb_slave.u_dsp_ready_hold.stage1;
    force `RACE_DUT.u_ahb_slave.u_dsp_ready_hold.q = deposit_word[3];
    release `RACE_DUT.u_ahb_slave.u_dsp_ready_hold.q;
    force `RACE_DUT.u_ahb_slave.u_ack_sync.stage1 = deposit_word[4];
    release `RACE_DUT.u_ahb_slave.u_ack_sync.stage1;
    force `RACE_DUT.u_ahb_slave.u_ack_sync.q = deposit_word[5];
    release `RACE_DUT.u_ahb_slave.u_ack_sync.q;
    force `RACE_DUT.u_ahb_slave.u_idle_sync.stage1 = deposit_word[6];
    release `RACE_DUT.u_ahb_slave.u_idle_sync.stage1;
    force `RACE_DUT.u_ahb_slave.u_idle_sync.q = deposit_word[7];
    release `RACE_DUT.u_ahb_slave.u_idle_sync.q;
  endtask

  // One power-up state, deposited just after an hclk edge (or at time 0). With dsp_reset the dsp_clk domain is
  // held in reset as at power-up, else it runs with dsp_ready at 1.
  task automatic power_up(input int index, input bit dsp_reset, output string seen);
    seen = "";
    deposit_slave(index);
    #(DRIVE_DELAY);
    hresetn = 1'b0;
    shadow_hresetn = 1'b0;
    if (dsp_reset) begin
      dsp_rst_n = 1'b0;
      fork
        begin
          repeat (DSP_RESET_EDGES) @(posedge phy_refclk);
          dsp_rst_n = 1'b1;
        end
      join_none
    end
    #(BUS_PERIOD / 8.0);
    hresetn = 1'b1;
    shadow_hresetn = 1'b1;
    for (int edge_number = 1; edge_number <= OBSERVE_EDGES; edge_number++) begin
      logic response;
      response = error_state(index) && edge_number == 1;
      @(posedge hclk);
      @(negedge hclk);
      if (seen == "" && (hreadyout !== 1'b1 || hresp !== response || `RACE_DUT.u_ahb_slave.req !== 1'b0)) begin
        seen = $sformatf("hreadyout %b hresp %b req %b after hclk edge %0d, expected 1 %b 0", hreadyout, hresp,
                         `RACE_DUT.u_ahb_slave.req, edge_number, response);
      end
    end
    bus_edge();
  endtask

  task automatic power_up_sweep(input bit dsp_reset);
    int bad;
    int cases;
    int errors;
    string seen;
    string what;
    bad = 0;
    cases = 0;
    errors = 0;
    section_failures = 0;
    what = dsp_reset ? "with the dsp_clk domain in reset" : "with dsp_ready at 1";
    for (int index = 0; index < CONTROL_STATES; index++) begin
      // A request left high by a deposit would reach an engine that runs, which no power-up can do
      if (!dsp_reset && ((index >> 4) % 2) == 1) begin
        continue;
      end
      trial_label = $sformatf("power-up %s, %s", what, state_text(index));
      trial_failures = 0;
      power_up(index, dsp_reset, seen);
      cases++;
      errors += error_state(index);
      if (seen != "") begin
        bad++;
        fail(seen);
      end
      bad += (seen == "" && trial_failures > 0);
    end
    if (bad == 0) begin
      $display("PASS power-up %s: %0d states, %0d ending an ERROR at edge 1, then zero-wait OKAY, no request to edge %0d",
               what, cases, errors, OBSERVE_EDGES);
    end else begin
      $display("FAIL power-up %s: %0d of %0d states of the slave", what, bad, cases);
    end
  endtask

  // MAIN
  // The first power-up state is set at time 0: a transfer waiting, hresp and req high, both hold registers set
  localparam int TIME_ZERO_STATE = SLAVE_WAIT + 8 + 16 + 64 + 128;

  initial begin
    string seen;
    $display("NOTE %s with a %0d-bit haddr", TOP_NAME, ADDRESS_BITS);
    section_failures = 0;
    trial_label = $sformatf("power-up at time 0, %s", state_text(TIME_ZERO_STATE));
    power_up(TIME_ZERO_STATE, 1'b1, seen);
    if (seen != "") begin
      fail(seen);
    end else begin
      $display("PASS power-up at time 0, %s: the ERROR ended at edge 1, then zero-wait OKAY, no request to edge %0d",
               state_text(TIME_ZERO_STATE), OBSERVE_EDGES);
    end
    power_up_sweep(1'b1);
    reset_all();
    power_up_sweep(1'b0);

    // Races at the engine and at the slave
    reset_all();
    for (int write = 0; write < 2; write++) begin
      trials_at(write, AT_RISE, 0);
      trials_at(write, AT_ACK_EXIT, 0);
      for (int count = 1; count <= 16; count++) begin
        trials_at(write, AT_DSP_EDGE, count);
      end
      for (int count = 0; count <= 9; count++) begin
        trials_at(write, AT_BUS_EDGE, count);
      end
    end

    // ERROR started at the edge under test
    for (int cause = CAUSE_STATUS_WRITE; cause <= CAUSE_READY_LOST; cause++) begin
      error_trials_at(cause_t'(cause));
    end
    $display("NOTE %0d race trials, %0d skipped with an edge of the other clock inside the window", trials_run,
             trials_skipped);

    if (failures == 0) begin
      $display("RESET RACE CHECK PASS");
    end else begin
      $error("RESET RACE CHECK FAIL: %0d failures", failures);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(1ms);
    $error("RESET RACE CHECK FAIL: watchdog");
    $finish;
  end

endmodule
