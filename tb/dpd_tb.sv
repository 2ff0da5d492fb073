module dpd_tb;
  import dpd_ref_pkg::*;

  // CLOCKS AND RESETS
  real period_ns;
  real nominal_period_ns;
  real hclk_half_ns;
  logic phy_refclk;
  logic hclk;
  logic dsp_rst_n;
  logic hresetn;
  logic enc_clk;

  // INGRESS
  logic [95:0] in_data [4];
  logic in_valid [4];
  logic in_sof;

  // AHB-LITE
  logic hsel;
  address_t haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic hmastlock;
  logic [31:0] hwdata;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  // SCAN
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  assign hready = hreadyout;

`ifdef DPD_M256
  dpd_top_m256 dut (
`else
  dpd_top dut (
`endif
    .phy_refclk  (phy_refclk),
    .dsp_rst_n   (dsp_rst_n),
    .enc_clk     (enc_clk),
    .in_l0_data  (in_data[0]),
    .in_l0_valid (in_valid[0]),
    .in_l1_data  (in_data[1]),
    .in_l1_valid (in_valid[1]),
    .in_l2_data  (in_data[2]),
    .in_l2_valid (in_valid[2]),
    .in_l3_data  (in_data[3]),
    .in_l3_valid (in_valid[3]),
    .in_sof      (in_sof),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hburst      (hburst),
    .hprot       (hprot),
    .hmastlock   (hmastlock),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN CONTROL
  string test_name;
  int failures;
  real watchdog_ns;

  function automatic void fail(string text);
    failures++;
    if (failures <= 40) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE %0.3f ns: %s", $realtime, text);
  endfunction

  initial begin
    phy_refclk = 1'b0;
    period_ns = 0.9033;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("NOTE dsp clock period %0.4f ns", period_ns);
    end
    nominal_period_ns = period_ns;
    forever begin
      #(period_ns / 2.0);
      phy_refclk = ~phy_refclk;
    end
  end

  initial begin
    hclk = 1'b0;
    hclk_half_ns = 1.25;
    #0.31;
    forever begin
      #(hclk_half_ns);
      hclk = ~hclk;
    end
  end

  initial begin
    string run;
    watchdog_ns = 60000.0;
    // A window without samples takes about 0.25 us, so the long runs get room for twice their windows
    if ($value$plusargs("test=%s", run)) begin
      if (run == "window_limit") begin
        watchdog_ns = 5.0e6;
      end else if (run == "window_wrap") begin
        watchdog_ns = 40.0e6;
      end
    end
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog: run did not end within %0.0f ns", watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // MODEL STATE
  localparam int EXPECT_RING = 64;
  localparam int HISTORY = 16384;
  localparam int SAMPLE_LOG = 4096;
  localparam longint unsigned NO_TAG = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam int LATENCY = 6;

  // Bench outputs change this long after the clock edge, so the design never samples them as they switch
  localparam real DRIVE_DELAY_NS = 0.1;

  lane_model lanes [4];
  accumulator_model accumulators;
  capture_flag_model capture_flags;

  logic [767:0] expect_drive [EXPECT_RING][4];
  bit expect_valid [EXPECT_RING][4];
  longint unsigned expect_tag [EXPECT_RING];
  bit expect_checked [EXPECT_RING];

  logic [95:0] history_symbols [HISTORY][4];    // lane input cycles by ingress edge
  logic [15:0] history_tail [HISTORY][4];
  bit history_valid [HISTORY][4];
  bit history_sof [HISTORY];
  int history_set [HISTORY][4];
  bit history_default [HISTORY][4];
  longint unsigned history_tag [HISTORY];
  longint unsigned swap_tag [4];

  longint unsigned sample_log_edge [SAMPLE_LOG];
  logic [11:0] sample_log [SAMPLE_LOG][4];

  // INGRESS CONTROL
  bit drive_check;            // words driven now are compared at the PHY
  bit drive_zero;             // invalid zero words, no frame start
  int valid_percent;
  bit sof_enable;
  bit sof_request;
  int sof_block;
  int frame_min;
  int frame_max;
  int frame_left;
  bit pin_enable;
  int pin_position;
  logic [7:0] pin_choice [4][8];
  int pin_count [4];
  logic [5:0] pin_tail [4];   // symbols 45..47 when the context reaches the previous cycle

  // CHECK STATISTICS
  longint unsigned checked_words;
  longint unsigned mismatched_words;
  bit measure;
  longint unsigned measure_edges;
  longint unsigned measure_symbols [4];
  longint unsigned latency_first;
  bit latency_armed;
  localparam int LATENCY_WORDS = 32;
  localparam int LATENCY_SPAN = 16;
  logic [767:0] latency_expect [LATENCY_WORDS][4];
  bit latency_expect_valid [LATENCY_WORDS];
  logic [767:0] latency_seen [LATENCY_WORDS + LATENCY_SPAN][4];
  bit latency_seen_valid [LATENCY_WORDS + LATENCY_SPAN];

  initial begin
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      lanes[lane] = new(lane);
      swap_tag[lane] = 0;
      pin_count[lane] = 0;
      pin_tail[lane] = '0;
      measure_symbols[lane] = 0;
      /* verilator unroll_disable */
      for (int choice = 0; choice < 8; choice++) begin
        pin_choice[lane][choice] = '0;
      end
    end
    accumulators = new();
    capture_flags = new();
    /* verilator unroll_disable */
    for (int slot = 0; slot < EXPECT_RING; slot++) begin
      expect_tag[slot] = NO_TAG;
      expect_checked[slot] = 0;
    end
    /* verilator unroll_disable */
    for (int slot = 0; slot < HISTORY; slot++) begin
      history_tag[slot] = NO_TAG;
    end
    /* verilator unroll_disable */
    for (int slot = 0; slot < SAMPLE_LOG; slot++) begin
      sample_log_edge[slot] = NO_TAG;
    end
    /* verilator unroll_disable */
    for (int word = 0; word < LATENCY_WORDS + LATENCY_SPAN; word++) begin
      latency_seen_valid[word] = 0;
    end
    /* verilator unroll_disable */
    for (int word = 0; word < LATENCY_WORDS; word++) begin
      latency_expect_valid[word] = 0;
    end
    failures = 0;
    checked_words = 0;
    mismatched_words = 0;
    measure = 0;
    measure_edges = 0;
    latency_armed = 0;
    latency_first = NO_TAG;
    drive_check = 0;
    drive_zero = 1;
    valid_percent = 100;
    sof_enable = 1;
    sof_request = 0;
    sof_block = 0;
    frame_min = 24;
    frame_max = 64;
    frame_left = 0;
    pin_enable = 0;
    pin_position = 30;
    dsp_edge_time = 0.0;
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      in_data[lane] = '0;
      in_valid[lane] = 1'b0;
    end
    in_sof = 1'b0;
  end

  // DRIVE CODE CHECK
  function automatic void check_edge(longint unsigned edge_number);
    int slot;
    int expect_slot;
    longint unsigned tag;
    slot = int'(edge_number % dpd_phy_pkg::RING);
    if (dpd_phy_pkg::drive_edge[slot] != edge_number) begin
      fail($sformatf("PHY model has no codes for edge %0d", edge_number));
      return;
    end

    if (latency_armed && edge_number >= latency_first && edge_number < latency_first + LATENCY_WORDS + LATENCY_SPAN) begin
      for (int lane = 0; lane < 4; lane++) begin
        latency_seen[edge_number - latency_first][lane] = dpd_phy_pkg::drive_ring[slot][lane];
      end
      latency_seen_valid[edge_number - latency_first] = 1;
    end

    if (measure) begin
      measure_edges++;
    end
    if (edge_number < LATENCY) begin
      return;
    end
    tag = edge_number - LATENCY;
    expect_slot = int'(tag % EXPECT_RING);
    if (expect_tag[expect_slot] != tag || !expect_checked[expect_slot]) begin
      return;
    end
    checked_words++;
    for (int lane = 0; lane < 4; lane++) begin
      logic [767:0] seen;
      logic [767:0] wanted;
      seen = dpd_phy_pkg::drive_ring[slot][lane];
      wanted = expect_drive[expect_slot][lane];
      if (seen !== wanted) begin
        int differing;
        int first_segment;
        int first_position;
        differing = drive_compare::differences(seen, wanted, first_segment, first_position);
        mismatched_words++;
        fail($sformatf("lane %0d word of edge %0d at PHY edge %0d: %0d of 192 codes differ, first segment %0d position %0d got %h expected %h",
                       lane, tag, edge_number, differing, first_segment, first_position,
                       code_of(seen, first_segment, first_position), code_of(wanted, first_segment, first_position)));
      end else if (measure && expect_valid[expect_slot][lane]) begin
        measure_symbols[lane] += 48;
      end
    end
  endfunction

  function automatic void log_sample(longint unsigned edge_number);
    int slot;
    if (dpd_phy_pkg::sample_edge != edge_number || edge_number == 0) begin
      return;
    end
    slot = int'((edge_number / 8) % SAMPLE_LOG);
    sample_log_edge[slot] = edge_number;
    for (int lane = 0; lane < 4; lane++) begin
      sample_log[slot][lane] = dpd_phy_pkg::sample_now[lane];
    end
  endfunction

  // INGRESS DRIVER
  logic [95:0] next_data [4];
  logic next_valid [4];
  logic next_sof;
  logic [3:0] invalid_plan [longint unsigned];    // lanes driven without valid, by ingress edge
  real dsp_edge_time;                             // time of the last dsp_clk edge

  function automatic void drive_word(longint unsigned tag);
    logic [95:0] data [4];
    bit valid [4];
    bit sof;
    int slot;
    int history_slot;
    sof = 0;
    for (int lane = 0; lane < 4; lane++) begin
      data[lane] = '0;
      valid[lane] = 0;
    end

    if (!drive_zero) begin
      for (int lane = 0; lane < 4; lane++) begin
        valid[lane] = ($urandom_range(99) < valid_percent);
        data[lane] = {$urandom, $urandom, $urandom};
        if (pin_enable && pin_count[lane] > 0) begin
          logic [7:0] choice;
          choice = pin_choice[lane][$urandom_range(pin_count[lane] - 1)];
          for (int back = 0; back < 4; back++) begin
            int p;
            p = pin_position - back;
            if (p >= 0) begin
              data[lane][2 * p +: 2] = choice[2 * back +: 2];
            end
          end
          if (pin_position < 3) begin
            data[lane][95:90] = pin_tail[lane];
          end
        end
      end
      if (sof_enable && sof_block == 0) begin
        if (sof_request || frame_left == 0) begin
          sof = 1;
          sof_request = 0;
          frame_left = $urandom_range(frame_max, frame_min);
        end else begin
          frame_left--;
        end
      end
    end

    if (invalid_plan.exists(tag)) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (invalid_plan[tag][lane]) begin
          valid[lane] = 0;
        end
      end
      invalid_plan.delete(tag);
    end

    for (int lane = 0; lane < 4; lane++) begin
      next_data[lane] = data[lane];
      next_valid[lane] = valid[lane];
    end
    next_sof = sof;

    // Model of every lane for this word
    slot = int'(tag % EXPECT_RING);
    history_slot = int'(tag % HISTORY);
    history_tag[history_slot] = tag;
    history_sof[history_slot] = sof;
    for (int lane = 0; lane < 4; lane++) begin
      bit was_default;
      int was_set;
      was_default = lanes[lane].default_active;
      was_set = lanes[lane].active_set;
      history_tail[history_slot][lane] = lanes[lane].last_tail;
      expect_drive[slot][lane] = lanes[lane].step(data[lane], valid[lane], sof);
      expect_valid[slot][lane] = valid[lane];
      history_symbols[history_slot][lane] = valid[lane] ? data[lane] : '0;
      history_valid[history_slot][lane] = valid[lane];
      history_set[history_slot][lane] = lanes[lane].active_set;
      history_default[history_slot][lane] = lanes[lane].default_active;
      if (was_default != lanes[lane].default_active || was_set != lanes[lane].active_set) begin
        swap_tag[lane] = tag;
      end
    end
    expect_tag[slot] = tag;
    expect_checked[slot] = drive_check;

    if (latency_armed && tag >= latency_first && tag < latency_first + LATENCY_WORDS) begin
      for (int lane = 0; lane < 4; lane++) begin
        latency_expect[tag - latency_first][lane] = expect_drive[slot][lane];
      end
      latency_expect_valid[tag - latency_first] = drive_check;
    end
  endfunction

  always @(posedge enc_clk) begin
    longint unsigned edge_number;
    edge_number = dpd_phy_pkg::edge_count;
    dsp_edge_time = $realtime;
    check_edge(edge_number);
    log_sample(edge_number);
    drive_word(edge_number + 1);
    #(DRIVE_DELAY_NS);
    for (int lane = 0; lane < 4; lane++) begin
      in_data[lane] = next_data[lane];
      in_valid[lane] = next_valid[lane];
    end
    in_sof = next_sof;
  end

  // Words already in the pipeline are not checked, for a reset that is about to hit them
  function automatic void suspend_checks();
    drive_check = 0;
    drive_zero = 1;
    for (int slot = 0; slot < EXPECT_RING; slot++) begin
      expect_checked[slot] = 0;
    end
  endfunction

  task automatic dsp_edges(int count);
    /* verilator unroll_disable */
    repeat (count) @(posedge enc_clk);
  endtask

  // AHB-LITE MASTER
  localparam int BUS_LIMIT = 1000;           // hclk cycles before a transfer counts as hung
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  typedef struct {
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
  } bus_result_t;

  bit dsp_ready_expected;                    // what the bench knows of the dsp domain
  int slave_resets;                          // falls of hresetn, which end any transfer of the master
  bit bus_hung;
  bit slave_reset_recent;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'd3;
    hmastlock = 1'b0;
    hwdata = '0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    dsp_ready_expected = 0;
    bus_hung = 0;
    slave_resets = 0;
  end

  // The master is reset with the slave, so it drives IDLE from the moment hresetn falls
  always @(negedge hresetn) begin
    slave_resets++;
    htrans = IDLE;
  end

  // Nothing after a hung transfer can be judged
  always @(posedge bus_hung) begin
    $display("BENCH FAIL: the bus hung, so the run ends here");
    $finish;
  end

  task automatic bus_edge();
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
  endtask

  // Outputs are sampled half a cycle before the edge that uses them
  task automatic bus_cycle(output bit ready, output bit response, output logic [31:0] data);
    @(negedge hclk);
    ready = hreadyout;
    response = hresp;
    data = hrdata;
    bus_edge();
  endtask

  task automatic bus_idle();
    hsel = 1'($urandom_range(1));
    htrans = IDLE;
    hwrite = 1'($urandom_range(1));
    haddr = address_t'($urandom);
    hsize = 3'd2;
  endtask

  task automatic bus_address(bit write, address_t address, logic [2:0] size);
    // A master held in reset starts nothing, and the caller sees the transfer aborted
    if (!hresetn) begin
      bus_idle();
      return;
    end
    bus_drive(write, address, size);
  endtask

  // An address phase whatever hresetn is, as from a master that the slave's reset does not reach
  task automatic bus_drive(bit write, address_t address, logic [2:0] size);
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = address;
    hwrite = write;
    hsize = size;
    hburst = 3'($urandom_range(1));
    hprot = 4'($urandom);
    hmastlock = 1'b0;
  endtask

  // An ERROR takes exactly two cycles, and an OKAY transfer never shows hresp during its wait states
  function automatic void check_response_shape(bit error, int waits, bit before_ready, bit before_response,
                                               bit response_in_waits, string what);
    if (error && (waits < 1 || before_ready || !before_response)) begin
      fail($sformatf("%s: ERROR response without its first cycle", what));
    end
    if (!error && response_in_waits) begin
      fail($sformatf("%s: hresp raised during the wait states of an OKAY transfer", what));
    end
  endfunction

  // Loops that call tasks carry a pragma that keeps them rolled, because the simulator would otherwise
  // copy every task body into each pass and the bench would take many minutes to compile.
  // Transfers are made by one serving process, so that the many call sites stay small
  bit bus_request;
  bit bus_request_pair;
  bit bus_request_write;
  address_t bus_request_address;
  logic [2:0] bus_request_size;
  logic [31:0] bus_request_data;
  bit bus_request_aligned;
  bus_result_t bus_reply;
  bus_result_t bus_reply_second;

  initial begin
    bus_request = 0;
  end

  // One transfer; with aligned set the caller stands just after a rising edge
  task automatic bus_transfer(input bit write, input address_t address, input logic [2:0] size,
                              input logic [31:0] wdata, output bus_result_t result, input bit aligned = 0);
    bus_request_pair = 0;
    bus_request_write = write;
    bus_request_address = address;
    bus_request_size = size;
    bus_request_data = wdata;
    bus_request_aligned = aligned;
    bus_request = 1;
    wait (bus_request == 0);
    result = bus_reply;
  endtask

  // A write with its read-back in the next address phase
  task automatic bus_write_read(input address_t address, input logic [31:0] wdata,
                                output bus_result_t write_result, output bus_result_t read_result, input bit aligned = 0);
    bus_request_pair = 1;
    bus_request_write = 1;
    bus_request_address = address;
    bus_request_size = 3'd2;
    bus_request_data = wdata;
    bus_request_aligned = aligned;
    bus_request = 1;
    wait (bus_request == 0);
    write_result = bus_reply;
    read_result = bus_reply_second;
  endtask

  task automatic serve_single(input bit write, input address_t address, input logic [2:0] size,
                              input logic [31:0] wdata, output bus_result_t result, input bit aligned);
    bit ready;
    bit response;
    logic [31:0] data;
    int waits;
    int resets_at_start;
    bit before_ready;
    bit before_response;
    bit response_in_waits;
    result.data = '0;
    result.error = 0;
    result.aborted = 0;
    result.waits = 0;
    resets_at_start = slave_resets;
    if (!aligned) begin
      bus_edge();
    end
    bus_address(write, address, size);

    // ADDRESS PHASE
    waits = 0;
    do begin
      bus_cycle(ready, response, data);
      waits++;
    end while (!ready && hresetn && slave_resets == resets_at_start && waits < BUS_LIMIT);
    if (!hresetn || slave_resets != resets_at_start) begin
      result.aborted = 1;
      bus_idle();
      return;
    end
    if (!ready) begin
      bus_hung = 1;
      fail($sformatf("bus hung: address phase of %s %h never accepted", write ? "write" : "read", address));
      result.aborted = 1;
      bus_idle();
      return;
    end
    bus_idle();
    hwdata = write ? wdata : 32'($urandom);

    // DATA PHASE
    waits = 0;
    ready = 1;
    response = 0;
    response_in_waits = 0;
    do begin
      before_ready = ready;
      before_response = response;
      response_in_waits |= response;
      bus_cycle(ready, response, data);
      waits++;
    end while (!ready && hresetn && slave_resets == resets_at_start && waits < BUS_LIMIT);
    if (!hresetn || slave_resets != resets_at_start) begin
      result.aborted = 1;
      return;
    end
    if (!ready) begin
      bus_hung = 1;
      fail($sformatf("bus hung: %s %h not answered in %0d cycles", write ? "write" : "read", address, BUS_LIMIT));
      result.aborted = 1;
      return;
    end
    result.data = data;
    result.error = response;
    result.waits = waits - 1;
    check_response_shape(response, waits - 1, before_ready, before_response, response_in_waits,
                         $sformatf("%s %h", write ? "write" : "read", address));
  endtask

  task automatic serve_pair(input address_t address, input logic [31:0] wdata,
                            output bus_result_t write_result, output bus_result_t read_result, input bit aligned);
    bit ready;
    bit response;
    logic [31:0] data;
    int waits;
    int resets_at_start;
    bit cancelled;
    bit before_ready;
    bit before_response;
    bit response_in_waits;
    write_result.data = '0;
    write_result.error = 0;
    write_result.aborted = 0;
    write_result.waits = 0;
    read_result = write_result;
    resets_at_start = slave_resets;
    if (!aligned) begin
      bus_edge();
    end
    bus_address(1'b1, address, 3'd2);
    waits = 0;
    do begin
      bus_cycle(ready, response, data);
      waits++;
    end while (!ready && hresetn && slave_resets == resets_at_start && waits < BUS_LIMIT);
    if (!ready || !hresetn || slave_resets != resets_at_start) begin
      bus_hung = waits >= BUS_LIMIT;
      fail($sformatf("bus hung or reset: write %h never accepted", address));
      write_result.aborted = 1;
      read_result.aborted = 1;
      bus_idle();
      return;
    end

    // WRITE DATA PHASE, READ ADDRESS PHASE
    bus_address(1'b0, address, 3'd2);
    hwdata = wdata;
    waits = 0;
    cancelled = 0;
    ready = 1;
    response = 0;
    response_in_waits = 0;
    do begin
      before_ready = ready;
      before_response = response;
      response_in_waits |= response;
      bus_cycle(ready, response, data);
      waits++;
      if (!ready && response && !cancelled) begin
        bus_idle();
        cancelled = 1;
      end
    end while (!ready && hresetn && slave_resets == resets_at_start && waits < BUS_LIMIT);
    if (!ready || !hresetn || slave_resets != resets_at_start) begin
      bus_hung = waits >= BUS_LIMIT;
      fail($sformatf("bus hung or reset: write %h not answered", address));
      write_result.aborted = 1;
      read_result.aborted = 1;
      bus_idle();
      return;
    end
    write_result.error = response;
    write_result.waits = waits - 1;
    check_response_shape(response, waits - 1, before_ready, before_response, response_in_waits,
                         $sformatf("write %h", address));
    if (cancelled) begin
      read_result.aborted = 1;
      return;
    end

    // READ DATA PHASE
    bus_idle();
    hwdata = 32'($urandom);
    waits = 0;
    ready = 1;
    response = 0;
    response_in_waits = 0;
    do begin
      before_ready = ready;
      before_response = response;
      response_in_waits |= response;
      bus_cycle(ready, response, data);
      waits++;
    end while (!ready && hresetn && slave_resets == resets_at_start && waits < BUS_LIMIT);
    if (!ready || !hresetn || slave_resets != resets_at_start) begin
      bus_hung = waits >= BUS_LIMIT;
      fail($sformatf("bus hung or reset: read-back %h not answered", address));
      read_result.aborted = 1;
      return;
    end
    read_result.data = data;
    read_result.error = response;
    read_result.waits = waits - 1;
    check_response_shape(response, waits - 1, before_ready, before_response, response_in_waits,
                         $sformatf("read-back %h", address));
  endtask

  always begin
    wait (bus_request == 1);
    if (bus_request_pair) begin
      serve_pair(bus_request_address, bus_request_data, bus_reply, bus_reply_second, bus_request_aligned);
    end else begin
      serve_single(bus_request_write, bus_request_address, bus_request_size, bus_request_data, bus_reply, bus_request_aligned);
    end
    bus_request = 0;
  end

  // PROTOCOL MONITOR
  // The checks hold in the slave's reset too, since an ERROR keeps both cycles there and an IDLE is still
  // answered with a zero-wait OKAY. They start at the first sample with hresetn high after it was seen
  // low, because until the first reset takes hold the outputs come from the power-up state of the flops.
  bit first_error_cycle;
  bit idle_accepted;
  bit first_reset_seen;
  bit monitor_started;

  initial begin
    first_error_cycle = 0;
    idle_accepted = 0;
    first_reset_seen = 0;
    monitor_started = 0;
  end

  always @(negedge hclk) begin
    bit ready_now;
    bit response_now;
    ready_now = hreadyout;
    response_now = hresp;
    if (!hresetn) begin
      first_reset_seen = 1;
    end else if (first_reset_seen) begin
      monitor_started = 1;
    end
    if (monitor_started) begin
      if (first_error_cycle && !(ready_now && response_now)) begin
        fail("ERROR response: second cycle missing");
      end
      if (ready_now && response_now && !first_error_cycle) begin
        fail("ERROR response: second cycle without the first");
      end
      if (idle_accepted && !(ready_now && !response_now)) begin
        fail("IDLE transfer or deselected slave did not get a zero-wait OKAY");
      end
    end
    first_error_cycle = !ready_now && response_now;
    idle_accepted = ready_now && !(hsel && htrans[1]);
  end

  // REGISTER ACCESS
  logic [31:0] shadow_global [8];            // global registers as written

  task automatic expect_result(bus_result_t result, bit wanted_error, string what);
    if (result.aborted) begin
      fail($sformatf("%s: transfer did not end", what));
    end else if (result.error != wanted_error) begin
      fail($sformatf("%s: %s, expected %s", what, result.error ? "ERROR" : "OKAY", wanted_error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic serve_read(input address_t address, output logic [31:0] data, input logic [2:0] size);
    bus_result_t result;
    bus_transfer(1'b0, address, size, '0, result);
    expect_result(result, 1'b0, $sformatf("read %h size %0d", address, size));
    data = result.data;
  endtask

  task automatic serve_check(input address_t address, input logic [31:0] wanted, input logic [31:0] mask, input string what);
    logic [31:0] data;
    serve_read(address, data, 3'd2);
    if ((data & mask) !== (wanted & mask)) begin
      fail($sformatf("%s: read %h = %h, expected %h under mask %h", what, address, data, wanted, mask));
    end
  endtask

  // Model side of a write that the design took
  function automatic void model_write(address_t address, logic [31:0] data);
    decode_t place;
    place = decode(address);
    case (place.region)
      REGION_GLOBAL: begin
        if (place.index < 8) begin
          shadow_global[place.index] = data;
        end
        if ({address[ADDRESS_BITS-1:2], 2'b00} == ADDR_CAL_SAT) begin
          accumulators.saturated &= ~data[3:0];
          capture_flags.write(data[7:4]);
        end
      end
      REGION_LANE: begin
        case (place.index)
          REG_SEG_DELAY: lanes[place.lane].seg_delay = data[15:0] & 16'h7777;
          REG_MAP_NEXT: lanes[place.lane].arm(int'(data[SET_BITS-1:0]));
          REG_PHY_TRIM: lanes[place.lane].trim = data[23:0];
          default: ;
        endcase
      end
      REGION_MAP: begin
        lanes[place.lane].stage_word(place.index % 8, data);
        if (place.index % 8 == 7) begin
          lanes[place.lane].commit(place.index / 8);
        end
      end
      REGION_ACCUMULATOR: begin
        if (place.index % 2 == 0) begin
          accumulators.staged_low = data;
        end else begin
          accumulators.load(place.lane, place.index / 2, {data[7:0], accumulators.staged_low}, data[31:8]);
        end
      end
      default: ;
    endcase
  endfunction

  // Segment delays and swaps act at a frame boundary, so frame starts are held off around their writes
  function automatic bit needs_frame_gap(address_t address);
    decode_t place;
    place = decode(address);
    return place.region == REGION_LANE && (place.index == REG_SEG_DELAY || place.index == REG_MAP_NEXT);
  endfunction

  task automatic serve_write(input address_t address, input logic [31:0] data);
    bus_result_t result;
    bit gap;
    gap = needs_frame_gap(address);
    if (gap) begin
      sof_block++;
      dsp_edges(24);
    end
    bus_transfer(1'b1, address, 3'd2, data, result);
    expect_result(result, 1'b0, $sformatf("write %h", address));
    if (!result.error && !result.aborted) begin
      model_write(address, data);
    end
    if (gap) begin
      dsp_edges(2);
      sof_block--;
    end
  endtask

  // Register operations are served by one process, so that the many call sites stay small
  typedef enum int {OPERATION_READ, OPERATION_CHECK, OPERATION_WRITE} operation_t;
  bit operation_request;
  operation_t operation_kind;
  address_t operation_address;
  logic [31:0] operation_data;
  logic [31:0] operation_mask;
  logic [2:0] operation_size;
  string operation_what;

  initial begin
    operation_request = 0;
  end

  always begin
    wait (operation_request == 1);
    case (operation_kind)
      OPERATION_READ: serve_read(operation_address, operation_data, operation_size);
      OPERATION_CHECK: serve_check(operation_address, operation_data, operation_mask, operation_what);
      default: serve_write(operation_address, operation_data);
    endcase
    operation_request = 0;
  end

  task automatic read_word(input address_t address, output logic [31:0] data, input logic [2:0] size = 3'd2);
    operation_kind = OPERATION_READ;
    operation_address = address;
    operation_size = size;
    operation_request = 1;
    wait (operation_request == 0);
    data = operation_data;
  endtask

  task automatic check_read(input address_t address, input logic [31:0] wanted, input logic [31:0] mask, input string what);
    operation_kind = OPERATION_CHECK;
    operation_address = address;
    operation_data = wanted;
    operation_mask = mask;
    operation_what = what;
    operation_request = 1;
    wait (operation_request == 0);
  endtask

  task automatic write_word(input address_t address, input logic [31:0] data);
    operation_kind = OPERATION_WRITE;
    operation_address = address;
    operation_data = data;
    operation_request = 1;
    wait (operation_request == 0);
  endtask

  task automatic commit_set(int lane, int set, logic [255:0] contents);
    /* verilator unroll_disable */
    for (int word = 0; word < 8; word++) begin
      write_word(map_address(lane, set, word), contents[32 * word +: 32]);
    end
  endtask

  task automatic check_set(int lane, int set, string what);
    /* verilator unroll_disable */
    for (int word = 0; word < 8; word++) begin
      check_read(map_address(lane, set, word), lanes[lane].store[set][32 * word +: 32], '1, what);
    end
  endtask

  task automatic read_set(int lane, int set, output logic [255:0] contents);
    /* verilator unroll_disable */
    for (int word = 0; word < 8; word++) begin
      logic [31:0] data;
      read_word(map_address(lane, set, word), data);
      contents[32 * word +: 32] = data;
    end
  endtask

  function automatic logic [255:0] random_map();
    logic [255:0] map;
    for (int word = 0; word < 8; word++) begin
      map[32 * word +: 32] = $urandom;
    end
    return map;
  endfunction

  // Swap every lane listed in mask to a set, then check that the swap is armed and later done
  int swap_first_set;                        // armed first and then replaced, or -1
  bit swap_delays_enable;                    // new delays at the same boundary
  logic [15:0] swap_delays [4];

  initial begin
    swap_first_set = -1;
    swap_delays_enable = 0;
  end

  task automatic swap_lanes(logic [3:0] mask, int set);
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      if (mask[lane] && !lanes[lane].store_known[set]) begin
        fail($sformatf("bench error: lane %0d swaps to set %0d, which it never committed", lane, set));
      end
    end
    sof_block++;
    dsp_edges(24);
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      if (mask[lane]) begin
        bus_result_t result;
        if (swap_delays_enable) begin
          bus_transfer(1'b1, lane_register(lane, REG_SEG_DELAY), 3'd2, {16'h0, swap_delays[lane]}, result);
          expect_result(result, 1'b0, $sformatf("SEG_DELAY lane %0d", lane));
          model_write(lane_register(lane, REG_SEG_DELAY), {16'h0, swap_delays[lane]});
        end
        if (swap_first_set >= 0) begin
          bus_transfer(1'b1, lane_register(lane, REG_MAP_NEXT), 3'd2, 32'(swap_first_set), result);
          expect_result(result, 1'b0, $sformatf("first MAP_NEXT lane %0d", lane));
          model_write(lane_register(lane, REG_MAP_NEXT), 32'(swap_first_set));
          check_read(lane_register(lane, REG_MAP_NEXT), 32'(swap_first_set), SET_MASK, "MAP_NEXT read-back");
        end
        bus_transfer(1'b1, lane_register(lane, REG_MAP_NEXT), 3'd2, 32'(set), result);
        expect_result(result, 1'b0, $sformatf("MAP_NEXT lane %0d", lane));
        if (!result.error && !result.aborted) begin
          model_write(lane_register(lane, REG_MAP_NEXT), 32'(set));
        end
      end
    end
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      if (mask[lane]) begin
        check_read(lane_register(lane, REG_MAP_ACTIVE), 32'h200 | (lanes[lane].default_active ? 32'h100 : 32'(lanes[lane].active_set)),
                   lanes[lane].default_active ? 32'h300 : 32'h300 | SET_MASK, $sformatf("MAP_ACTIVE lane %0d with a swap armed", lane));
      end
    end
    dsp_edges(2);
    sof_request = 1;
    sof_block--;
    wait (sof_request == 0);
    dsp_edges(12);
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      if (mask[lane]) begin
        check_read(lane_register(lane, REG_MAP_ACTIVE), 32'(set), 32'h300 | SET_MASK, $sformatf("MAP_ACTIVE lane %0d after the swap", lane));
      end
    end
  endtask

  task automatic set_delays(int lane, logic [15:0] value);
    write_word(lane_register(lane, REG_SEG_DELAY), {16'h0, value});
  endtask

  task automatic check_trim(int lane);
    check_read(lane_register(lane, REG_PHY_TRIM), {8'h0, lanes[lane].trim}, 32'h00FF_FFFF, $sformatf("PHY_TRIM lane %0d", lane));
    dsp_edges(2);
    if (dpd_phy_pkg::trim_now[lane] !== lanes[lane].trim) begin
      fail($sformatf("PHY trims of lane %0d are %h, expected %h", lane, dpd_phy_pkg::trim_now[lane], lanes[lane].trim));
    end
  endtask

  task automatic wait_frames(int count);
    /* verilator unroll_disable */
    repeat (count) begin
      @(posedge enc_clk);
      while (!in_sof) begin
        @(posedge enc_clk);
      end
    end
    dsp_edges(8);
  endtask

  // RESETS
  // The dsp_clk logic is held in reset from the second edge after dsp_rst_n falls
  function automatic void model_dsp_reset();
    capture_flags.reset(dpd_phy_pkg::edge_count + 2);
    accumulators.saturated = '0;
  endfunction

  task automatic wait_dsp_ready(input int limit_cycles, output int cycles);
    logic [31:0] status;
    bus_result_t result;
    cycles = 0;
    do begin
      bus_transfer(1'b0, ADDR_SLAVE_STATUS, 3'd2, '0, result);
      expect_result(result, 1'b0, "SLAVE_STATUS read");
      status = result.data;
      cycles++;
    end while (!status[0] && cycles < limit_cycles);
    if (!status[0]) begin
      fail($sformatf("dsp_ready still low after %0d status reads", cycles));
    end
    dsp_ready_expected = status[0];
  endtask

  // After a reset of the dsp domain the lanes see invalid zero words until the model is in step again
  task automatic data_restart();
    suspend_checks();
    wait (dsp_rst_n === 1'b1);
    dsp_edges(16);
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      lanes[lane].reset();
    end
    /* verilator unroll_disable */
    for (int index = 0; index < 8; index++) begin
      shadow_global[index] = '0;
    end
    dsp_edges(8);
    drive_check = 1;
    dsp_edges(4);
    drive_zero = 0;
  endtask

  // In test mode scan_clk drives both trees, so enc_clk must follow it
  task automatic check_test_mode_clock();
    #1.0;
    scan_clk = 1'b0;
    test_mode = 1'b1;
    #1.0;
    /* verilator unroll_disable */
    repeat (8) begin
      #4.0;
      scan_clk = ~scan_clk;
      #1.0;
      if (enc_clk !== scan_clk) begin
        fail($sformatf("enc_clk is %b in test mode with scan_clk at %b", enc_clk, scan_clk));
      end
    end
    #4.0;
    test_mode = 1'b0;
  endtask

  task automatic reset_all();
    int cycles;
    dsp_rst_n = 1'b0;
    hresetn = 1'b0;
    suspend_checks();
    check_test_mode_clock();
    model_dsp_reset();
    /* verilator unroll_disable */
    repeat (6) @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hresetn = 1'b1;
    #0.27;
    dsp_rst_n = 1'b1;
    fork
      data_restart();
    join_none
    /* verilator unroll_disable */
    repeat (4) @(posedge hclk);
    wait_dsp_ready(200, cycles);
    wait (drive_zero == 0);
    /* verilator unroll_disable */
    for (int index = 0; index < 8; index++) begin
      shadow_global[index] = '0;
    end
  endtask

  // Reset values of the registers, taken as zero where the specification gives none
  task automatic check_reset_values();
    check_read(ADDR_ID, ID_VALUE, '1, "ID");
    check_read(ADDR_CAL_CTRL, 32'h0, 32'h7, "CAL_CTRL after reset");
    check_read(ADDR_CAL_WINDOWS, 32'h0, 32'hFFFF, "CAL_WINDOWS after reset");
    check_read(ADDR_CAL_DELAY, 32'h0, 32'h3FF, "CAL_DELAY after reset");
    check_read(ADDR_CAL_POS, 32'h0, 32'h3F, "CAL_POS after reset");
    check_read(ADDR_CAL_STATUS, 32'h0, 32'hFF0F, "CAL_STATUS after reset");
    check_read(ADDR_CAL_SAT, 32'h0, 32'hFF, "CAL_SAT after reset");
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      check_read(lane_register(lane, REG_SEG_DELAY), 32'h0, 32'h7777, $sformatf("SEG_DELAY lane %0d after reset", lane));
      check_read(lane_register(lane, REG_MAP_ACTIVE), 32'h100, 32'h300, $sformatf("MAP_ACTIVE lane %0d after reset", lane));
      check_trim(lane);
    end
  endtask

  // CALIBRATION HELPERS
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_STOP = 32'h2;
  localparam logic [31:0] CTRL_HOLD_ENABLE = 32'h4;

  int cal_delay;
  int cal_position;

  task automatic configure_calibration(int delay, int position, int windows);
    cal_delay = delay;
    cal_position = position;
    dpd_phy_pkg::delay_cycles = delay;
    dpd_phy_pkg::sample_position = position;
    write_word(ADDR_CAL_DELAY, 32'(delay));
    write_word(ADDR_CAL_POS, 32'(position));
    write_word(ADDR_CAL_WINDOWS, 32'(windows));
    check_read(ADDR_CAL_DELAY, 32'(delay), 32'h3FF, "CAL_DELAY");
    check_read(ADDR_CAL_POS, 32'(position), 32'h3F, "CAL_POS");
    check_read(ADDR_CAL_WINDOWS, 32'(windows), 32'hFFFF, "CAL_WINDOWS");
  endtask

  task automatic poll(input address_t address, input logic [31:0] mask, input logic [31:0] wanted,
                      input int limit, input string what, output logic [31:0] last);
    int reads;
    reads = 0;
    do begin
      read_word(address, last);
      reads++;
    end while ((last & mask) !== wanted && reads < limit && !bus_hung);
    if ((last & mask) !== wanted) begin
      fail($sformatf("%s: %h reads %h after %0d reads, waited for %h under mask %h", what, address, last, reads, wanted, mask));
    end
  endtask

  // Contexts that the pinned stimulus of a lane can produce
  function automatic logic [7:0] pinned_context(int lane, int choice);
    logic [7:0] value;
    value = pin_choice[lane][choice];
    for (int back = 0; back < 4; back++) begin
      int p;
      p = pin_position - back;
      if (p < 0) begin
        value[2 * back +: 2] = pin_tail[lane][2 * (48 + p - 45) +: 2];
      end
    end
    return value;
  endfunction

  // Sample of a context with the linear map and no segment delay
  function automatic logic [11:0] context_level(int lane, logic [7:0] pattern);
    logic [767:0] drive;
    drive = '0;
    for (int back = 0; back < 4; back++) begin
      int p;
      p = pin_position - back;
      if (p >= 0) begin
        for (int segment = 0; segment < 4; segment++) begin
          drive[(segment * 48 + p) * 4 +: 4] = 4'(int'(pattern[2 * back +: 2]) * 5);
        end
      end
    end
    return dpd_phy_pkg::sample_of(drive, lane, pin_position, dpd_phy_pkg::sample_seed);
  endfunction

  task automatic write_accumulator(int lane, int entry, logic [39:0] sum, logic [23:0] count);
    write_word(accumulator_address(lane, entry, 0), sum[31:0]);
    write_word(accumulator_address(lane, entry, 1), {count, sum[39:32]});
  endtask

  task automatic read_accumulator(input int lane, input int entry, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read_word(accumulator_address(lane, entry, 0), low);
    read_word(accumulator_address(lane, entry, 1), high);
    value = {high, low};
  endtask

  task automatic check_accumulator(int lane, int entry, string what);
    logic [63:0] value;
    logic [63:0] wanted;
    read_accumulator(lane, entry, value);
    wanted = {accumulators.count[lane][entry], accumulators.sum[lane][entry]};
    if (value !== wanted) begin
      fail($sformatf("%s: accumulator lane %0d entry %h is sum %h count %h, expected sum %h count %h", what, lane, entry,
                     value[39:0], value[63:40], wanted[39:0], wanted[63:40]));
    end
  endtask

  // CAL_SAT as the model holds it, or with the saturation flags that a run was built for
  function automatic logic [31:0] cal_sat_expected();
    return cal_sat_value(accumulators.saturated, capture_flags.invalid);
  endfunction

  function automatic logic [31:0] cal_sat_with(logic [3:0] saturated);
    return cal_sat_value(saturated, capture_flags.invalid);
  endfunction

  // Capture flags of the window whose cycle 0 the ingress register took at edge start, one cycle
  // either side included, since the model decides the bounds
  function automatic void capture_window_flags(longint unsigned start);
    for (int cycle = -1; cycle <= 256; cycle++) begin
      longint unsigned tag;
      int slot;
      tag = start + longint'(cycle);
      slot = int'(tag % HISTORY);
      if (history_tag[slot] != tag) begin
        fail($sformatf("stimulus of edge %0d no longer held for the capture flags", tag));
        return;
      end
      for (int lane = 0; lane < 4; lane++) begin
        capture_flags.take(lane, start - 1, cycle, history_valid[slot][lane]);
      end
    end
  endfunction

  // Ingress edge of window cycle 0, found by matching captured words against the lane input history
  task automatic window_start(output longint unsigned start, output bit found);
    logic [127:0] entry;
    longint unsigned newest;
    int hits;
    found = 0;
    start = 0;
    /* verilator unroll_disable */
    for (int cycle = 0; cycle < 8 && !found; cycle++) begin
      /* verilator unroll_disable */
      for (int word = 0; word < 4; word++) begin
        logic [31:0] data;
        read_word(capture_address(0, cycle, word), data);
        entry[32 * word +: 32] = data;
      end
      if (entry[95:0] == '0) begin
        continue;
      end
      hits = 0;
      newest = dpd_phy_pkg::edge_count;
      /* verilator unroll_disable */
      for (longint unsigned tag = newest; tag + HISTORY > newest + 64 && tag > 0; tag--) begin
        int slot;
        slot = int'(tag % HISTORY);
        if (history_tag[slot] == tag && history_symbols[slot][0] == entry[95:0] && history_tail[slot][0] == entry[111:96]) begin
          hits++;
          start = tag - longint'(cycle);
        end
      end
      if (hits == 1) begin
        found = 1;
      end else if (hits > 1) begin
        fail("captured word hits several cycles of the stimulus");
        return;
      end else begin
        fail($sformatf("captured word %0d of lane 0 hits no cycle of the stimulus: %h", cycle, entry));
        return;
      end
    end
    if (!found) begin
      fail("no captured word of lane 0 holds a valid cycle");
    end
  endtask

  // Captured words against the stimulus
  task automatic check_capture(longint unsigned start, int window, int cycle, int lane);
    logic [127:0] entry;
    logic [127:0] wanted;
    logic [127:0] mask;
    int slot;
    longint unsigned tag;
    /* verilator unroll_disable */
    for (int word = 0; word < 4; word++) begin
      logic [31:0] data;
      read_word(capture_address(lane, cycle, word), data);
      entry[32 * word +: 32] = data;
    end
    tag = start + longint'(cycle);
    slot = int'(tag % HISTORY);
    if (history_tag[slot] != tag) begin
      fail($sformatf("stimulus of edge %0d no longer held", tag));
      return;
    end
    wanted = '0;
    wanted[95:0] = history_symbols[slot][lane];
    wanted[111:96] = history_tail[slot][lane];
    wanted[112] = history_valid[slot][lane];
    wanted[113] = history_sof[slot];
    wanted[CAPTURE_SET_LOW +: SET_BITS] = SET_BITS'(history_set[slot][lane]);
    wanted[CAPTURE_DEFAULT_BIT] = history_default[slot][lane];
    wanted[CAPTURE_WINDOW_LOW +: CAPTURE_WINDOW_BITS] = CAPTURE_WINDOW_BITS'(window);
    mask = '1;
    if (history_default[slot][lane]) begin
      mask[CAPTURE_SET_LOW +: SET_BITS] = '0;
    end
    // The set recorded in the cycles around a swap may be either one
    if (tag >= swap_tag[lane] && tag < swap_tag[lane] + 4) begin
      mask[CAPTURE_SET_LOW +: SET_BITS + 1] = '0;
    end
    if ((entry & mask) !== (wanted & mask)) begin
      fail($sformatf("capture lane %0d cycle %0d: %h, expected %h (mask %h)", lane, cycle, entry, wanted, mask));
    end
  endtask

  // Sample-buffer half of a window as the specification fills it
  function automatic bit predict_half(longint unsigned start, int window, output logic [31:0] words [128]);
    int count;
    longint unsigned first;
    count = 0;
    first = start + longint'(cal_delay) + LATENCY;
    for (longint unsigned edge_number = first; edge_number < first + 256; edge_number++) begin
      int slot;
      if (edge_number % 8 != 0) begin
        continue;
      end
      slot = int'((edge_number / 8) % SAMPLE_LOG);
      if (sample_log_edge[slot] != edge_number) begin
        fail($sformatf("no sample logged at edge %0d", edge_number));
        return 0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (count < 128) begin
          words[count] = buffer_word(window, int'(edge_number - first), lane, sample_log[slot][lane]);
        end
        count++;
      end
    end
    if (count != 128) begin
      fail($sformatf("window holds %0d samples, expected 128", count));
      return 0;
    end
    return 1;
  endfunction

  task automatic check_half(int half, logic [31:0] words [128], string what);
    int wrong;
    wrong = 0;
    /* verilator unroll_disable */
    for (int word = 0; word < 128; word++) begin
      logic [31:0] data;
      read_word(sample_address(128 * half + word), data);
      if (data !== words[word]) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("%s: buffer word %0d is %h (lane %0d cycle %0d window %0d sample %h), expected %h (lane %0d cycle %0d window %0d sample %h)",
                         what, 128 * half + word, data, data[13:12], data[21:14], data[31:22], data[11:0],
                         words[word], words[word][13:12], words[word][21:14], words[word][31:22], words[word][11:0]));
        end
      end
    end
    if (wrong > 0) begin
      fail($sformatf("%s: %0d of 128 buffer words differ", what, wrong));
    end
  endtask

  // Context of a stored word, from the stimulus at its window cycle
  function automatic logic [7:0] word_context(longint unsigned start, logic [31:0] word, int position, int shift);
    longint unsigned tag;
    int slot;
    int lane;
    lane = int'(word[13:12]);
    tag = start + longint'(word[21:14]) + longint'(shift);
    slot = int'(tag % HISTORY);
    return context_of(history_symbols[slot][lane], history_tail[slot][lane], position);
  endfunction

  // Correlation of one window into the model
  function automatic void correlate(longint unsigned start, logic [31:0] words [128], int position);
    for (int word = 0; word < 128; word++) begin
      void'(accumulators.add(int'(words[word][13:12]), int'(word_context(start, words[word], position, 0)), words[word][11:0]));
    end
  endfunction

  function automatic bit same_sums(longint unsigned first [int], longint unsigned second [int]);
    if (first.num() != second.num()) begin
      return 0;
    end
    foreach (first[key]) begin
      if (!second.exists(key) || second[key] != first[key]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // A stamp one cycle off must move some sample into another context, or the run could not see it
  function automatic void check_stamp_sensitivity(longint unsigned start, logic [31:0] words [128], int position);
    longint unsigned exact [int];
    longint unsigned moved [int];
    for (int shift = -1; shift <= 1; shift += 2) begin
      exact.delete();
      moved.delete();
      for (int word = 0; word < 128; word++) begin
        int lane;
        int key;
        lane = int'(words[word][13:12]);
        key = lane * 256 + int'(word_context(start, words[word], position, 0));
        exact[key] = (exact.exists(key) ? exact[key] : 0) + words[word][11:0];
        key = lane * 256 + int'(word_context(start, words[word], position, shift));
        moved[key] = (moved.exists(key) ? moved[key] : 0) + words[word][11:0];
      end
      if (same_sums(exact, moved)) begin
        fail($sformatf("a stamp off by %0d cycle gives the same accumulators", shift));
      end
    end
  endfunction

  // Window of a run: capture checked, buffer half predicted and read, model correlated
  task automatic check_window(int window, output longint unsigned start, output logic [31:0] words [128]);
    bit found;
    window_start(start, found);
    if (!found) begin
      return;
    end
    note($sformatf("window %0d starts with the word of edge %0d", window, start));
    capture_window_flags(start);
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      check_capture(start, window, 0, lane);
      check_capture(start, window, 1, lane);
      check_capture(start, window, $urandom_range(2, 253), lane);
      check_capture(start, window, 254, lane);
      check_capture(start, window, 255, lane);
    end
    if (!predict_half(start, window, words)) begin
      return;
    end
    check_half(window % 2, words, $sformatf("window %0d", window));
  endtask

  // WORKLOAD
  // With more than 64 sets each swap goes to the next set of a stride prime to the set count, from the top
  // set on, so that the swaps of a run are spread over the whole range. Each set is committed anew first.
  localparam int SPREAD_STRIDE = 97;

  int spread_count;
  int spread_sets [4];                       // set of each lane's last spread swap

  initial begin
    spread_count = 0;
  end

  task automatic swap_spread(int lane);
    int set;
    set = (MAP_SETS - 1 + SPREAD_STRIDE * spread_count) % MAP_SETS;
    spread_count++;
    commit_set(lane, set, random_map());
    swap_lanes(4'(1 << lane), set);
    spread_sets[lane] = set;
  endtask

  task automatic test_workload();
    int sets [2];
    int ops;
    int windows_seen;
    int latency [4];
    int least_symbols;
    int latency_low;
    int latency_high;
    logic [31:0] status;
    logic [31:0] data;

    valid_percent = 100;
    frame_min = 40;
    frame_max = 80;
    sets[0] = 3;
    sets[1] = 9;
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      commit_set(lane, sets[0], random_map());
      commit_set(lane, sets[1], random_map());
      spread_sets[lane] = sets[lane % 2];
    end
    configure_calibration(21, 17, 0);
    write_word(ADDR_CAL_CTRL, CTRL_START);

    // MEASUREMENT
    latency_first = dpd_phy_pkg::edge_count + 4;
    latency_armed = 1;
    measure = 1;
    windows_seen = 0;
    ops = 0;
    while (measure_edges < 6000 && !bus_hung) begin
      int lane;
      lane = $urandom_range(3);
      case ($urandom_range(11))
        0: begin
          write_word(lane_register(lane, REG_PHY_TRIM), $urandom);
          check_trim(lane);
        end
        1: check_read(ADDR_ID, ID_VALUE, '1, "ID");
        2: begin
          read_word(ADDR_CAL_STATUS, status);
          if (!status[0]) begin
            fail("calibration run not active during the workload");
          end
          windows_seen = int'(status[15:8]);
        end
        3: write_word(ADDR_CAL_HOLD, 32'h3);
        4: read_word(sample_address($urandom_range(255)), data);
        5: begin
          logic [63:0] value;
          read_accumulator(lane, $urandom_range(255), value);
        end
        6: set_delays(lane, 16'($urandom) & 16'h7777);
        7: begin
          if (MAP_SETS > 64) begin
            swap_spread(lane);
          end else begin
            swap_lanes(4'(1 << lane), sets[$urandom_range(1)]);
          end
        end
        8: begin
          if (MAP_SETS > 64) begin
            check_set(lane, spread_sets[lane], "map set read-back");
          end else begin
            check_set(lane, sets[$urandom_range(1)], "map set read-back");
          end
        end
        9: check_read(lane_register(lane, REG_LANE_STATUS), 32'h2, 32'h2, "LANE_STATUS last cycle valid");
        10: check_read(lane_register(lane, REG_SEG_DELAY), {16'h0, lanes[lane].seg_delay}, 32'h7777, "SEG_DELAY");
        default: check_read(ADDR_CAL_WINDOWS, 32'h0, 32'hFFFF, "CAL_WINDOWS");
      endcase
      ops++;
    end
    measure = 0;
    latency_armed = 0;

    write_word(ADDR_CAL_HOLD, 32'h3);
    write_word(ADDR_CAL_CTRL, CTRL_STOP);
    poll(ADDR_CAL_STATUS, 32'h1, 32'h0, 2000, "run ends after STOP", status);
    windows_seen = int'(status[15:8]);
    note($sformatf("%0d bus operations, %0d windows completed during the workload", ops, windows_seen));
    if (MAP_SETS > 64) begin
      note($sformatf("%0d swaps over the sets, the last at set %0d", spread_count,
                     (MAP_SETS - 1 + SPREAD_STRIDE * (spread_count - 1)) % MAP_SETS));
    end
    if (windows_seen < 2) begin
      fail($sformatf("only %0d calibration windows completed during the workload", windows_seen));
    end
    check_read(ADDR_CAL_CTRL, 32'h0, 32'h3, "CAL_CTRL after STOP");

    // LATENCY FROM THE PHY SIDE
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      latency[lane] = -1;
      /* verilator unroll_disable */
      for (int candidate = 0; candidate < LATENCY_SPAN; candidate++) begin
        bit all;
        int compared;
        all = 1;
        compared = 0;
        /* verilator unroll_disable */
        for (int word = 0; word < LATENCY_WORDS; word++) begin
          if (latency_expect_valid[word] && latency_seen_valid[word + candidate]) begin
            compared++;
            if (latency_seen[word + candidate][lane] !== latency_expect[word][lane]) begin
              all = 0;
            end
          end
        end
        if (all && compared >= LATENCY_WORDS - 2) begin
          latency[lane] = candidate;
        end
      end
    end
    latency_low = latency[0];
    latency_high = latency[0];
    least_symbols = int'(measure_symbols[0] / measure_edges);
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      latency_low = (latency[lane] < latency_low) ? latency[lane] : latency_low;
      latency_high = (latency[lane] > latency_high) ? latency[lane] : latency_high;
      if (int'(measure_symbols[lane] / measure_edges) < least_symbols) begin
        least_symbols = int'(measure_symbols[lane] / measure_edges);
      end
      note($sformatf("lane %0d: %0d symbols in %0d edges, latency %0d", lane, measure_symbols[lane], measure_edges, latency[lane]));
    end
    $display("FIGURE lane_symbols_per_cycle %0d", least_symbols);
    $display("FIGURE latency_cycles %0d", latency_high);
    $display("FIGURE latency_spread_cycles %0d", latency_high - latency_low);
    if (latency_low < 0) begin
      fail("some lane's codes match no latency up to 15 edges");
    end
    if (latency_low != LATENCY || latency_high != LATENCY) begin
      fail($sformatf("latency is %0d to %0d edges, the specification fixes it at %0d", latency_low, latency_high, LATENCY));
    end
    if (least_symbols < 48) begin
      fail($sformatf("%0d symbols per cycle in the least lane, 48 required", least_symbols));
    end
  endtask

  // MAP SWAPS WITH UNEQUAL DELAYS
  task automatic test_swap();
    logic [15:0] delays_first [4];
    logic [15:0] delays_second [4];
    valid_percent = 85;
    frame_min = 12;
    frame_max = 40;
    delays_first = '{16'h7420, 16'h0247, 16'h5361, 16'h0707};
    delays_second = '{16'h0247, 16'h7420, 16'h1536, 16'h7070};

    // Trims above bit 15 cannot come from a SEG_DELAY or MAP_NEXT value
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      write_word(lane_register(lane, REG_PHY_TRIM), {8'h0, 1'b1, 23'($urandom)});
      check_trim(lane);
    end

    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      commit_set(lane, 5, random_map());
      commit_set(lane, 12, random_map());
      commit_set(lane, 33, random_map());
      check_set(lane, 5, "committed set 5");
      check_set(lane, 33, "committed set 33");
      set_delays(lane, delays_first[lane]);
    end
    wait_frames(2);

    // First swap from the linear map
    swap_lanes(4'hF, 5);
    wait_frames(2);

    // Delays and set change at one frame boundary
    swap_delays = delays_second;
    swap_delays_enable = 1;
    swap_lanes(4'hF, 12);
    swap_delays_enable = 0;
    wait_frames(2);

    // A second MAP_NEXT before the boundary replaces the armed set
    swap_first_set = 33;
    swap_lanes(4'hF, 5);
    swap_first_set = -1;
    wait_frames(2);

    // Committing the active set changes nothing until it is swapped in again
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      commit_set(lane, 5, random_map());
    end
    wait_frames(2);
    frame_min = 1;
    frame_max = 6;
    swap_lanes(4'b0101, 5);
    swap_lanes(4'b1010, 33);
    set_delays(0, 16'h7777);
    set_delays(3, 16'h0000);
    wait_frames(6);
    frame_min = 12;
    frame_max = 40;
    swap_lanes(4'hF, 12);
    wait_frames(2);

    // Trims kept over the other lane registers' writes
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      check_trim(lane);
    end
  endtask

  // SEGMENT DELAYS 0 AND 7
  task automatic test_delays();
    logic [15:0] patterns [6];
    valid_percent = 90;
    frame_min = 8;
    frame_max = 30;
    patterns = '{16'h0000, 16'h7777, 16'h0707, 16'h7070, 16'h0000, 16'h7007};
    /* verilator unroll_disable */
    for (int step = 0; step < 6; step++) begin
      /* verilator unroll_disable */
      for (int lane = 0; lane < 4; lane++) begin
        set_delays(lane, (lane % 2 == 0) ? patterns[step] : patterns[5 - step]);
        check_read(lane_register(lane, REG_SEG_DELAY), {16'h0, lanes[lane].seg_delay}, 32'h7777, "SEG_DELAY read-back");
      end
      wait_frames(3);
      if (step == 2) begin
        /* verilator unroll_disable */
        for (int lane = 0; lane < 4; lane++) begin
          commit_set(lane, 41, random_map());
        end
        swap_lanes(4'hF, 41);
      end
    end

    // Frames of one cycle
    frame_min = 0;
    frame_max = 0;
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      set_delays(lane, 16'h7777);
    end
    dsp_edges(40);
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      set_delays(lane, 16'h0000);
    end
    dsp_edges(40);
    frame_min = 8;
    frame_max = 30;
    wait_frames(2);
  endtask

  // Pinned contexts: count choices per lane at a position
  task automatic pin_contexts(int position, int counts [4]);
    pin_position = position;
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      pin_count[lane] = counts[lane];
      pin_tail[lane] = 6'($urandom);
      /* verilator unroll_disable */
      for (int choice = 0; choice < counts[lane]; choice++) begin
        bit repeated;
        do begin
          pin_choice[lane][choice] = 8'($urandom);
          repeated = 0;
          /* verilator unroll_disable */
          for (int other = 0; other < choice; other++) begin
            repeated |= pinned_context(lane, other) == pinned_context(lane, choice);
          end
        end while (repeated || context_level(lane, pinned_context(lane, choice)) == 0);
      end
    end
    pin_enable = 1;
  endtask

  // Entries of the lanes' possible contexts, and of zero words, cleared in the design and the model
  task automatic clear_contexts();
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      write_accumulator(lane, 0, '0, '0);
      /* verilator unroll_disable */
      for (int choice = 0; choice < pin_count[lane]; choice++) begin
        write_accumulator(lane, int'(pinned_context(lane, choice)), '0, '0);
      end
    end
  endtask

  task automatic check_contexts(string what);
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      check_accumulator(lane, 0, what);
      /* verilator unroll_disable */
      for (int choice = 0; choice < pin_count[lane]; choice++) begin
        check_accumulator(lane, int'(pinned_context(lane, choice)), what);
      end
    end
  endtask

  int markers [4];                  // preloaded entries that no context reaches

  // The last window's correlation must keep the CAL_POS that it sampled, and marker reads that meet its
  // read-modify-writes must neither see nor cause a change. The write and the reads have to land while
  // CAL_STATUS still shows the correlation, or they would prove nothing.
  task automatic busy_correlation();
    logic [31:0] status;
    int position;
    int reads;
    poll(ADDR_CAL_STATUS, 32'h8, 32'h8, 20, "correlation of the last window", status);
    position = (cal_position + $urandom_range(1, 47)) % 48;
    write_word(ADDR_CAL_POS, 32'(position));
    read_word(ADDR_CAL_STATUS, status);
    if (!status[3]) begin
      fail("correlation already over when the CAL_POS write completed");
    end
    reads = 0;
    /* verilator unroll_disable */
    while (status[3] && failures == 0) begin
      /* verilator unroll_disable */
      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] low;
        read_word(accumulator_address(lane, markers[lane], 0), low);
        if (low !== accumulators.sum[lane][markers[lane]][31:0]) begin
          fail($sformatf("marker read during the correlation: lane %0d entry %h low word %h, expected %h", lane,
                         markers[lane], low, accumulators.sum[lane][markers[lane]][31:0]));
        end
        reads++;
      end
      read_word(ADDR_CAL_STATUS, status);
    end
    if (reads < 32) begin
      fail($sformatf("only %0d marker reads met the correlation", reads));
    end
    note($sformatf("CAL_POS %0d written and %0d marker reads during the correlation", position, reads));
  endtask

  // CALIBRATION AGAINST THE MODEL
  task automatic test_calibration();
    int counts [4];
    int stops [$];
    longint unsigned start;
    logic [31:0] words [128];
    logic [31:0] status;

    valid_percent = 95;
    frame_min = 30;
    frame_max = 90;
    dpd_phy_pkg::sample_seed = $urandom_range(4095);
    counts = '{6, 6, 6, 6};
    pin_contexts(30, counts);
    configure_calibration(37, 30, 2);
    clear_contexts();

    // Untouched entries keep a preloaded value
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      bit used;
      do begin
        markers[lane] = $urandom_range(1, 255);
        used = 0;
        /* verilator unroll_disable */
        for (int choice = 0; choice < pin_count[lane]; choice++) begin
          used |= markers[lane] == int'(pinned_context(lane, choice));
        end
      end while (used);
      write_accumulator(lane, markers[lane], {8'h0, $urandom}, 24'($urandom));
    end

    write_word(ADDR_CAL_CTRL, CTRL_START | CTRL_HOLD_ENABLE);
    check_read(ADDR_CAL_CTRL, CTRL_START | CTRL_HOLD_ENABLE, 32'h7, "CAL_CTRL while running");
    /* verilator unroll_disable */
    for (int window = 0; window < 2; window++) begin
      poll(ADDR_CAL_HOLD, 32'h4 | (32'h1 << window), 32'h4 | (32'h1 << window), 3000, $sformatf("window %0d held", window), status);
      if (window == 1) begin
        busy_correlation();
      end
      check_window(window, start, words);
      check_stamp_sensitivity(start, words, cal_position);
      correlate(start, words, cal_position);
      write_word(ADDR_CAL_HOLD, 32'h4);
    end
    poll(ADDR_CAL_STATUS, 32'h1, 32'h0, 3000, "run ends after two windows", status);
    if (status[15:8] != 8'd2) begin
      fail($sformatf("CAL_STATUS counts %0d windows, expected 2", status[15:8]));
    end
    check_read(ADDR_CAL_CTRL, CTRL_HOLD_ENABLE, 32'h7, "CAL_CTRL after the run");
    check_read(ADDR_CAL_HOLD, 32'h3, 32'h3, "both halves held after the run");
    check_contexts("after two windows");
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      check_accumulator(lane, markers[lane], "untouched entry");
    end
    check_read(ADDR_CAL_SAT, cal_sat_with(4'h0), 32'hFF, "CAL_SAT without saturation");

    // Window number 64 in the buffer and capture, after a quick run of windows without samples
    long_run_setup(0);
    write_word(ADDR_CAL_HOLD, 32'h7);
    stops = '{64, 65};
    count_through(stops, "window numbers");
    write_word(ADDR_CAL_CTRL, CTRL_STOP);
    poll(ADDR_CAL_STATUS, 32'h1, 32'h0, 20, "run ends at STOP after 65 windows", status);
  endtask

  // SATURATION
  task automatic test_saturation();
    int counts [4];
    logic [11:0] level [4];
    int entry [4];
    longint unsigned start;
    bit found;
    logic [31:0] words [128];
    logic [31:0] status;

    valid_percent = 100;
    frame_min = 30;
    frame_max = 90;
    dpd_phy_pkg::sample_seed = $urandom_range(4095);
    counts = '{1, 1, 1, 1};
    pin_contexts(1, counts);
    configure_calibration(12, 1, 1);
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      entry[lane] = int'(pinned_context(lane, 0));
      level[lane] = context_level(lane, pinned_context(lane, 0));
    end

    // Count full after 5 adds, sum full exactly after 4, count full exactly after 32, and a plain lane
    write_accumulator(0, entry[0], 40'd1000, 24'hFF_FFFF - 24'd5);
    write_accumulator(1, entry[1], 40'hFF_FFFF_FFFF - 40'(4 * int'(level[1])), 24'd50);
    write_accumulator(2, entry[2], 40'd0, 24'hFF_FFFF - 24'd32);
    write_accumulator(3, entry[3], 40'd0, 24'd0);
    check_read(ADDR_CAL_SAT, cal_sat_with(4'h0), 32'hFF, "CAL_SAT before the run");
    write_word(ADDR_CAL_CTRL, CTRL_START);
    poll(ADDR_CAL_STATUS, 32'h1, 32'h0, 3000, "run of one window ends", status);
    check_window(0, start, words);
    correlate(start, words, cal_position);
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      check_accumulator(lane, entry[lane], $sformatf("saturation case of lane %0d", lane));
    end
    if (accumulators.saturated !== 4'b0011) begin
      fail($sformatf("model saturation flags %b, the stimulus was built for 0011", accumulators.saturated));
    end
    check_read(ADDR_CAL_SAT, cal_sat_with(4'h3), 32'hFF, "CAL_SAT sticky flags");

    // Flags clear one by one
    write_word(ADDR_CAL_SAT, 32'h1);
    check_read(ADDR_CAL_SAT, cal_sat_with(4'h2), 32'hFF, "CAL_SAT after clearing lane 0");
    write_word(ADDR_CAL_SAT, 32'h2);
    check_read(ADDR_CAL_SAT, cal_sat_with(4'h0), 32'hFF, "CAL_SAT after clearing lane 1");

    // A window in which the PHY presents no photodiode sample stores and adds nothing
    dpd_phy_pkg::samples_enabled = 0;
    write_word(ADDR_CAL_HOLD, 32'h7);
    check_read(ADDR_CAL_HOLD, 32'h0, 32'h7, "CAL_HOLD cleared");
    write_word(ADDR_CAL_CTRL, CTRL_START);
    poll(ADDR_CAL_STATUS, 32'h1, 32'h0, 3000, "run of one window without samples ends", status);
    dpd_phy_pkg::samples_enabled = 1;
    if (status[15:8] != 8'd1) begin
      fail($sformatf("CAL_STATUS counts %0d windows after a window without samples, expected 1", status[15:8]));
    end
    check_read(ADDR_CAL_HOLD, 32'h1, 32'h7, "half 0 held after a window without samples");
    window_start(start, found);
    if (found) begin
      capture_window_flags(start);
    end
    check_read(ADDR_CAL_SAT, cal_sat_with(4'h0), 32'hFF, "CAL_SAT after a window without samples");
    /* verilator unroll_disable */
    for (int word = 0; word < 128; word += 11) begin
      check_read(sample_address(word), words[word], '1, "half 0 kept over a window without samples");
    end
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      check_accumulator(lane, entry[lane], $sformatf("lane %0d after a window without samples", lane));
    end
  endtask

  // CONFLICTS ON ONE RESOURCE
  int capture_errors_seen;

  // A capture read between two status reads that both show an active window must get ERROR
  task automatic capture_read_in_window();
    logic [31:0] opening;
    logic [31:0] closing;
    bus_result_t result;
    poll(ADDR_CAL_STATUS, 32'h4, 32'h4, 3000, "capture window active", opening);
    bus_transfer(1'b0, capture_address(0, 3, 0), 3'd2, '0, result);
    read_word(ADDR_CAL_STATUS, closing);
    if (closing[2] && !result.aborted) begin
      capture_errors_seen++;
      if (!result.error) begin
        fail("capture read during an active window got OKAY");
      end
    end
  endtask

  task automatic test_conflicts();
    int counts [4];
    logic [11:0] level [4];
    int carry_entry;
    int clear_entry;
    longint unsigned start;
    logic [31:0] words [128];
    logic [31:0] first_words [128];
    logic [31:0] status;
    logic [63:0] states [$];
    logic [63:0] pairs [$];
    int buffer_index [$];
    logic [31:0] buffer_seen [$];
    bit cleared;
    bit clear_during_run;
    int intermediate;
    logic [63:0] value;

    valid_percent = 100;
    frame_min = 30;
    frame_max = 90;
    capture_errors_seen = 0;
    dpd_phy_pkg::sample_seed = $urandom_range(4095);
    counts = '{6, 1, 1, 6};
    pin_contexts(30, counts);
    configure_calibration(5, 30, 3);
    clear_contexts();
    carry_entry = int'(pinned_context(1, 0));
    clear_entry = int'(pinned_context(2, 0));
    level[1] = context_level(1, pinned_context(1, 0));
    level[2] = context_level(2, pinned_context(2, 0));

    // The low word of lane 1's entry crosses bit 32 half way through a window
    write_accumulator(1, carry_entry, 40'h1_0000_0000 - 40'(16 * int'(level[1]) + int'(level[1]) / 2), 24'd100);
    write_accumulator(2, clear_entry, 40'h12345, 24'd7);

    write_word(ADDR_CAL_CTRL, CTRL_START | CTRL_HOLD_ENABLE);
    capture_read_in_window();

    // WINDOW 0: reads of one entry while the correlator adds to it, and a clear of another
    poll(ADDR_CAL_HOLD, 32'h5, 32'h5, 3000, "window 0 held", status);
    states.push_back(accumulators.word_of(1, carry_entry));
    cleared = 0;
    clear_during_run = 0;
    /* verilator unroll_disable */
    for (int round = 0; round < 400; round++) begin
      logic [31:0] low;
      logic [31:0] high;
      logic [31:0] buffered;
      read_word(accumulator_address(1, carry_entry, 0), low);
      read_word(ADDR_CAL_STATUS, status);
      // Any high word returns the latch, so every other round reads it through another lane's entry
      read_word(accumulator_address(round % 2 ? 3 : 1, round % 2 ? int'(pinned_context(3, 0)) : carry_entry, 1), high);
      pairs.push_back({high, low});
      buffer_index.push_back($urandom_range(127));
      read_word(sample_address(buffer_index[$]), buffered);
      buffer_seen.push_back(buffered);
      if (round == 1) begin
        write_accumulator(2, clear_entry, '0, '0);
        cleared = 1;
        clear_during_run = status[3];
      end
      if (!status[3] && round >= 1) begin
        break;
      end
    end
    note($sformatf("%0d accumulator read pairs during the correlation, clear %s it", pairs.size(),
                   clear_during_run ? "during" : "after"));

    check_window(0, start, words);
    first_words = words;
    /* verilator unroll_disable */
    for (int index = 0; index < buffer_index.size(); index++) begin
      if (buffer_seen[index] !== words[buffer_index[index]]) begin
        fail($sformatf("buffer word %0d read during the correlation is %h, expected %h", buffer_index[index],
                       buffer_seen[index], words[buffer_index[index]]));
      end
    end

    // Model of window 0, keeping every state of the watched entry
    accumulators.load(2, clear_entry, 40'h12345, 24'd7);
    /* verilator unroll_disable */
    for (int word = 0; word < 128; word++) begin
      int lane;
      int pattern;
      lane = int'(words[word][13:12]);
      pattern = int'(word_context(start, words[word], cal_position, 0));
      void'(accumulators.add(lane, pattern, words[word][11:0]));
      if (lane == 1 && pattern == carry_entry) begin
        states.push_back(accumulators.word_of(1, carry_entry));
      end
    end
    intermediate = 0;
    foreach (pairs[index]) begin
      int found;
      found = -1;
      foreach (states[state]) begin
        if (pairs[index] === states[state]) begin
          found = state;
        end
      end
      if (found < 0) begin
        fail($sformatf("accumulator read during the run is sum %h count %h, which no state of the entry had",
                       pairs[index][39:0], pairs[index][63:40]));
      end else if (found > 0 && found < states.size() - 1) begin
        intermediate++;
      end
    end
    note($sformatf("%0d of %0d read pairs saw the entry between adds; %0d states", intermediate, pairs.size(), states.size()));
    if (states[0][39:32] == states[states.size() - 1][39:32]) begin
      fail("the carry entry did not cross bit 32 in this window");
    end
    check_accumulator(1, carry_entry, "carry entry after window 0");

    // The cleared entry holds the adds after the clear, for some split point
    read_accumulator(2, clear_entry, value);
    if (value[39:0] !== 40'(int'(value[63:40]) * int'(level[2])) || value[63:40] > 24'd32) begin
      fail($sformatf("entry cleared during the run is sum %h count %h, not a whole number of adds of %h after the clear",
                     value[39:0], value[63:40], level[2]));
    end
    accumulators.load(2, clear_entry, value[39:0], value[63:40]);
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane += 3) begin
      /* verilator unroll_disable */
      for (int choice = 0; choice < pin_count[lane]; choice++) begin
        check_accumulator(lane, int'(pinned_context(lane, choice)), "window 0");
      end
    end

    // WINDOW 1 runs while firmware reads the held half 0
    write_word(ADDR_CAL_HOLD, 32'h4);
    capture_read_in_window();
    check_half(0, first_words, "held half 0 during window 1");
    poll(ADDR_CAL_HOLD, 32'h6, 32'h6, 3000, "window 1 held", status);
    check_window(1, start, words);
    correlate(start, words, cal_position);

    // WINDOW 2 waits for half 0
    write_word(ADDR_CAL_HOLD, 32'h4);
    poll(ADDR_CAL_STATUS, 32'h2, 32'h2, 3000, "sequencer waits on held half 0", status);
    dsp_edges(600);
    read_word(ADDR_CAL_STATUS, status);
    if (!status[1] || status[2]) begin
      fail($sformatf("CAL_STATUS %h: window 2 started over held half 0", status));
    end
    /* verilator unroll_disable */
    for (int word = 0; word < 128; word += 9) begin
      check_read(sample_address(word), first_words[word], '1, "held half 0 while window 2 waits");
    end
    write_word(ADDR_CAL_HOLD, 32'h1);
    poll(ADDR_CAL_HOLD, 32'h5, 32'h5, 3000, "window 2 held", status);
    check_window(2, start, words);
    correlate(start, words, cal_position);
    write_word(ADDR_CAL_HOLD, 32'h4);
    poll(ADDR_CAL_STATUS, 32'h1, 32'h0, 3000, "run of three windows ends", status);
    if (status[15:8] != 8'd3) begin
      fail($sformatf("CAL_STATUS counts %0d windows, expected 3", status[15:8]));
    end
    check_contexts("after three windows");
    if (capture_errors_seen == 0) begin
      fail("no capture read could be placed inside an active window");
    end
  endtask

  // AHB ERRORS FOR EVERY SIZE AND REGION
  task automatic test_ahb_errors();
    address_t addresses [$];
    logic [31:0] values [$];
    logic [255:0] contents;
    bus_result_t result;
    int transfers;

    valid_percent = 90;
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      commit_set(lane, 2, random_map());
      write_word(lane_register(lane, REG_PHY_TRIM), $urandom);
    end
    write_word(ADDR_CAL_DELAY, 32'd33);
    write_word(ADDR_CAL_POS, 32'd12);
    write_word(ADDR_CAL_WINDOWS, 32'd9);
    write_accumulator(2, 17, 40'h12_3456_789A, 24'h00_0321);

    // One or two addresses in every region, each size read and written
    addresses = '{ADDR_ID, ADDR_CAL_CTRL, ADDR_CAL_WINDOWS, ADDR_CAL_DELAY, ADDR_CAL_POS, ADDR_CAL_STATUS,
                  ADDR_CAL_HOLD, ADDR_CAL_SAT, 16'h0020, 16'h00F8, ADDR_SLAVE_STATUS,
                  lane_register(0, REG_SEG_DELAY), lane_register(3, REG_MAP_ACTIVE), lane_register(1, REG_PHY_TRIM),
                  lane_register(2, REG_LANE_STATUS), lane_register(1, 5), lane_register(3, 15),
                  16'h0200, 16'h0FFC, map_address(0, 2, 1), map_address(3, 2, 6), 16'h3000, 16'h3FFC,
                  capture_address(0, 0, 0), capture_address(3, 255, 3), accumulator_address(2, 17, 0),
                  accumulator_address(2, 17, 1), sample_address(0), sample_address(255), 16'hA400, 16'hC000, 16'hFFFC};
    transfers = 0;
    foreach (addresses[index]) begin
      address_t address;
      decode_t place;
      address = addresses[index];
      place = decode(address);
      /* verilator unroll_disable */
      for (int size = 0; size < 8; size++) begin
        /* verilator unroll_disable */
        for (int write = 0; write < 2; write++) begin
          bit wanted_error;
          logic [31:0] data;
          address_t byte_address;
          // Writes of 32 bits that would change state are made through the model further down
          if (write && size == 2 && !expect_error(1'b1, 3'd2, address, '0, 1'b1, 1'b0)) begin
            continue;
          end
          byte_address = (size == 0) ? (address | 16'($urandom_range(3))) : (size == 1) ? (address | 16'($urandom_range(1) * 2)) : address;
          data = $urandom;
          wanted_error = expect_error(write[0], 3'(size), byte_address, data, 1'b1, 1'b0);
          bus_transfer(write[0], byte_address, 3'(size), data, result);
          transfers++;
          expect_result(result, wanted_error, $sformatf("%s of %0d bytes at %h", write ? "write" : "read", 1 << size, byte_address));

          // Reads of 8 and 16 bits return the whole word
          if (!write && !result.error && !result.aborted) begin
            if (address == ADDR_ID && result.data !== ID_VALUE) begin
              fail($sformatf("ID read of size %0d at %h returned %h", size, byte_address, result.data));
            end
            if (place.region == REGION_MAP && result.data !== lanes[place.lane].store[place.index / 8][32 * (place.index % 8) +: 32]) begin
              fail($sformatf("map word read of size %0d at %h returned %h", size, byte_address, result.data));
            end
            if (place.region == REGION_LANE && place.index == REG_PHY_TRIM && result.data[23:0] !== lanes[place.lane].trim) begin
              fail($sformatf("PHY_TRIM read of size %0d at %h returned %h", size, byte_address, result.data));
            end
          end
        end
      end
    end
    note($sformatf("%0d transfers over %0d addresses", transfers, addresses.size()));

    // Nothing that answered ERROR changed state
    check_read(ADDR_CAL_DELAY, 32'd33, 32'h3FF, "CAL_DELAY after refused writes");
    check_read(ADDR_CAL_POS, 32'd12, 32'h3F, "CAL_POS after refused writes");
    check_read(ADDR_CAL_WINDOWS, 32'd9, 32'hFFFF, "CAL_WINDOWS after refused writes");
    check_read(ADDR_CAL_CTRL, 32'h0, 32'h7, "CAL_CTRL after refused writes");
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      check_trim(lane);
      check_read(lane_register(lane, REG_SEG_DELAY), 32'h0, 32'h7777, "SEG_DELAY after refused writes");
      check_set(lane, 2, "map set after refused writes");
    end
    check_accumulator(2, 17, "accumulator after refused writes");

    // A refused write to a staged word leaves the staging register alone
    contents = random_map();
    /* verilator unroll_disable */
    for (int word = 0; word < 7; word++) begin
      write_word(map_address(1, 20, word), contents[32 * word +: 32]);
    end
    bus_transfer(1'b1, map_address(1, 20, 3), 3'd1, 32'hDEAD_BEEF, result);
    expect_result(result, 1'b1, "16-bit write to a staged map word");
    bus_transfer(1'b1, map_address(1, 20, 4), 3'd3, 32'hDEAD_BEEF, result);
    expect_result(result, 1'b1, "64-bit write to a staged map word");
    write_word(map_address(1, 20, 7), contents[255:224]);
    check_set(1, 20, "set committed around refused writes");

    // CAL_POS above 47 is refused and leaves the register
    values = '{32'd48, 32'd63, 32'd47, 32'd0, 32'd52};
    foreach (values[index]) begin
      bit wanted_error;
      logic [31:0] kept;
      kept = shadow_global[ADDR_CAL_POS / 4];
      wanted_error = values[index] > 47;
      bus_transfer(1'b1, ADDR_CAL_POS, 3'd2, values[index], result);
      expect_result(result, wanted_error, $sformatf("CAL_POS write of %0d", values[index]));
      if (!result.error) begin
        model_write(ADDR_CAL_POS, values[index]);
      end
      check_read(ADDR_CAL_POS, wanted_error ? kept : values[index], 32'h3F, "CAL_POS after its write");
    end

    // Writes of 32 bits to every writable register
    write_word(ADDR_CAL_WINDOWS, 32'h0000_BEEF);
    check_read(ADDR_CAL_WINDOWS, 32'h0000_BEEF, 32'hFFFF, "CAL_WINDOWS");
    write_word(ADDR_CAL_DELAY, 32'h0000_03FF);
    check_read(ADDR_CAL_DELAY, 32'h0000_03FF, 32'h3FF, "CAL_DELAY");
    write_word(ADDR_CAL_CTRL, CTRL_HOLD_ENABLE);
    check_read(ADDR_CAL_CTRL, CTRL_HOLD_ENABLE, 32'h7, "CAL_CTRL");
    write_word(ADDR_CAL_HOLD, 32'h7);
    write_word(ADDR_CAL_SAT, 32'hFF);
    check_read(ADDR_CAL_SAT, cal_sat_with(4'h0), 32'hFF, "CAL_SAT");
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      set_delays(lane, 16'h1234 & 16'h7777);
      check_read(lane_register(lane, REG_SEG_DELAY), {16'h0, lanes[lane].seg_delay}, 32'h7777, "SEG_DELAY");
      swap_lanes(4'(1 << lane), 2);
    end
    wait_frames(2);
  endtask

  // DSP RESET ALONE
  int dsp_resets_applied;

  initial begin
    dsp_resets_applied = 0;
  end

  task automatic assert_dsp_reset_after(int cycles, real extra_ns, real width_ns);
    /* verilator unroll_disable */
    repeat (cycles) @(posedge hclk);
    #(extra_ns);
    suspend_checks();
    dsp_rst_n = 1'b0;
    model_dsp_reset();
    if (width_ns > 0.0) begin
      #(width_ns);
      dsp_rst_n = 1'b1;
    end
    dsp_resets_applied++;
  endtask

  task automatic test_dsp_reset();
    logic [255:0] kept;
    logic [255:0] old_contents;
    logic [255:0] new_contents;
    logic [255:0] seen;
    bus_result_t result;
    logic [31:0] data;
    int cycles;
    int errors_seen;

    valid_percent = 90;
    frame_min = 10;
    frame_max = 40;
    kept = random_map();
    commit_set(0, 5, kept);
    errors_seen = 0;

    /* verilator unroll_disable */
    for (int round = 0; round < 9; round++) begin
      bit commit_case;
      bus_result_t in_flight;
      commit_case = round % 3 != 2;

      // Traffic that the reset will hit
      swap_lanes(4'b0001, 5);
      set_delays(1, 16'h7531);
      write_word(lane_register(2, REG_PHY_TRIM), $urandom);
      write_word(ADDR_CAL_WINDOWS, 32'd77);
      old_contents = random_map();
      new_contents = random_map();
      commit_set(0, 6, old_contents);
      /* verilator unroll_disable */
      for (int word = 0; word < 7; word++) begin
        write_word(map_address(0, 6, word), new_contents[32 * word +: 32]);
      end

      // Transfer in flight when dsp_rst_n falls
      fork
        assert_dsp_reset_after(round + round / 2, 0.37 * (round % 3), 0.0);
      join_none
      if (commit_case) begin
        bus_transfer(1'b1, map_address(0, 6, 7), 3'd2, new_contents[255:224], result);
      end else begin
        bus_transfer(1'b0, map_address(0, 5, round % 8), 3'd2, '0, result);
        if (!result.error && result.data !== kept[32 * (round % 8) +: 32]) begin
          fail($sformatf("read in flight at the dsp reset returned %h with OKAY, expected %h", result.data, kept[32 * (round % 8) +: 32]));
        end
      end
      if (result.aborted) begin
        fail("transfer in flight at the dsp reset did not end");
      end
      errors_seen += result.error;
      in_flight = result;
      wait (dsp_rst_n === 1'b0);

      // Every access but SLAVE_STATUS is refused during the reset
      /* verilator unroll_disable */
      repeat (4) @(posedge hclk);
      bus_transfer(1'b0, ADDR_CAL_WINDOWS, 3'd2, '0, result);
      expect_result(result, 1'b1, "read during the dsp reset");
      bus_transfer(1'b1, lane_register(1, REG_PHY_TRIM), 3'd2, 32'h55, result);
      expect_result(result, 1'b1, "write during the dsp reset");
      check_read(ADDR_SLAVE_STATUS, 32'h0, 32'h1, "dsp_ready during the dsp reset");

      // Access in the first cycle after the release, then in the first after dsp_ready
      @(posedge hclk);
      #0.2;
      dsp_rst_n = 1'b1;
      fork
        data_restart();
      join_none
      bus_edge();
      bus_transfer(1'b0, ADDR_ID, 3'd2, '0, result, 1'b1);
      expect_result(result, 1'b1, "read in the first cycle after the dsp reset, while dsp_ready is low");
      wait_dsp_ready(100, cycles);
      bus_transfer(1'b0, map_address(0, 5, 3), 3'd2, '0, result, 1'b1);
      expect_result(result, 1'b0, "read in the first cycle after dsp_ready");
      if (result.data !== kept[127:96]) begin
        fail($sformatf("read in the first cycle after dsp_ready returned %h, expected %h", result.data, kept[127:96]));
      end

      // The refused or acknowledged commit took place once or not at all, and no other set moved
      read_set(0, 6, seen);
      if (commit_case && !in_flight.error && seen !== new_contents) begin
        fail("commit acknowledged before the dsp reset is not in the set");
      end
      if (seen !== new_contents && seen !== old_contents) begin
        fail($sformatf("set written across the dsp reset is neither the old nor the new one: %h", seen));
      end
      lanes[0].store[6] = seen;
      check_set(0, 5, "set committed before the dsp reset");

      wait (drive_zero == 0);
      check_reset_values();
      wait_frames(1);
    end
    note($sformatf("%0d of 9 transfers in flight ended with ERROR", errors_seen));
  endtask

  // SHORT DSP RESET PULSE AT AN ADDRESS PHASE
  // The pulse starts within a nanosecond of the edge that begins the address phase. The engine leaves so
  // short a reset before the slave can raise its request, and dsp_ready falls only after that, so the
  // transfer must end with ERROR and leave nothing behind once the domain is back.
  task automatic cut_by_pulse(input bit write, input address_t address, input logic [31:0] data,
                              input real offset_ns, input real width_ns, input string what);
    bus_result_t result;
    int applied;
    int cycles;
    /* verilator unroll_disable */
    repeat (2) bus_edge();
    applied = dsp_resets_applied;
    fork
      assert_dsp_reset_after(0, offset_ns - DRIVE_DELAY_NS, width_ns);
    join_none
    bus_transfer(write, address, 3'd2, data, result, 1'b1);
    expect_result(result, 1'b1, $sformatf("%s with a dsp reset pulse of %0.1f ns at %0.1f ns", what, width_ns, offset_ns));
    wait (dsp_resets_applied != applied);
    fork
      data_restart();
    join_none
    wait_dsp_ready(100, cycles);
  endtask

  task automatic pulses_at_address();
    logic [255:0] old_contents;
    logic [255:0] new_contents;
    logic [255:0] seen;
    logic [31:0] high;

    old_contents = random_map();
    commit_set(0, 16, old_contents);
    write_accumulator(2, 8'h5A, 40'h12_3456_789A, 24'h00_0321);

    // Register writes
    cut_by_pulse(1'b1, ADDR_CAL_WINDOWS, 32'h1234, 0.5, 0.6, "CAL_WINDOWS write");
    check_read(ADDR_CAL_WINDOWS, 32'h0, 32'hFFFF, "CAL_WINDOWS after a write cut by a pulse");
    wait (drive_zero == 0);

    cut_by_pulse(1'b1, lane_register(1, REG_SEG_DELAY), 32'h7531, 0.9, 0.4, "SEG_DELAY write");
    check_read(lane_register(1, REG_SEG_DELAY), 32'h0, 32'h7777, "SEG_DELAY after a write cut by a pulse");
    wait (drive_zero == 0);

    cut_by_pulse(1'b1, ADDR_CAL_POS, 32'd42, 0.1, 1.5, "CAL_POS write");
    check_read(ADDR_CAL_POS, 32'h0, 32'h3F, "CAL_POS after a write cut by a pulse");
    wait (drive_zero == 0);

    cut_by_pulse(1'b1, ADDR_CAL_DELAY, 32'h2A5, 0.7, 0.6, "CAL_DELAY write");
    check_read(ADDR_CAL_DELAY, 32'h0, 32'h3FF, "CAL_DELAY after a write cut by a pulse");
    wait (drive_zero == 0);

    // Accumulator low read: the latch must still be 0, whichever high word is read
    cut_by_pulse(1'b0, accumulator_address(2, 8'h5A, 0), '0, 0.3, 0.2, "accumulator low read");
    read_word(accumulator_address(1, 8'h33, 1), high);
    if (high !== 32'h0) begin
      fail($sformatf("accumulator latch reads %h after a low read cut by a pulse, expected 0", high));
    end
    wait (drive_zero == 0);

    // Map commit: the set is the old or the new one, whole
    new_contents = random_map();
    /* verilator unroll_disable */
    for (int word = 0; word < 7; word++) begin
      write_word(map_address(0, 16, word), new_contents[32 * word +: 32]);
    end
    cut_by_pulse(1'b1, map_address(0, 16, 7), new_contents[255:224], 1.0, 0.2, "map commit");
    read_set(0, 16, seen);
    if (seen !== old_contents && seen !== new_contents) begin
      fail($sformatf("set committed across a dsp reset pulse is neither the old nor the new one: %h", seen));
    end
    lanes[0].store[16] = seen;
    check_read(lane_register(0, REG_MAP_ACTIVE), 32'h100, 32'h300 | SET_MASK, "MAP_ACTIVE after a map commit cut by a pulse");
    wait (drive_zero == 0);

    // MAP_NEXT write: no swap follows, and the lane keeps the default map
    cut_by_pulse(1'b1, lane_register(0, REG_MAP_NEXT), 32'd16, 0.2, 0.2, "MAP_NEXT write");
    wait (drive_zero == 0);
    wait_frames(1);
    check_read(lane_register(0, REG_MAP_ACTIVE), 32'h100, 32'h300 | SET_MASK, "MAP_ACTIVE after a MAP_NEXT write cut by a pulse");
  endtask

  // SHORT DSP RESET PULSE WITH A TRANSFER WAITING
  task automatic test_dsp_pulse();
    bus_result_t result;
    int cycles;
    int errors_seen;

    valid_percent = 90;
    frame_min = 10;
    frame_max = 40;
    commit_set(3, 8, random_map());
    errors_seen = 0;
    /* verilator unroll_disable */
    for (int round = 0; round < 10; round++) begin
      logic [31:0] value;
      int applied;
      swap_lanes(4'b1000, 8);
      value = $urandom;
      write_word(lane_register(1, REG_PHY_TRIM), value);

      // A pulse of 0.3 ns lands somewhere in the transfer, or with the bus idle in the last rounds
      applied = dsp_resets_applied;
      fork
        assert_dsp_reset_after(round, 0.29 * round, 0.3);
      join_none
      if (round < 8) begin
        bus_transfer(1'b0, lane_register(1, REG_PHY_TRIM), 3'd2, '0, result);
        if (result.aborted) begin
          fail("transfer waiting at a short dsp reset pulse did not end");
        end
        if (!result.error && result.data[23:0] !== value[23:0]) begin
          fail($sformatf("read across a short dsp reset returned %h with OKAY, expected %h", result.data, value[23:0]));
        end
        errors_seen += result.error;
      end
      wait (dsp_resets_applied != applied);
      fork
        data_restart();
      join_none
      /* verilator unroll_disable */
      repeat (2) @(posedge hclk);
      wait_dsp_ready(100, cycles);
      bus_transfer(1'b1, lane_register(2, REG_PHY_TRIM), 3'd2, 32'h00AB_CDEF, result, 1'b1);
      expect_result(result, 1'b0, "write in the first cycle after dsp_ready");

      // The pulse reset the lanes
      check_read(lane_register(3, REG_MAP_ACTIVE), 32'h100, 32'h300, "MAP_ACTIVE after a short dsp reset");
      wait (drive_zero == 0);
      model_write(lane_register(2, REG_PHY_TRIM), 32'h00AB_CDEF);
      check_trim(2);
      check_trim(1);
      wait_frames(1);
    end
    note($sformatf("%0d of 8 transfers waiting at the pulse ended with ERROR", errors_seen));
    pulses_at_address();
  endtask

  // HCLK RESET ALONE
  // Address phases at the first and second hclk edges after a long hresetn fall in the slave's
  // synchronized reset. Each must be answered as it would be later: served, or a two-cycle ERROR.
  task automatic post_reset_transfers();
    bus_result_t result;
    /* verilator unroll_disable */
    for (int start_edge = 1; start_edge <= 2; start_edge++) begin
      /* verilator unroll_disable */
      for (int kind = 0; kind < 6; kind++) begin
        logic [31:0] value;
        logic [23:0] trim_before;
        string what;
        value = $urandom & 32'h00FF_FFFF;
        trim_before = lanes[1].trim;
        what = $sformatf("transfer %0d at hclk edge %0d after hresetn", kind, start_edge);

        bus_edge();
        hresetn = 1'b0;
        /* verilator unroll_disable */
        repeat (3) bus_edge();
        hresetn = 1'b1;
        if (start_edge == 2) begin
          bus_edge();
        end
        case (kind)
          0: begin
            bus_transfer(1'b1, lane_register(1, REG_PHY_TRIM), 3'd2, value, result, 1'b1);
            expect_result(result, 1'b0, $sformatf("%s, PHY_TRIM write", what));
            if (!result.error && !result.aborted) begin
              model_write(lane_register(1, REG_PHY_TRIM), value);
            end
          end
          1: begin
            bus_transfer(1'b0, lane_register(1, REG_PHY_TRIM), 3'd2, '0, result, 1'b1);
            expect_result(result, 1'b0, $sformatf("%s, PHY_TRIM read", what));
            if (result.data[23:0] !== trim_before) begin
              fail($sformatf("%s: PHY_TRIM read returned %h, expected %h", what, result.data, trim_before));
            end
          end
          2: begin
            bus_transfer(1'b0, 16'h0020, 3'd2, '0, result, 1'b1);
            expect_result(result, 1'b1, $sformatf("%s, unmapped read", what));
          end
          3: begin
            bus_transfer(1'b1, lane_register(1, REG_PHY_TRIM), 3'd0, value, result, 1'b1);
            expect_result(result, 1'b1, $sformatf("%s, byte write", what));
          end
          4: begin
            bus_transfer(1'b1, ADDR_CAL_POS, 3'd2, 32'd50, result, 1'b1);
            expect_result(result, 1'b1, $sformatf("%s, CAL_POS write of 50", what));
          end
          default: begin
            bus_transfer(1'b0, ADDR_SLAVE_STATUS, 3'd2, '0, result, 1'b1);
            expect_result(result, 1'b0, $sformatf("%s, SLAVE_STATUS read", what));
            if (result.data !== 32'h1 || result.waits != 0) begin
              fail($sformatf("%s: SLAVE_STATUS read returned %h after %0d wait states, expected 1 without wait",
                             what, result.data, result.waits));
            end
          end
        endcase
        check_trim(1);
        check_read(ADDR_CAL_POS, shadow_global[ADDR_CAL_POS / 4], 32'h3F, $sformatf("%s, CAL_POS", what));
      end
    end
  endtask

  // The dsp clock is slowed so that an access in flight keeps the engine busy well after hresetn
  // has ended, and the first transfer after the reset must wait for it
  localparam real SLOW_PERIOD_NS = 8.0;

  task automatic busy_engine_resets();
    bus_result_t result;
    bus_result_t read_result;
    logic [31:0] status;
    int taken;
    period_ns = SLOW_PERIOD_NS;
    dsp_edges(2);
    taken = 0;
    /* verilator unroll_disable */
    for (int round = 0; round < 8; round++) begin
      int resets_before;
      bit short_pulse;
      logic [23:0] old_trim;
      logic [23:0] new_trim;
      logic [31:0] value;
      short_pulse = round % 2 == 1;
      old_trim = lanes[3].trim;
      new_trim = 24'($urandom);
      resets_before = slave_resets;
      fork
        begin
          /* verilator unroll_disable */
          repeat (6 + 4 * round) @(posedge hclk);
          #0.6;
          hresetn = 1'b0;
          if (short_pulse) begin
            #0.3;
          end else begin
            /* verilator unroll_disable */
            repeat (2) bus_edge();
          end
          hresetn = 1'b1;
        end
      join_none
      bus_transfer(1'b1, lane_register(3, REG_PHY_TRIM), 3'd2, {8'h0, new_trim}, result);
      if (!result.aborted) begin
        expect_result(result, 1'b0, "PHY_TRIM write that ended before hresetn");
        old_trim = new_trim;
      end
      wait (slave_resets != resets_before);
      wait (hresetn === 1'b1);

      // First transfer after the release, while the engine still finishes the old access
      value = $urandom & 32'h00FF_FFFF;
      bus_write_read(lane_register(0, REG_PHY_TRIM), value, result, read_result, 1'b1);
      expect_result(result, 1'b0, "write in the first cycle after hresetn, engine busy");
      expect_result(read_result, 1'b0, "read-back in the first cycle after hresetn, engine busy");
      if (!result.error && !result.aborted) begin
        model_write(lane_register(0, REG_PHY_TRIM), value);
      end
      if (read_result.data[23:0] !== value[23:0]) begin
        fail($sformatf("read-back after hresetn with the engine busy returned %h, expected %h", read_result.data, value));
      end

      // The interrupted write took effect whole or not at all
      read_word(lane_register(3, REG_PHY_TRIM), status);
      if (status[23:0] !== old_trim && status[23:0] !== new_trim) begin
        fail($sformatf("PHY_TRIM written across hresetn reads %h, neither %h nor %h", status, old_trim, new_trim));
      end
      taken += status[23:0] == new_trim;
      lanes[3].trim = status[23:0];
      check_trim(3);
      check_trim(0);
    end
    note($sformatf("%0d of 8 writes interrupted by hresetn with a slow dsp clock took effect", taken));
    period_ns = nominal_period_ns;
    dsp_edges(2);
  endtask

  // ERRORS ACROSS AN HRESETN RESET
  // These address phases are driven straight onto the bus, since some fall while hresetn is low, and the
  // response is sampled cycle by cycle. Causes 3 and 4 are refused only because dsp_ready is 0.
  function automatic string refusal_text(int cause);
    case (cause)
      0: return "SLAVE_STATUS write";
      1: return "unmapped read of 00e0";
      2: return "PHY_TRIM write of 16 bits";
      3: return "PHY_TRIM write with dsp_ready at 0";
      default: return "CAL_DELAY read with dsp_ready at 0";
    endcase
  endfunction

  task automatic refused_address(int cause);
    case (cause)
      0: bus_drive(1'b1, ADDR_SLAVE_STATUS, 3'd2);
      1: bus_drive(1'b0, address_t'('h00E0), 3'd2);
      2: bus_drive(1'b1, lane_register(1, REG_PHY_TRIM), 3'd1);
      3: bus_drive(1'b1, lane_register(1, REG_PHY_TRIM), 3'd2);
      default: bus_drive(1'b0, ADDR_CAL_DELAY, 3'd2);
    endcase
  endtask

  // Write data that a served write would leave visible
  function automatic logic [31:0] refused_data(int cause);
    case (cause)
      0: return 32'h0;
      2: return {8'h0, ~lanes[1].trim};
      3: return 32'h00C3_5A96;
      default: return 32'($urandom);
    endcase
  endfunction

  // From just after the edge that took the address phase: the two ERROR cycles, then the zero-wait OKAY
  // of the IDLE that the second one accepts
  task automatic check_error_cycles(string what);
    bit ready [3];
    bit response [3];
    logic [31:0] data;
    /* verilator unroll_disable */
    for (int cycle = 0; cycle < 3; cycle++) begin
      bus_cycle(ready[cycle], response[cycle], data);
    end
    if (ready[0] || !response[0] || !ready[1] || !response[1] || !ready[2] || response[2]) begin
      fail($sformatf("%s: hreadyout and hresp %b%b, %b%b, %b%b in the cycles after the address phase, expected 01, 11, 10",
                     what, ready[0], response[0], ready[1], response[1], ready[2], response[2]));
    end
  endtask

  // An address phase taken at the second edge of the slave's reset or later. Timing 0 keeps hresetn low
  // at the take edge and the next, 1 raises it between them, 2 raises it before the take edge, and 3 also
  // takes at the last edge of the reset, so that the second cycle falls on the first edge after it.
  function automatic string timing_text(int timing);
    case (timing)
      0: return "hresetn low over both ERROR cycles";
      1: return "hresetn rising between the ERROR cycles";
      2: return "hresetn high at the take edge";
      default: return "hresetn high, taken at the last edge of the reset";
    endcase
  endfunction

  task automatic error_in_reset(int cause, int timing);
    bit ready;
    bit response;
    logic [31:0] data;
    string what;
    what = $sformatf("%s taken in the slave's reset, %s", refusal_text(cause), timing_text(timing));
    bus_edge();
    hresetn = 1'b0;
    bus_edge();
    if (timing >= 2) begin
      hresetn = 1'b1;
    end
    if (timing == 3) begin
      bus_edge();
    end
    refused_address(cause);
    bus_cycle(ready, response, data);
    if (!ready || response) begin
      fail($sformatf("%s: address phase met hreadyout %b and hresp %b", what, ready, response));
    end
    bus_idle();
    hwdata = refused_data(cause);
    if (timing == 1) begin
      hresetn = 1'b1;
    end
    check_error_cycles(what);
    hresetn = 1'b1;
    /* verilator unroll_disable */
    repeat (3) bus_edge();
  endtask

  // An ERROR in its first cycle when hresetn falls, for the rest of a long reset or as a pulse of 0.3 ns.
  // The fall is timed from the edge that took the address phase.
  task automatic error_at_reset_fall(int cause, real fall_ns, bit pulse);
    bit ready;
    bit response;
    logic [31:0] data;
    string what;
    what = $sformatf("%s, hresetn falling %0.1f ns into the first ERROR cycle", refusal_text(cause), fall_ns);
    if (pulse) begin
      what = {what, " for 0.3 ns"};
    end
    bus_edge();
    refused_address(cause);
    bus_cycle(ready, response, data);
    if (!ready || response) begin
      fail($sformatf("%s: address phase met hreadyout %b and hresp %b", what, ready, response));
    end
    bus_idle();
    hwdata = refused_data(cause);
    fork
      begin
        #(fall_ns - DRIVE_DELAY_NS);
        hresetn = 1'b0;
        if (pulse) begin
          #0.3;
          hresetn = 1'b1;
        end
      end
    join_none
    check_error_cycles(what);
    hresetn = 1'b1;
    /* verilator unroll_disable */
    repeat (3) bus_edge();
  endtask

  task automatic errors_across_reset();
    int cycles;

    // Refused by the slave alone
    /* verilator unroll_disable */
    for (int cause = 0; cause < 3; cause++) begin
      /* verilator unroll_disable */
      for (int timing = 0; timing < 4; timing++) begin
        error_in_reset(cause, timing);
        check_trim(1);
      end
      error_at_reset_fall(cause, 0.1, 1'b0);
      error_at_reset_fall(cause, 2.0, 1'b1);
      check_trim(1);
      check_read(ADDR_SLAVE_STATUS, 32'h1, 32'hFFFF_FFFF, $sformatf("SLAVE_STATUS after each %s", refusal_text(cause)));
    end

    // Refused while dsp_ready is 0
    suspend_checks();
    dsp_rst_n = 1'b0;
    model_dsp_reset();
    /* verilator unroll_disable */
    repeat (8) bus_edge();
    check_read(ADDR_SLAVE_STATUS, 32'h0, 32'h1, "dsp_ready with dsp_rst_n low");
    /* verilator unroll_disable */
    for (int cause = 3; cause < 5; cause++) begin
      /* verilator unroll_disable */
      for (int timing = 0; timing < 4; timing++) begin
        error_in_reset(cause, timing);
      end
    end
    dsp_rst_n = 1'b1;
    fork
      data_restart();
    join_none
    wait_dsp_ready(100, cycles);
    wait (drive_zero == 0);

    // PHY_TRIM keeps its reset value, so the refused write was never served
    check_trim(1);
  endtask

  task automatic test_hclk_reset();
    bus_result_t result;
    bus_result_t read_result;
    logic [255:0] old_contents;
    logic [255:0] new_contents;
    logic [255:0] seen;
    logic [31:0] status;

    valid_percent = 100;
    frame_min = 20;
    frame_max = 60;
    configure_calibration(3, 20, 0);
    write_word(ADDR_CAL_CTRL, CTRL_START);

    /* verilator unroll_disable */
    for (int round = 0; round < 20; round++) begin
      int kind;
      bit short_pulse;
      int resets_before;
      logic [31:0] old_trim;
      logic [31:0] new_trim;
      logic [31:0] value;
      short_pulse = round >= 8;
      kind = short_pulse ? 0 : round % 3;
      old_trim = {8'h0, lanes[3].trim};
      new_trim = $urandom & 32'h00FF_FFFF;
      old_contents = lanes[2].store[7];
      new_contents = random_map();
      if (kind == 2) begin
        if (!lanes[2].store_known[7]) begin
          commit_set(2, 7, random_map());
          old_contents = lanes[2].store[7];
        end
        /* verilator unroll_disable */
        for (int word = 0; word < 7; word++) begin
          write_word(map_address(2, 7, word), new_contents[32 * word +: 32]);
        end
      end
      write_word(ADDR_CAL_HOLD, 32'h3);

      // Transfer in flight when hresetn falls; from round 8 on the reset is a pulse of 0.3 ns swept over an hclk cycle
      resets_before = slave_resets;
      fork
        begin
          /* verilator unroll_disable */
          repeat (short_pulse ? 1 : round % 7) @(posedge hclk);
          #(short_pulse ? 0.2 * (round - 8) + 0.1 : 0.41 * (round % 4) + 0.1);
          hresetn = 1'b0;
          if (short_pulse) begin
            #0.3;
            hresetn = 1'b1;
          end
        end
      join_none
      case (kind)
        0: bus_transfer(1'b1, lane_register(3, REG_PHY_TRIM), 3'd2, new_trim, result);
        1: bus_transfer(1'b0, capture_address(1, $urandom_range(255), $urandom_range(3)), 3'd2, '0, result);
        default: bus_transfer(1'b1, map_address(2, 7, 7), 3'd2, new_contents[255:224], result);
      endcase
      wait (slave_resets != resets_before);
      if (short_pulse) begin
        note($sformatf("hresetn pulse of 0.3 ns, %0.1f ns after an hclk edge, PHY_TRIM write aborted %0d", 0.2 * (round - 8) + 0.1,
                       result.aborted));
      end

      // Write and read-back in the first cycle after the release
      if (short_pulse) begin
        bus_edge();
      end else begin
        /* verilator unroll_disable */
        repeat (4) bus_edge();
        hresetn = 1'b1;
      end
      value = $urandom & 32'h00FF_FFFF;
      bus_write_read(lane_register(0, REG_PHY_TRIM), value, result, read_result, 1'b1);
      expect_result(result, 1'b0, "write in the first cycle after hresetn");
      expect_result(read_result, 1'b0, "read-back in the first cycle after hresetn");
      if (!result.error && !result.aborted) begin
        model_write(lane_register(0, REG_PHY_TRIM), value);
      end
      if (read_result.data[23:0] !== value[23:0]) begin
        fail($sformatf("read-back after hresetn returned %h, expected %h", read_result.data, value));
      end
      check_trim(0);

      // The interrupted transfer took effect or not, and nothing else moved
      case (kind)
        0: begin
          read_word(lane_register(3, REG_PHY_TRIM), status);
          if (status[23:0] !== old_trim[23:0] && status[23:0] !== new_trim[23:0]) begin
            fail($sformatf("PHY_TRIM written across hresetn reads %h, neither %h nor %h", status, old_trim, new_trim));
          end
          lanes[3].trim = status[23:0];
          check_trim(3);
        end
        2: begin
          read_set(2, 7, seen);
          if (seen !== old_contents && seen !== new_contents) begin
            fail($sformatf("set committed across hresetn is neither the old nor the new one: %h", seen));
          end
          lanes[2].store[7] = seen;
        end
        default: ;
      endcase
      read_word(ADDR_CAL_STATUS, status);
      if (!status[0]) begin
        fail("calibration run stopped by hresetn");
      end
      check_read(ADDR_CAL_DELAY, 32'd3, 32'h3FF, "CAL_DELAY kept over hresetn");
    end
    post_reset_transfers();
    busy_engine_resets();
    write_word(ADDR_CAL_CTRL, CTRL_STOP);
    write_word(ADDR_CAL_HOLD, 32'h3);
    poll(ADDR_CAL_STATUS, 32'h1, 32'h0, 3000, "run ends after STOP", status);
    errors_across_reset();
  endtask

  // CAPTURE WITHOUT VALID
  // A transfer that must reach the dsp domain on a known edge starts at an hclk edge this far behind a dsp_clk
  // edge. The two clocks then stand in the same relation for every such transfer, so its crossing lands the
  // same number of dsp_clk edges later each time, with the nearest edges of the two clocks well apart.
  localparam real CROSSING_PHASE_NS = 0.31;
  localparam real CROSSING_SLACK_NS = 0.03;
  localparam int NO_CYCLE = -100;

  longint unsigned launch_offset;            // matched START edge to launch edge S
  int read_offset;                           // matched read edge to the edge that begins its issue cycle
  int plan_first [4];                        // window cycles without valid, by lane
  int plan_last [4];

  initial begin
    launch_offset = 0;
    read_offset = 0;
  end

  task automatic wait_edge(longint unsigned edge_number);
    while (dpd_phy_pkg::edge_count < edge_number) begin
      @(posedge enc_clk);
    end
  endtask

  // Stands just after the next hclk edge at the crossing phase, and gives the last dsp_clk edge before it
  task automatic matched_edge(output longint unsigned edge_number);
    real phase;
    int tries;
    /* verilator unroll_disable */
    repeat (4) @(posedge hclk);
    tries = 0;
    do begin
      @(posedge hclk);
      phase = $realtime - dsp_edge_time;
      tries++;
    end while ((phase < CROSSING_PHASE_NS - CROSSING_SLACK_NS || phase > CROSSING_PHASE_NS + CROSSING_SLACK_NS) && tries < 1000);
    if (tries >= 1000) begin
      fail("no hclk edge at the crossing phase");
    end
    edge_number = dpd_phy_pkg::edge_count;
    #(DRIVE_DELAY_NS);
  endtask

  function automatic void plan_word(longint unsigned tag, int lane);
    if (tag <= dpd_phy_pkg::edge_count + 1) begin
      fail($sformatf("bench error: word of edge %0d planned after it was driven", tag));
    end
    invalid_plan[tag] = (invalid_plan.exists(tag) ? invalid_plan[tag] : 4'h0) | 4'(1 << lane);
  endfunction

  function automatic void clear_plan();
    for (int lane = 0; lane < 4; lane++) begin
      plan_first[lane] = NO_CYCLE;
      plan_last[lane] = NO_CYCLE;
    end
  endfunction

  // One-window run started at a matched edge, the planned cycles placed around the predicted launch edge
  task automatic launch_window(output longint unsigned edge_number, output longint unsigned predicted);
    bus_result_t result;
    write_word(ADDR_CAL_HOLD, 32'h7);
    matched_edge(edge_number);
    predicted = edge_number + launch_offset;
    for (int lane = 0; lane < 4; lane++) begin
      if (plan_first[lane] != NO_CYCLE) begin
        for (int cycle = plan_first[lane]; cycle <= plan_last[lane]; cycle++) begin
          plan_word(predicted + 1 + longint'(cycle), lane);
        end
      end
    end
    bus_transfer(1'b1, ADDR_CAL_CTRL, 3'd2, CTRL_START, result, 1'b1);
    expect_result(result, 1'b0, "START of a one-window run");
    model_write(ADDR_CAL_CTRL, CTRL_START);
  endtask

  // The launch edge is measured from the capture entries after each window
  task automatic finish_window(input longint unsigned edge_number, output longint unsigned start, output bit found);
    logic [31:0] status;
    poll(ADDR_CAL_STATUS, 32'h1, 32'h0, 3000, "one-window run ends", status);
    window_start(start, found);
    if (found) begin
      launch_offset = start - 1 - edge_number;
    end
  endtask

  // A read whose transfer ran from edge first to edge last shows every flag set up to first and none set after last
  function automatic void check_flags_between(longint unsigned start, longint unsigned first, longint unsigned last,
                                              logic [31:0] seen, string what);
    capture_flag_model early;
    capture_flag_model late;
    early = new();
    late = new();
    for (int cycle = -1; cycle <= 256; cycle++) begin
      longint unsigned tag;
      int slot;
      tag = start + longint'(cycle);
      slot = int'(tag % HISTORY);
      for (int lane = 0; lane < 4; lane++) begin
        if (tag + 1 <= first) begin
          early.take(lane, start - 1, cycle, history_valid[slot][lane]);
        end
        if (tag + 1 <= last) begin
          late.take(lane, start - 1, cycle, history_valid[slot][lane]);
        end
      end
    end
    if ((early.invalid & ~seen[7:4]) != 4'h0 || (seen[7:4] & ~late.invalid) != 4'h0
        || seen[31:8] != 24'h0 || seen[3:0] != accumulators.saturated) begin
      fail($sformatf("%s: CAL_SAT %h, expected bits 7:4 at least %b and at most %b", what, seen, early.invalid, late.invalid));
    end
  endfunction

  // A window with every cycle valid sets nothing, and gives the first launch edge
  task automatic probe_window();
    longint unsigned edge_number;
    longint unsigned predicted;
    longint unsigned start;
    bit found;
    clear_plan();
    launch_window(edge_number, predicted);
    finish_window(edge_number, start, found);
    if (!found) begin
      return;
    end
    capture_window_flags(start);
    check_read(ADDR_CAL_SAT, cal_sat_expected(), '1, "CAL_SAT after a window with every cycle valid");
    note($sformatf("START at edge %0d launches the window at edge %0d", edge_number, start - 1));
  endtask

  // Window k: lane k without valid in cycle 0 or 255, the next lane in cycle -1 and the one after in cycle 256
  task automatic bounds_windows();
    /* verilator unroll_disable */
    for (int window = 0; window < 4; window++) begin
      bit placed;
      placed = 0;
      /* verilator unroll_disable */
      for (int attempt = 0; attempt < 3 && !placed; attempt++) begin
        longint unsigned edge_number;
        longint unsigned predicted;
        longint unsigned start;
        bit found;
        logic [3:0] set_bits;
        clear_plan();
        plan_first[window] = (window % 2 == 0) ? 0 : 255;
        plan_first[(window + 1) % 4] = -1;
        plan_first[(window + 2) % 4] = 256;
        plan_last = plan_first;
        launch_window(edge_number, predicted);
        finish_window(edge_number, start, found);
        if (!found) begin
          return;
        end
        placed = start == predicted + 1;
        note($sformatf("bounds window %0d attempt %0d: launch at edge %0d, planned for %0d", window, attempt,
                       start - 1, predicted));
        capture_window_flags(start);
        /* verilator unroll_disable */
        for (int lane = 0; lane < 4; lane++) begin
          check_capture(start, 0, 0, lane);
          check_capture(start, 0, 255, lane);
        end
        check_read(ADDR_CAL_SAT, cal_sat_expected(), '1, $sformatf("CAL_SAT after bounds window %0d", window));
        if (placed && capture_flags.invalid !== 4'(1 << window)) begin
          fail($sformatf("model capture flags %b, the stimulus was built for %b", capture_flags.invalid, 4'(1 << window)));
        end

        // Zeros leave the flags, ones clear them
        set_bits = capture_flags.invalid;
        write_word(ADDR_CAL_SAT, {24'h0, ~set_bits, 4'hF});
        check_read(ADDR_CAL_SAT, cal_sat_expected(), '1, "CAL_SAT after writing 0 to its set flags");
        write_word(ADDR_CAL_SAT, {24'h0, set_bits, 4'h0});
        check_read(ADDR_CAL_SAT, cal_sat_expected(), '1, "CAL_SAT after writing 1 to its set flags");
      end
      if (!placed) begin
        fail($sformatf("bounds window %0d: the launch edge was not where three attempts predicted it", window));
      end
    end
  endtask

  // Trials at matched edges E during a window. Lane l drops valid in the word taken at edge E + base + step l,
  // so its flag is set at edge E + base + step l + 1. A read trial finds the edge R that begins a read's issue
  // cycle, as a thermometer over the lanes. A write of ones, taken at the same edge, must clear at R + 1, and a
  // flag set at that edge must stay.
  task automatic timing_windows();
    int low;
    int high;
    int stage;                               // 0 search, 1 confirm, 2 write, 3 done
    low = 3;
    high = 1000;
    stage = 0;
    /* verilator unroll_disable */
    for (int window = 0; window < 6 && stage < 3; window++) begin
      longint unsigned edge_number;
      longint unsigned predicted;
      longint unsigned start;
      bit found;
      logic [3:0] final_flags;
      clear_plan();
      launch_window(edge_number, predicted);
      wait_edge(predicted + 4);
      final_flags = 4'h0;
      /* verilator unroll_disable */
      while (stage < 3) begin
        int base;
        int step;
        bit write;
        string kind;
        int shown;
        longint unsigned trial_edge;
        logic [31:0] data;
        logic [3:0] seen;
        bus_result_t result;
        write = stage == 2;
        kind = write ? "write" : "read";
        step = 1;
        if (stage == 0) begin
          base = low - 1;
          step = (high - low <= 3) ? 1 : 4;
        end else if (stage == 1) begin
          base = read_offset - 2;
        end else begin
          base = read_offset - 1;
        end
        if (!write) begin
          write_word(ADDR_CAL_SAT, 32'hF0);
          final_flags = 4'h0;
        end
        matched_edge(trial_edge);
        if (trial_edge + longint'(base + 3 * step) > predicted + 250) begin
          break;
        end
        for (int lane = 0; lane < 4; lane++) begin
          plan_word(trial_edge + longint'(base + step * lane), lane);
        end
        bus_transfer(write, ADDR_CAL_SAT, 3'd2, 32'hF0, result, 1'b1);
        expect_result(result, 1'b0, $sformatf("CAL_SAT %s at a matched edge", kind));
        if (write) begin
          model_write(ADDR_CAL_SAT, 32'hF0);
        end
        wait_edge(trial_edge + longint'(base + 3 * step + 2));
        if (write) begin
          read_word(ADDR_CAL_SAT, data);
        end else begin
          data = result.data;
        end
        seen = data[7:4];
        if (data[31:8] != 24'h0 || data[3:0] != accumulators.saturated) begin
          fail($sformatf("CAL_SAT %h outside bits 7:4 during a window", data));
        end
        shown = 0;
        while (shown < 4 && seen[shown]) begin
          shown++;
        end
        note($sformatf("CAL_SAT %s at edge %0d, flags set at edges +%0d step %0d: %b", kind, trial_edge, base + 1, step, seen));
        final_flags = 4'hF;
        case (stage)
          0: begin
            if (seen != 4'((1 << shown) - 1)) begin
              fail($sformatf("CAL_SAT read shows flags %b, not those of the lanes set first", seen));
              return;
            end
            if (shown > 0) begin
              low = (base + step * (shown - 1) + 1 > low) ? base + step * (shown - 1) + 1 : low;
            end
            if (shown < 4) begin
              high = (base + step * shown < high) ? base + step * shown : high;
            end
            if (low > high || low > 200) begin
              fail($sformatf("CAL_SAT reads give no consistent issue edge (%0d to %0d)", low, high));
              return;
            end
            if (low == high) begin
              read_offset = low;
              stage = 1;
            end
          end
          1: begin
            if (seen != 4'b0011) begin
              fail($sformatf("second CAL_SAT read at a matched edge shows %b, expected 0011", seen));
            end
            stage = 2;
          end
          default: begin
            // Set one edge before the clear, at its edge and after it
            if (seen != 4'b1110) begin
              fail($sformatf("CAL_SAT after a clear at edge R + 1 shows %b, expected 1110 (a set at the clear edge wins)", seen));
            end
            final_flags = 4'b1110;
            stage = 3;
          end
        endcase
      end
      finish_window(edge_number, start, found);
      if (!found) begin
        return;
      end
      if (start != predicted + 1) begin
        fail($sformatf("bench error: window launched at edge %0d, trials were placed for %0d", start - 1, predicted));
      end
      capture_window_flags(start);
      check_read(ADDR_CAL_SAT, cal_sat_value(accumulators.saturated, final_flags), '1, "CAL_SAT after the timing window");
      write_word(ADDR_CAL_SAT, 32'hF0);
      check_read(ADDR_CAL_SAT, cal_sat_expected(), '1, "CAL_SAT cleared after the timing window");
    end
    note($sformatf("a CAL_SAT read at a matched edge E shows the register after edge E + %0d", read_offset));
    if (stage < 3) begin
      fail("CAL_SAT timing trials did not finish");
    end
  endtask

  // The reset in mid-window clears the flags and ends the window, so its later cycles set nothing
  task automatic dsp_reset_window();
    longint unsigned edge_number;
    longint unsigned predicted;
    longint unsigned start;
    longint unsigned read_from;
    longint unsigned read_to;
    logic [31:0] mid_window;
    bus_result_t result;
    bit found;
    int cycles;
    clear_plan();
    plan_first[1] = 30;
    plan_last[1] = 30;
    plan_first[2] = 150;
    plan_last[2] = 250;
    launch_window(edge_number, predicted);
    wait_edge(predicted + 45);
    read_from = dpd_phy_pkg::edge_count;
    read_word(ADDR_CAL_SAT, mid_window);
    read_to = dpd_phy_pkg::edge_count;
    wait_edge(predicted + 60);
    assert_dsp_reset_after(0, 0.0, 0.0);
    /* verilator unroll_disable */
    repeat (4) @(posedge hclk);
    bus_transfer(1'b0, ADDR_CAL_SAT, 3'd2, '0, result);
    expect_result(result, 1'b1, "CAL_SAT read during the dsp reset");

    // First cycle after the release, then first after dsp_ready
    @(posedge hclk);
    #0.2;
    dsp_rst_n = 1'b1;
    fork
      data_restart();
    join_none
    bus_edge();
    bus_transfer(1'b0, ADDR_CAL_SAT, 3'd2, '0, result, 1'b1);
    expect_result(result, 1'b1, "CAL_SAT read in the first cycle after the dsp reset, while dsp_ready is low");
    wait_dsp_ready(100, cycles);
    bus_transfer(1'b0, ADDR_CAL_SAT, 3'd2, '0, result, 1'b1);
    expect_result(result, 1'b0, "CAL_SAT read in the first cycle after dsp_ready");
    if (result.data !== cal_sat_expected()) begin
      fail($sformatf("CAL_SAT read in the first cycle after dsp_ready returned %h, expected %h", result.data, cal_sat_expected()));
    end
    bus_transfer(1'b0, ADDR_ID, 3'd2, '0, result, 1'b1);
    expect_result(result, 1'b0, "ID read after CAL_SAT after dsp_ready");
    if (result.data !== ID_VALUE) begin
      fail($sformatf("ID read after the dsp reset returned %h, expected %h", result.data, ID_VALUE));
    end

    // The aborted window's later cycles, lane 2's among them, set nothing
    wait (drive_zero == 0);
    wait_edge(predicted + 300);
    check_read(ADDR_CAL_SAT, cal_sat_expected(), '1, "CAL_SAT after the cycles of the window that the dsp reset ended");
    check_read(ADDR_CAL_CTRL, 32'h0, 32'h7, "CAL_CTRL after a dsp reset in mid-window");
    check_read(ADDR_CAL_STATUS, 32'h0, 32'hFF0F, "CAL_STATUS after a dsp reset in mid-window");

    window_start(start, found);
    if (!found) begin
      return;
    end
    note($sformatf("window ended by the dsp reset launched at edge %0d, planned for %0d", start - 1, predicted));
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      check_capture(start, 0, 0, lane);
      check_capture(start, 0, 30, lane);
    end
    check_flags_between(start, read_from, read_to, mid_window, "CAL_SAT read before the dsp reset");
    if (mid_window[7:4] !== 4'b0010 && start == predicted + 1) begin
      fail($sformatf("CAL_SAT read before the dsp reset shows %h, the stimulus was built for 20", mid_window));
    end
    capture_window_flags(start);
    check_read(ADDR_CAL_SAT, cal_sat_expected(), '1, "CAL_SAT after the window that the dsp reset ended");
  endtask

  // The flags and the window carry on over hresetn
  task automatic hclk_reset_window();
    longint unsigned edge_number;
    longint unsigned predicted;
    longint unsigned start;
    longint unsigned read_from;
    longint unsigned read_to;
    logic [31:0] during;
    bus_result_t result;
    bit found;
    clear_plan();
    plan_first[0] = 20;
    plan_last[0] = 20;
    plan_first[3] = 230;
    plan_last[3] = 230;
    launch_window(edge_number, predicted);
    wait_edge(predicted + 40);

    // CAL_SAT in the first cycle after one hresetn, ID after another
    bus_edge();
    hresetn = 1'b0;
    /* verilator unroll_disable */
    repeat (3) bus_edge();
    hresetn = 1'b1;
    read_from = dpd_phy_pkg::edge_count;
    bus_transfer(1'b0, ADDR_CAL_SAT, 3'd2, '0, result, 1'b1);
    read_to = dpd_phy_pkg::edge_count;
    expect_result(result, 1'b0, "CAL_SAT read in the first cycle after hresetn");
    during = result.data;
    bus_edge();
    hresetn = 1'b0;
    /* verilator unroll_disable */
    repeat (3) bus_edge();
    hresetn = 1'b1;
    bus_transfer(1'b0, ADDR_ID, 3'd2, '0, result, 1'b1);
    expect_result(result, 1'b0, "ID read in the first cycle after hresetn");
    if (result.data !== ID_VALUE) begin
      fail($sformatf("ID read in the first cycle after hresetn returned %h, expected %h", result.data, ID_VALUE));
    end
    note($sformatf("hresetn pulses end at edge %0d, window cycle %0d", dpd_phy_pkg::edge_count,
                   longint'(dpd_phy_pkg::edge_count) - longint'(predicted) - 1));

    finish_window(edge_number, start, found);
    if (!found) begin
      return;
    end
    check_read(ADDR_CAL_STATUS, 32'h0100, 32'hFF0F, "CAL_STATUS after a window across hresetn");
    check_flags_between(start, read_from, read_to, during, "CAL_SAT read in the first cycle after hresetn");
    capture_window_flags(start);
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      check_capture(start, 0, 20, lane);
      check_capture(start, 0, 230, lane);
      check_capture(start, 0, 255, lane);
    end
    check_read(ADDR_CAL_SAT, cal_sat_expected(), '1, "CAL_SAT after a window across hresetn");
    if (start == predicted + 1 && (capture_flags.invalid !== 4'b1001 || during[7:4] !== 4'b0001)) begin
      fail($sformatf("capture flags %b, and %b after hresetn; the stimulus was built for 1001 and 0001",
                     capture_flags.invalid, during[7:4]));
    end
    write_word(ADDR_CAL_SAT, 32'hF0);
    check_read(ADDR_CAL_SAT, cal_sat_expected(), '1, "CAL_SAT cleared after the window across hresetn");
  endtask

  task automatic test_capture_invalid();
    valid_percent = 100;
    frame_min = 20;
    frame_max = 60;
    dpd_phy_pkg::samples_enabled = 0;
    configure_calibration(0, 20, 1);
    check_read(ADDR_ID, ID_VALUE, '1, "ID of revision 2");
    probe_window();
    bounds_windows();
    timing_windows();
    dsp_reset_window();
    configure_calibration(0, 20, 1);
    hclk_reset_window();
    dpd_phy_pkg::samples_enabled = 1;
  endtask

  // LONG CALIBRATION RUNS
  // Firmware counts the windows by their hold flags and releases each half when it sees it held.
  // A half is set again only by the window after next, which cannot start before that release, so
  // every window is counted exactly once.
  localparam int QUIET_READS = 4000;          // CAL_HOLD reads without a window before the run counts as stuck
  localparam int LIMIT_WINDOWS = 16'h20A5;    // bit 13 of the count decides the end
  localparam int WRAP_WINDOWS = 65536;

  int windows_counted;
  logic [1:0] halves_kept;                    // seen held and not yet released
  int sampled_from;                           // first window of the current stretch with samples, or -1

  // Windows are counted up to target. The halves of the last two stay held, so that the sequencer
  // then waits before window target.
  task automatic count_windows(int target);
    logic [31:0] hold;
    logic [31:0] status;
    int quiet;
    quiet = 0;
    /* verilator unroll_disable */
    while (windows_counted < target && failures == 0) begin
      int half;
      half = windows_counted % 2;
      read_word(ADDR_CAL_HOLD, hold);
      if (hold[half] && !halves_kept[half]) begin
        windows_counted++;
        quiet = 0;
        if (windows_counted <= target - 2) begin
          write_word(ADDR_CAL_HOLD, 32'(1 << half));
        end else begin
          halves_kept[half] = 1'b1;
        end
      end else if (hold[1 - half] && !halves_kept[1 - half]) begin
        fail($sformatf("half %0d held out of turn after %0d windows", 1 - half, windows_counted));
      end else begin
        quiet++;
        if (quiet % 64 == 0) begin
          read_word(ADDR_CAL_STATUS, status);
          if (!status[0]) begin
            fail($sformatf("run ended after %0d windows, CAL_STATUS %h", windows_counted, status));
          end else if (quiet >= QUIET_READS) begin
            fail($sformatf("no window completes after %0d windows, CAL_STATUS %h", windows_counted, status));
          end
        end
      end
    end
  endtask

  task automatic release_halves(logic [1:0] halves);
    write_word(ADDR_CAL_HOLD, {30'd0, halves});
    halves_kept &= ~halves;
  endtask

  // Photodiode samples are switched only while the sequencer waits, so a window has all its samples or none
  task automatic set_sampling(bit enable);
    if (enable && sampled_from < 0) begin
      sampled_from = windows_counted;
    end else if (!enable) begin
      sampled_from = -1;
    end
    dpd_phy_pkg::samples_enabled = enable;
  endtask

  // Window numbers of the last window in the capture entries, and of the last two in the buffer where
  // they had samples
  task automatic check_window_numbers(string what);
    int last;
    logic [31:0] data;
    last = windows_counted - 1;
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      read_word(capture_address(lane, 255, 3), data);
      if (data[31 -: CAPTURE_WINDOW_BITS] !== CAPTURE_WINDOW_BITS'(last)) begin
        fail($sformatf("%s: capture of lane %0d holds window number %0d, expected %0d (window %0d)",
                       what, lane, data[31 -: CAPTURE_WINDOW_BITS], last % (1 << CAPTURE_WINDOW_BITS), last));
      end
    end
    /* verilator unroll_disable */
    for (int back = 0; back < 2; back++) begin
      int window;
      window = last - back;
      if (sampled_from < 0 || window < sampled_from) begin
        continue;
      end
      read_word(sample_address(128 * (window % 2) + 127 * back), data);
      if (data[31:22] !== 10'(window) || data[13:12] !== 2'(3 * back)) begin
        fail($sformatf("%s: buffer half %0d holds window %0d lane %0d, expected window %0d lane %0d",
                       what, window % 2, data[31:22], data[13:12], window % 1024, 3 * back));
      end
    end
  endtask

  // The sequencer waits before window windows_counted, with that many windows finished
  task automatic check_waiting(string what);
    logic [31:0] status;
    poll(ADDR_CAL_STATUS, 32'h3, 32'h3, 400, $sformatf("%s: waiting before window %0d", what, windows_counted), status);
    if (status[15:8] !== 8'(windows_counted) || status[3:2] !== 2'b00) begin
      fail($sformatf("%s: CAL_STATUS %h counts %0d windows, expected %0d (%0d windows) and no window in progress",
                     what, status, status[15:8], windows_counted % 256, windows_counted));
    end
    check_read(ADDR_CAL_CTRL, CTRL_START, 32'h7, $sformatf("%s: CAL_CTRL while waiting", what));
    check_read(ADDR_CAL_HOLD, 32'h3, 32'h7, $sformatf("%s: both halves held", what));
    check_window_numbers(what);
    note($sformatf("%s: CAL_STATUS %h", what, status));
  endtask

  // Once the run has ended, releasing both halves starts no window
  task automatic check_ended(string what);
    logic [31:0] status;
    poll(ADDR_CAL_STATUS, 32'h3, 32'h0, 400, $sformatf("%s: run ended", what), status);
    if (status[15:8] !== 8'(windows_counted) || status[3:2] !== 2'b00) begin
      fail($sformatf("%s: CAL_STATUS %h counts %0d windows, expected %0d (%0d windows) and no window in progress",
                     what, status, status[15:8], windows_counted % 256, windows_counted));
    end
    check_read(ADDR_CAL_CTRL, 32'h0, 32'h7, $sformatf("%s: CAL_CTRL after the run", what));
    check_read(ADDR_CAL_HOLD, 32'h3, 32'h7, $sformatf("%s: both halves held after the run", what));
    check_window_numbers(what);
    release_halves(2'b11);
    dsp_edges(2000);
    check_read(ADDR_CAL_HOLD, 32'h0, 32'h7, $sformatf("%s: no window after the run", what));
    check_read(ADDR_CAL_STATUS, {16'd0, 8'(windows_counted), 8'd0}, 32'hFF0F, $sformatf("%s: CAL_STATUS after the run", what));
    note($sformatf("%s: %0d windows counted, CAL_STATUS %h", what, windows_counted, status));
  endtask

  // Stops at the listed window counts, each checked while the sequencer waits. A correlation of 128 words
  // takes nearly eight times as long as a window without samples, so only the windows up to a stop that
  // follows within two get samples.
  task automatic count_through(int stops [$], string what);
    set_sampling(stops[0] <= 2);
    write_word(ADDR_CAL_CTRL, CTRL_START);
    /* verilator unroll_disable */
    foreach (stops[index]) begin
      count_windows(stops[index]);
      if (failures > 0) begin
        return;
      end
      check_waiting($sformatf("%s at %0d windows", what, stops[index]));
      if (index + 1 == stops.size()) begin
        return;
      end
      set_sampling(stops[index + 1] <= windows_counted + 2);

      // Window windows_counted needs its own half. The other half is the next stop's if that stop follows at once.
      if (stops[index + 1] == windows_counted + 1) begin
        release_halves(2'(1 << (windows_counted % 2)));
      end else begin
        release_halves(2'b11);
      end
    end
  endtask

  task automatic long_run_setup(int windows);
    drive_zero = 1;
    windows_counted = 0;
    halves_kept = 2'b00;
    sampled_from = -1;
    configure_calibration(0, 30, windows);
  endtask

  // A run whose length has bit 13 set ends after exactly that many windows
  task automatic test_window_limit();
    int stops [$];
    long_run_setup(LIMIT_WINDOWS);
    stops = '{2, 254, 256, 8190, 8191, 8192, LIMIT_WINDOWS - 3, LIMIT_WINDOWS - 1};
    count_through(stops, "limited run");
    if (failures > 0) begin
      return;
    end
    release_halves(2'(1 << (windows_counted % 2)));
    count_windows(LIMIT_WINDOWS);
    check_ended("limited run");
  endtask

  // A run without a window limit goes on through 65,536 windows until STOP
  task automatic test_window_wrap();
    int stops [$];
    long_run_setup(0);
    stops = '{2, 254, 256, 8190, 8192, 32766, 32768, WRAP_WINDOWS - 2, WRAP_WINDOWS - 1, WRAP_WINDOWS, WRAP_WINDOWS + 1};
    count_through(stops, "open run");
    if (failures > 0) begin
      return;
    end
    write_word(ADDR_CAL_CTRL, CTRL_STOP);
    check_ended("open run after STOP");
  endtask

  // MAP SET NUMBERS
  // Sets n, n + Q, n + 2Q and n + 3Q (Q a quarter of the sets) differ only in the top two bits of the set
  // number, so a lost bit aliases one onto another. Each lane writes its own contents into all of them, for
  // n = 0 and n = Q - 1, before any is read or swapped in. Lane 0 reads every word back, and the other lanes
  // the first and last word of each set, which tell the sets apart.
  int number_sets [$];

  task automatic write_number_sets();
    int quarter;
    quarter = MAP_SETS / 4;
    number_sets.delete();
    /* verilator unroll_disable */
    for (int step = 0; step < 4; step++) begin
      number_sets.push_back(quarter * step);
      number_sets.push_back(quarter * step + quarter - 1);
    end
    note($sformatf("sets %p in every lane", number_sets));
    /* verilator unroll_disable */
    foreach (number_sets[index]) begin
      /* verilator unroll_disable */
      for (int lane = 0; lane < 4; lane++) begin
        commit_set(lane, number_sets[index], random_map());
      end
    end
    /* verilator unroll_disable */
    foreach (number_sets[index]) begin
      check_set(0, number_sets[index], $sformatf("set %0d of lane 0", number_sets[index]));
      /* verilator unroll_disable */
      for (int lane = 1; lane < 4; lane++) begin
        check_set_ends(lane, number_sets[index], $sformatf("set %0d of lane %0d", number_sets[index], lane));
      end
    end
  endtask

  task automatic check_set_ends(int lane, int set, string what);
    check_read(map_address(lane, set, 0), lanes[lane].store[set][31:0], '1, what);
    check_read(map_address(lane, set, 7), lanes[lane].store[set][255:224], '1, what);
  endtask

  // MAP_NEXT and MAP_ACTIVE read whole around a swap of every lane to one set
  task automatic swap_read_whole(int set);
    bus_result_t result;
    sof_block++;
    dsp_edges(24);
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      bus_transfer(1'b1, lane_register(lane, REG_MAP_NEXT), 3'd2, 32'(set), result);
      expect_result(result, 1'b0, $sformatf("MAP_NEXT %0d lane %0d", set, lane));
      model_write(lane_register(lane, REG_MAP_NEXT), 32'(set));
    end
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      check_read(lane_register(lane, REG_MAP_NEXT), 32'(set), '1, $sformatf("MAP_NEXT lane %0d armed with set %0d", lane, set));
      check_read(lane_register(lane, REG_MAP_ACTIVE),
                 32'h200 | (lanes[lane].default_active ? 32'h100 : 32'(lanes[lane].active_set)), '1,
                 $sformatf("MAP_ACTIVE lane %0d with set %0d armed", lane, set));
    end
    dsp_edges(2);
    sof_request = 1;
    sof_block--;
    wait (sof_request == 0);
    dsp_edges(12);
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      check_read(lane_register(lane, REG_MAP_ACTIVE), 32'(set), '1, $sformatf("MAP_ACTIVE lane %0d after the swap to set %0d", lane, set));
      check_read(lane_register(lane, REG_MAP_NEXT), 32'(set), '1, $sformatf("MAP_NEXT lane %0d after the swap to set %0d", lane, set));
    end
    wait_frames(2);
  endtask

  // EVERY DELAY ON EVERY SEGMENT
  // Each step moves every segment's delay on by one, through all eight values, with short frames
  task automatic every_delay();
    frame_min = 4;
    frame_max = 12;
    /* verilator unroll_disable */
    for (int step = 0; step < 8; step++) begin
      /* verilator unroll_disable */
      for (int lane = 0; lane < 4; lane++) begin
        logic [15:0] value;
        value = '0;
        for (int segment = 0; segment < 4; segment++) begin
          value[4 * segment +: 3] = 3'(step + 3 * segment + lane);
        end
        set_delays(lane, value);
      end
      wait_frames(1);
    end
    frame_min = 12;
    frame_max = 40;
  endtask

  // ERRORS AROUND THE MAP REGION
  // Addresses next to the map sets, and with more than 64 sets the old map window and the range above the
  // new one. Writes that a decode losing haddr[16] or haddr[15] would take as commits go to word 7, and the
  // sets that they would hit hold known contents.
  function automatic address_t alias_of(address_t address);
    address_t other;
    other = address;
    if (MAP_SETS > 64) begin
      other[16] = 1'b1;
      other[15] = 1'b0;
    end
    return other;
  endfunction

  task automatic map_region_errors();
    address_t addresses [$];
    bus_result_t result;
    int transfers;
    addresses = '{address_t'(MAP_BASE - 4), MAP_END, address_t'(MAP_END + 28), map_address(0, 0, 0), map_address(3, MAP_SETS - 1, 7)};
    if (MAP_SETS > 64) begin
      addresses.push_back('h0_101C);
      addresses.push_back('h0_1FFC);
      addresses.push_back('h0_2A7C);
      addresses.push_back('h0_2FFC);
      addresses.push_back('h1_A07C);
      addresses.push_back('h1_BFFC);
      addresses.push_back('h1_E0FC);
      addresses.push_back('h1_FFFC);
    end
    foreach (addresses[index]) begin
      decode_t place;
      place = decode(alias_of(addresses[index]));
      if (place.region == REGION_MAP && !lanes[place.lane].store_known[place.index / 8]) begin
        commit_set(place.lane, place.index / 8, random_map());
      end
    end
    transfers = 0;
    foreach (addresses[index]) begin
      address_t address;
      decode_t place;
      address = addresses[index];
      place = decode(address);
      /* verilator unroll_disable */
      for (int size = 0; size < 8; size++) begin
        /* verilator unroll_disable */
        for (int write = 0; write < 2; write++) begin
          bit wanted_error;
          logic [31:0] data;
          address_t byte_address;
          string what;
          if (write && size == 2 && !expect_error(1'b1, 3'd2, address, '0, 1'b1, 1'b0)) begin
            continue;
          end
          byte_address = (size == 0) ? (address | address_t'($urandom_range(3))) : (size == 1) ? (address | address_t'($urandom_range(1) * 2)) : address;
          data = $urandom;
          wanted_error = expect_error(write[0], 3'(size), byte_address, data, 1'b1, 1'b0);
          bus_transfer(write[0], byte_address, 3'(size), data, result);
          transfers++;
          what = write ? "write" : "read";
          what = $sformatf("%0d-byte %s at %h", 1 << size, what, byte_address);
          expect_result(result, wanted_error, what);

          // Every ERROR here is the slave's own, so its first cycle follows the address phase at once
          if (wanted_error && result.error && result.waits != 1) begin
            fail($sformatf("%s: ERROR after %0d wait states, the slave decides it at once", what, result.waits - 1));
          end
          if (!write && !result.error && !result.aborted && place.region == REGION_MAP
              && result.data !== lanes[place.lane].store[place.index / 8][32 * (place.index % 8) +: 32]) begin
            fail($sformatf("map word read of size %0d at %h returned %h", size, byte_address, result.data));
          end
        end
      end
    end
    note($sformatf("%0d transfers at %0d addresses around the map region", transfers, addresses.size()));
    foreach (addresses[index]) begin
      decode_t place;
      place = decode(alias_of(addresses[index]));
      if (place.region == REGION_MAP) begin
        check_set(place.lane, place.index / 8, $sformatf("set %0d of lane %0d after refused writes at %h", place.index / 8,
                                                         place.lane, addresses[index]));
      end
    end
  endtask

  // MAP_NEXT ACROSS THE SWAP EDGE
  // Set A is armed, and the MAP_NEXT write of set B starts at an hclk edge of fixed phase to dsp_clk, so it
  // reaches the lane the same number of edges later in every trial. The frame boundary is swept edge by
  // edge over the write. A boundary during the write may take A (B is then armed for the next) or B, and the
  // codes of the frame, replayed from the stimulus, must show one of the two with MAP_ACTIVE to match.
  localparam int SWEEP_FRAME = 100000;       // frame length that keeps boundaries off until one is placed
  localparam int SWEEP_SPAN = 16;            // words of the boundary's frame compared

  bit sweep_record;
  int sweep_lane;
  logic [767:0] sweep_codes [longint unsigned];

  initial begin
    sweep_record = 0;
    sweep_lane = 0;
  end

  // Codes that the PHY took at the previous edge, read once the PHY model has surely stored them
  always @(posedge enc_clk) begin
    if (sweep_record && dpd_phy_pkg::edge_count > 1) begin
      longint unsigned edge_number;
      int slot;
      edge_number = dpd_phy_pkg::edge_count - 1;
      slot = int'(edge_number % dpd_phy_pkg::RING);
      if (dpd_phy_pkg::drive_edge[slot] == edge_number) begin
        sweep_codes[edge_number] = dpd_phy_pkg::drive_ring[slot][sweep_lane];
      end
    end
  end

  // A frame boundary at the word of edge start + 2 + words, placed between dsp_clk edges
  function automatic longint unsigned place_boundary(longint unsigned start, int words);
    frame_left = words;
    return start + 2 + longint'(words);
  endfunction

  task automatic sweep_trial(input int lane, input int offset, input int set_a, input int set_b, output int latency,
                             output bit took_new);
    longint unsigned matched;
    longint unsigned boundary;
    longint unsigned completed;
    longint unsigned first_tag;
    lane_model snapshot;
    lane_model old_first;
    lane_model new_first;
    bus_result_t result;
    bit old_matches;
    bit new_matches;
    int compared;

    // Set A armed, no boundary in reach
    bus_transfer(1'b1, lane_register(lane, REG_MAP_NEXT), 3'd2, 32'(set_a), result);
    expect_result(result, 1'b0, $sformatf("MAP_NEXT %0d of the sweep", set_a));
    model_write(lane_register(lane, REG_MAP_NEXT), 32'(set_a));

    // B at a matched edge, the boundary offset words later
    matched_edge(matched);
    sweep_lane = lane;
    sweep_codes.delete();
    sweep_record = 1;
    drive_check = 0;
    boundary = place_boundary(matched, offset);
    first_tag = matched + 2;
    snapshot = new lanes[lane];
    bus_transfer(1'b1, lane_register(lane, REG_MAP_NEXT), 3'd2, 32'(set_b), result, 1'b1);
    completed = dpd_phy_pkg::edge_count;
    latency = int'(completed - matched);
    expect_result(result, 1'b0, $sformatf("MAP_NEXT %0d swept across the boundary", set_b));
    model_write(lane_register(lane, REG_MAP_NEXT), 32'(set_b));
    wait_edge(boundary + LATENCY + SWEEP_SPAN + 2);
    #(DRIVE_DELAY_NS);

    // Both outcomes replayed from the stimulus
    old_first = new snapshot;
    new_first = new snapshot;
    new_first.arm(set_b);
    old_matches = 1;
    new_matches = 1;
    compared = 0;
    for (longint unsigned tag = first_tag; tag < boundary + SWEEP_SPAN; tag++) begin
      int slot;
      logic [767:0] old_drive;
      logic [767:0] new_drive;
      slot = int'(tag % HISTORY);
      old_drive = old_first.step(history_symbols[slot][lane], history_valid[slot][lane], history_sof[slot]);
      new_drive = new_first.step(history_symbols[slot][lane], history_valid[slot][lane], history_sof[slot]);
      if (history_tag[slot] != tag || !sweep_codes.exists(tag + LATENCY)) begin
        fail($sformatf("sweep: no record of the word of edge %0d", tag));
        return;
      end
      old_matches &= sweep_codes[tag + LATENCY] === old_drive;
      new_matches &= sweep_codes[tag + LATENCY] === new_drive;
      compared++;
    end
    sweep_record = 0;

    // The lane's outcome, and the model brought to it
    took_new = new_matches && !old_matches;
    if (!old_matches && !new_matches) begin
      fail($sformatf("sweep offset %0d lane %0d: the frame from edge %0d is coded neither with set %0d nor with set %0d",
                     offset, lane, boundary, set_a, set_b));
    end else if (old_matches && new_matches) begin
      fail($sformatf("sweep offset %0d: sets %0d and %0d code the frame alike", offset, set_a, set_b));
    end else if (!took_new && boundary > completed) begin
      fail($sformatf("sweep offset %0d lane %0d: frame from edge %0d, after the MAP_NEXT write ended at edge %0d, is coded with set %0d",
                     offset, lane, boundary, completed, set_a));
    end
    if (took_new) begin
      for (longint unsigned tag = boundary + SWEEP_SPAN; tag <= dpd_phy_pkg::edge_count + 1; tag++) begin
        int slot;
        slot = int'(tag % HISTORY);
        void'(new_first.step(history_symbols[slot][lane], history_valid[slot][lane], history_sof[slot]));
      end
      lanes[lane] = new_first;
    end
    drive_check = 1;

    // Nothing armed after B took the boundary, B armed after A took it
    check_read(lane_register(lane, REG_MAP_ACTIVE), took_new ? 32'(set_b) : 32'h200 | 32'(set_a), '1,
               $sformatf("sweep offset %0d lane %0d: MAP_ACTIVE after a frame coded with set %0d", offset, lane,
                         took_new ? set_b : set_a));
    @(posedge enc_clk);
    #(DRIVE_DELAY_NS);
    boundary = place_boundary(dpd_phy_pkg::edge_count, 4);
    wait_edge(boundary + LATENCY + 4);
    frame_left = SWEEP_FRAME;
    check_read(lane_register(lane, REG_MAP_ACTIVE), 32'(set_b), '1,
               $sformatf("sweep offset %0d lane %0d: MAP_ACTIVE after the next boundary", offset, lane));
  endtask

  task automatic sweep_next_across_swap(int set_low, int set_high);
    int latency;
    int offsets;
    int taken;
    int first_new;
    bit took_new;
    frame_min = SWEEP_FRAME;
    frame_max = SWEEP_FRAME;
    dsp_edges(1);
    #(DRIVE_DELAY_NS);
    frame_left = SWEEP_FRAME;
    dsp_edges(2);

    // A boundary after the write ends gives the write's length in edges
    sweep_trial(0, 60, set_low, set_high, latency, took_new);
    note($sformatf("MAP_NEXT write ends %0d edges after its matched edge", latency));
    offsets = latency + 2;
    taken = 0;
    first_new = -1;
    /* verilator unroll_disable */
    for (int offset = 0; offset <= offsets && failures == 0; offset++) begin
      bit high_first;
      high_first = offset % 2 == 1;
      sweep_trial(offset % 4, offset, high_first ? set_high : set_low, high_first ? set_low : set_high, latency, took_new);
      taken += took_new;
      if (took_new && first_new < 0) begin
        first_new = offset;
      end
    end
    note($sformatf("%0d of %0d boundaries swept over the MAP_NEXT write took the new set, the first at offset %0d",
                   taken, offsets + 1, first_new));

    // The last boundary that the old set takes and the first that the new one takes meet the fetch at the
    // swap edge. Both are tried again in every lane and in both orders, so that eight maps pass through
    // the map that the swap keeps there.
    if (first_new < 1) begin
      fail($sformatf("no boundary from offset 1 to %0d took the new set", offsets));
    end
    /* verilator unroll_disable */
    for (int trial = 0; trial < 16 && failures == 0 && first_new >= 1; trial++) begin
      bit high_first;
      high_first = trial % 2 == 1;
      sweep_trial(trial / 4, first_new - 1 + (trial / 2) % 2, high_first ? set_high : set_low,
                  high_first ? set_low : set_high, latency, took_new);
    end
    frame_min = 12;
    frame_max = 40;
    frame_left = 0;
    wait_frames(2);
  endtask

  // RESET IN A COMMIT TO A HIGH SET
  // The commit may or may not reach the set when its transfer ends with ERROR, and takes place when it ends
  // with OKAY. No other set moves, and the reset clears the staged words.
  task automatic reset_in_commit();
    int cycles;
    int errors_seen;
    bus_result_t result;
    valid_percent = 90;
    errors_seen = 0;
    /* verilator unroll_disable */
    for (int round = 0; round < 6; round++) begin
      int high;
      int lane;
      logic [255:0] old_contents;
      logic [255:0] new_contents;
      logic [255:0] seen;
      high = MAP_SETS - 1 - (round % 2) * (MAP_SETS / 4);
      lane = round % 4;
      old_contents = random_map();
      new_contents = random_map();
      commit_set(lane, high, old_contents);
      /* verilator unroll_disable */
      for (int word = 0; word < 7; word++) begin
        write_word(map_address(lane, high, word), new_contents[32 * word +: 32]);
      end
      fork
        assert_dsp_reset_after(round + round / 2, 0.37 * (round % 3), 0.0);
      join_none
      bus_transfer(1'b1, map_address(lane, high, 7), 3'd2, new_contents[255:224], result);
      if (result.aborted) begin
        fail("commit in flight at the dsp reset did not end");
      end
      errors_seen += result.error;
      wait (dsp_rst_n === 1'b0);
      /* verilator unroll_disable */
      repeat (4) @(posedge hclk);
      @(posedge hclk);
      #0.2;
      dsp_rst_n = 1'b1;
      fork
        data_restart();
      join_none
      wait_dsp_ready(100, cycles);
      read_set(lane, high, seen);
      if (!result.error && seen !== new_contents) begin
        fail($sformatf("commit to set %0d of lane %0d acknowledged before the dsp reset is not in the set", high, lane));
      end
      if (seen !== new_contents && seen !== old_contents) begin
        fail($sformatf("set %0d of lane %0d committed across the dsp reset is neither the old nor the new one: %h", high, lane, seen));
      end
      lanes[lane].store[high] = seen;
      wait (drive_zero == 0);
      /* verilator unroll_disable */
      for (int step = 1; step < 4; step++) begin
        int other;
        other = (high + step * MAP_SETS / 4) % MAP_SETS;
        check_set_ends(lane, other, $sformatf("set %0d of lane %0d after a reset in a commit to set %0d", other, lane, high));
      end
      check_read(lane_register(lane, REG_MAP_NEXT), 32'h0, '1, "MAP_NEXT after the dsp reset");
      check_read(lane_register(lane, REG_MAP_ACTIVE), 32'h100, '1, "MAP_ACTIVE after the dsp reset");

      // Word 7 alone now commits zeros in words 0 to 6
      if (round == 0) begin
        write_word(map_address(lane, high - 1, 7), $urandom);
        check_set(lane, high - 1, "set committed by word 7 alone after the dsp reset");
      end
      wait_frames(1);
    end
    note($sformatf("%0d of 6 commits in flight at the dsp reset ended with ERROR", errors_seen));
  endtask

  // CAPTURE ENTRY FIELDS
  // Lanes at sets with the top bit, one bit alone and all bits set, and one on the default map
  task automatic capture_fields();
    longint unsigned start;
    bit found;
    logic [31:0] status;
    logic [31:0] data;
    int stops [$];
    swap_lanes(4'b0001, MAP_SETS - 1);
    swap_lanes(4'b0010, MAP_SETS / 2);
    swap_lanes(4'b1000, MAP_SETS / 4);
    wait_frames(2);
    write_word(ADDR_CAL_HOLD, 32'h7);
    dpd_phy_pkg::samples_enabled = 0;
    configure_calibration(15, 24, 1);
    write_word(ADDR_CAL_CTRL, CTRL_START);
    poll(ADDR_CAL_STATUS, 32'h1, 32'h0, 3000, "one-window run ends", status);
    window_start(start, found);
    if (found) begin
      capture_window_flags(start);
      /* verilator unroll_disable */
      for (int lane = 0; lane < 4; lane++) begin
        check_capture(start, 0, 0, lane);
        check_capture(start, 0, 255, lane);
      end
    end
    write_word(ADDR_CAL_HOLD, 32'h7);

    // With more than 64 sets, window numbers 14, 17 and 18 set every bit of the field and clear it again.
    // The stimulus rests meanwhile, and the stops lie too far apart for count_through to turn samples on.
    stops = (MAP_SETS > 64) ? '{15, 18} : '{3, 6};
    long_run_setup(stops[1] + 1);
    count_through(stops, "window numbers");
    if (failures > 0) begin
      return;
    end
    release_halves(2'(1 << (windows_counted % 2)));
    count_windows(stops[1] + 1);
    check_ended("window numbers");
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] wanted;
      logic [31:0] mask;
      read_word(capture_address(lane, 255, 3), data);
      wanted = '0;
      mask = '0;
      wanted[CAPTURE_DEFAULT_BIT - 96] = lanes[lane].default_active;
      mask[CAPTURE_DEFAULT_BIT - 96] = 1'b1;
      if (!lanes[lane].default_active) begin
        wanted[CAPTURE_SET_LOW - 96 +: SET_BITS] = SET_BITS'(lanes[lane].active_set);
        mask[CAPTURE_SET_LOW - 96 +: SET_BITS] = '1;
      end
      if ((data & mask) !== wanted) begin
        fail($sformatf("capture word 3 of lane %0d is %h, expected %h under mask %h", lane, data, wanted, mask));
      end
    end
    dpd_phy_pkg::samples_enabled = 1;
    drive_zero = 0;
  endtask

  task automatic test_map_sets();
    valid_percent = 95;
    frame_min = 12;
    frame_max = 40;
    write_number_sets();
    map_region_errors();
    swap_read_whole(MAP_SETS - 1);
    swap_lanes(4'hF, MAP_SETS / 2 - 1);
    swap_lanes(4'b0101, MAP_SETS / 4);
    swap_lanes(4'b1010, 3 * MAP_SETS / 4 - 1);
    swap_read_whole(0);
    swap_read_whole(MAP_SETS / 4 - 1);
    every_delay();
    sweep_next_across_swap(MAP_SETS / 4 - 1, MAP_SETS - 1);
    reset_in_commit();
    capture_fields();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("NOTE run %s", test_name);
    reset_all();
    check_reset_values();
    case (test_name)
      "workload": test_workload();
      "swap": test_swap();
      "delays": test_delays();
      "calibration": test_calibration();
      "conflicts": test_conflicts();
      "saturation": test_saturation();
      "ahb_errors": test_ahb_errors();
      "dsp_reset": test_dsp_reset();
      "dsp_pulse": test_dsp_pulse();
      "hclk_reset": test_hclk_reset();
      "capture_invalid": test_capture_invalid();
      "map_sets": test_map_sets();
      "window_limit": test_window_limit();
      "window_wrap": test_window_wrap();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    dsp_edges(16);
    note($sformatf("%0d words checked at the PHY, %0d differed", checked_words, mismatched_words));
    if (checked_words < 500) begin
      fail($sformatf("only %0d words were checked at the PHY", checked_words));
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
