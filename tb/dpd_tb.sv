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
  logic [15:0] haddr;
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

  dpd_top dut (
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
    haddr = 16'($urandom);
    hsize = 3'd2;
  endtask

  task automatic bus_address(bit write, logic [15:0] address, logic [2:0] size);
    // A master held in reset starts nothing, and the caller sees the transfer aborted
    if (!hresetn) begin
      bus_idle();
      return;
    end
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
  logic [15:0] bus_request_address;
  logic [2:0] bus_request_size;
  logic [31:0] bus_request_data;
  bit bus_request_aligned;
  bus_result_t bus_reply;
  bus_result_t bus_reply_second;

  initial begin
    bus_request = 0;
  end

  // One transfer; with aligned set the caller stands just after a rising edge
  task automatic bus_transfer(input bit write, input logic [15:0] address, input logic [2:0] size,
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
  task automatic bus_write_read(input logic [15:0] address, input logic [31:0] wdata,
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

  task automatic serve_single(input bit write, input logic [15:0] address, input logic [2:0] size,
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

  task automatic serve_pair(input logic [15:0] address, input logic [31:0] wdata,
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
  bit first_error_cycle;
  bit idle_accepted;
  int since_slave_reset;
  int resets_seen;

  initial begin
    first_error_cycle = 0;
    idle_accepted = 0;
    since_slave_reset = 0;
    resets_seen = 0;
  end

  always @(negedge hclk) begin
    bit ready_now;
    bit response_now;
    ready_now = hreadyout;
    response_now = hresp;
    if (!hresetn || slave_resets != resets_seen) begin
      since_slave_reset = 0;
      resets_seen = slave_resets;
    end else if (since_slave_reset < 8) begin
      since_slave_reset++;
    end
    if (since_slave_reset >= 4) begin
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

  task automatic serve_read(input logic [15:0] address, output logic [31:0] data, input logic [2:0] size);
    bus_result_t result;
    bus_transfer(1'b0, address, size, '0, result);
    expect_result(result, 1'b0, $sformatf("read %h size %0d", address, size));
    data = result.data;
  endtask

  task automatic serve_check(input logic [15:0] address, input logic [31:0] wanted, input logic [31:0] mask, input string what);
    logic [31:0] data;
    serve_read(address, data, 3'd2);
    if ((data & mask) !== (wanted & mask)) begin
      fail($sformatf("%s: read %h = %h, expected %h under mask %h", what, address, data, wanted, mask));
    end
  endtask

  // Model side of a write that the design took
  function automatic void model_write(logic [15:0] address, logic [31:0] data);
    decode_t place;
    place = decode(address);
    case (place.region)
      REGION_GLOBAL: begin
        if (place.index < 8) begin
          shadow_global[place.index] = data;
        end
      end
      REGION_LANE: begin
        case (place.index)
          REG_SEG_DELAY: lanes[place.lane].seg_delay = data[15:0] & 16'h7777;
          REG_MAP_NEXT: lanes[place.lane].arm(int'(data[5:0]));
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
  function automatic bit needs_frame_gap(logic [15:0] address);
    decode_t place;
    place = decode(address);
    return place.region == REGION_LANE && (place.index == REG_SEG_DELAY || place.index == REG_MAP_NEXT);
  endfunction

  task automatic serve_write(input logic [15:0] address, input logic [31:0] data);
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
  logic [15:0] operation_address;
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

  task automatic read_word(input logic [15:0] address, output logic [31:0] data, input logic [2:0] size = 3'd2);
    operation_kind = OPERATION_READ;
    operation_address = address;
    operation_size = size;
    operation_request = 1;
    wait (operation_request == 0);
    data = operation_data;
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] wanted, input logic [31:0] mask, input string what);
    operation_kind = OPERATION_CHECK;
    operation_address = address;
    operation_data = wanted;
    operation_mask = mask;
    operation_what = what;
    operation_request = 1;
    wait (operation_request == 0);
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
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
          check_read(lane_register(lane, REG_MAP_NEXT), 32'(swap_first_set), 32'h3F, "MAP_NEXT read-back");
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
                   lanes[lane].default_active ? 32'h300 : 32'h33F, $sformatf("MAP_ACTIVE lane %0d with a swap armed", lane));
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
        check_read(lane_register(lane, REG_MAP_ACTIVE), 32'(set), 32'h33F, $sformatf("MAP_ACTIVE lane %0d after the swap", lane));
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

  task automatic poll(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] wanted,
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
    wanted[119:114] = 6'(history_set[slot][lane]);
    wanted[120] = history_default[slot][lane];
    wanted[127:121] = 7'(window);
    mask = '1;
    if (history_default[slot][lane]) begin
      mask[119:114] = '0;
    end
    // The set recorded in the cycles around a swap may be either one
    if (tag >= swap_tag[lane] && tag < swap_tag[lane] + 4) begin
      mask[120:114] = '0;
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
        7: swap_lanes(4'(1 << lane), sets[$urandom_range(1)]);
        8: check_set(lane, sets[$urandom_range(1)], "map set read-back");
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

  // CALIBRATION AGAINST THE MODEL
  task automatic test_calibration();
    int counts [4];
    int markers [4];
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
    check_read(ADDR_CAL_SAT, 32'h0, 32'hF, "CAL_SAT without saturation");
  endtask

  // SATURATION
  task automatic test_saturation();
    int counts [4];
    logic [11:0] level [4];
    int entry [4];
    longint unsigned start;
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
    check_read(ADDR_CAL_SAT, 32'h0, 32'hF, "CAL_SAT before the run");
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
    check_read(ADDR_CAL_SAT, 32'h3, 32'hF, "CAL_SAT sticky flags");

    // Flags clear one by one
    write_word(ADDR_CAL_SAT, 32'h1);
    check_read(ADDR_CAL_SAT, 32'h2, 32'hF, "CAL_SAT after clearing lane 0");
    write_word(ADDR_CAL_SAT, 32'h2);
    check_read(ADDR_CAL_SAT, 32'h0, 32'hF, "CAL_SAT after clearing lane 1");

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
    check_read(ADDR_CAL_SAT, 32'h0, 32'hF, "CAL_SAT after a window without samples");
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
    logic [15:0] addresses [$];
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
      logic [15:0] address;
      decode_t place;
      address = addresses[index];
      place = decode(address);
      /* verilator unroll_disable */
      for (int size = 0; size < 8; size++) begin
        /* verilator unroll_disable */
        for (int write = 0; write < 2; write++) begin
          bit wanted_error;
          logic [31:0] data;
          logic [15:0] byte_address;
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
    write_word(ADDR_CAL_SAT, 32'hF);
    check_read(ADDR_CAL_SAT, 32'h0, 32'hF, "CAL_SAT");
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
      if (data[31:25] !== 7'(last)) begin
        fail($sformatf("%s: capture of lane %0d holds window number %0d, expected %0d (window %0d)",
                       what, lane, data[31:25], last % 128, last));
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
