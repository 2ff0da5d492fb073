// Directed lane testbench for map swaps, segment delays and reset around frame boundaries.
module lane_swap_tb;

  // SIZES
  localparam int SYMBOLS = 48;
  localparam int SEGMENTS = 4;
  localparam int ENTRIES = 16;
  localparam int SETS = 64;
  localparam int LATENCY = 4;                 // edges from the lane input register to phy_drv
  localparam int POOL = 16;                   // map sets written at the start
  localparam int EDGES = 8192;                // bench records, indexed by edge
  localparam int ACK_LIMIT = 16;              // edges a request may wait for cfg_ack
  localparam int DETAIL_LIMIT = 3;            // detailed FAIL lines per tag
  localparam realtime PERIOD = 0.8533ns;

  // LANE REGISTER BUS
  localparam logic [11:0] ADDRESS_SEG_DELAY = 12'h000;
  localparam logic [11:0] ADDRESS_MAP_NEXT = 12'h001;
  localparam logic [11:0] ADDRESS_MAP_ACTIVE = 12'h002;
  localparam logic [11:0] ADDRESS_MAP_SETS = 12'h400;    // + set x 8 + word

  typedef logic [ENTRIES-1:0][3:0] segment_map_t;
  typedef segment_map_t [SEGMENTS-1:0] map_t;
  typedef logic [SYMBOLS-1:0][1:0] symbols_t;
  typedef logic [SEGMENTS-1:0][SYMBOLS-1:0][3:0] codes_t;
  typedef logic [SEGMENTS-1:0][2:0] delays_t;

  typedef enum {WRITE_DELAY, WRITE_NEXT, WRITE_WORD, READ_ACTIVE, READ_DELAY} request_kind_t;

  typedef struct {
    map_t active_map;
    int active_set;
    bit default_active;
    bit armed;
    map_t shadow_map;
    int shadow_set;
    bit fetched;                              // the MAP_NEXT in flight has reached the shadow
  } map_state_t;

  typedef struct {
    bit open;
    request_kind_t kind;
    logic [11:0] address;
    logic [31:0] data;
    int issued;                               // edge at which the lane takes cfg_req
    int acknowledged;                         // edge after which cfg_ack is 1, -1 if never
    string tag;
  } request_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [95:0] sym_data = '0;
  logic sym_valid = 1'b0;
  logic sym_sof = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic ctx_valid;
  logic [7:0] ctx_data;
  logic [11:0] cal_sample;
  logic cal_valid;
  logic [767:0] phy_drv;
  logic [23:0] phy_trim;
  logic [3:0] scan_out;

  dpd_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .sym_data     (sym_data),
    .sym_valid    (sym_valid),
    .sym_sof      (sym_sof),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .cap_start    (1'b0),
    .cap_window   (8'd0),
    .ctx_req      (1'b0),
    .ctx_addr     (8'd0),
    .ctx_pos      (6'd0),
    .ctx_valid    (ctx_valid),
    .ctx_data     (ctx_data),
    .cal_sample   (cal_sample),
    .cal_valid    (cal_valid),
    .phy_drv      (phy_drv),
    .phy_trim     (phy_trim),
    .phy_pd       (12'd0),
    .phy_pd_valid (1'b0),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

  // CLOCK AND EDGE COUNT
  always #(PERIOD / 2.0) clk = ~clk;

  int edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // RECORDS BY EDGE
  // Word k is the one that the lane input register takes at edge k.
  bit reset_taken [EDGES];
  symbols_t word_symbols [EDGES];
  bit word_sof [EDGES];
  string word_tag [EDGES];
  codes_t word_codes [EDGES];
  codes_t word_expected [EDGES];
  bit word_known [EDGES];
  int word_set [EDGES];                       // -1 for the default map
  delays_t word_delays [EDGES];
  bit sof_plan [EDGES];
  bit invalid_plan [EDGES];

  // MODEL STATE
  map_t sets [SETS];
  bit set_written [SETS];
  logic [31:0] staging [7];
  map_state_t state;
  map_state_t other;                          // the second outcome while a frame's set is open
  bit forked = 1'b0;
  int fork_word;
  codes_t other_codes [EDGES];
  codes_t other_expected [EDGES];
  int other_set [EDGES];
  delays_t delay_register;
  delays_t frame_delays;
  int fetch_edge = -1;
  int fetch_issued;
  int fetch_set;
  int state_edge = 0;                         // last edge at which MAP_ACTIVE changed
  int read_guard_edge = -1;

  // RESULTS BY TAG
  string tags [$];
  int tag_words [string];
  int tag_reads [string];
  int tag_resets [string];
  int tag_trouble [string];
  int tag_details [string];
  string tag_note [string];
  string tag_open [string];
  int failures = 0;

  string tag = "setup";
  bit frame_tags = 1'b0;
  int frame_number = 0;
  string section = "setup";
  bit hold_reset = 1'b1;
  bit issue_pending = 1'b0;
  request_t issue_next;
  request_t request;

  // SPECIFICATION FUNCTIONS
  function automatic map_t linear_map();
    map_t map;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        map[segment][entry] = 4'((entry / 4) * 5);
      end
    end
    return map;
  endfunction

  // Entry e of segment s is bits 64 s + 4 e to 64 s + 4 e + 3 of the set
  function automatic map_t map_of_bits(logic [255:0] bits);
    map_t map;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        map[segment][entry] = bits[64 * segment + 4 * entry +: 4];
      end
    end
    return map;
  endfunction

  function automatic logic [255:0] bits_of_map(map_t map);
    logic [255:0] bits;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        bits[64 * segment + 4 * entry +: 4] = map[segment][entry];
      end
    end
    return bits;
  endfunction

  function automatic delays_t delays_of(int d0, int d1, int d2, int d3);
    delays_t delays;
    delays[0] = 3'(d0);
    delays[1] = 3'(d1);
    delays[2] = 3'(d2);
    delays[3] = 3'(d3);
    return delays;
  endfunction

  function automatic delays_t delays_of_word(logic [31:0] word);
    delays_t delays;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      delays[segment] = word[4 * segment +: 3];
    end
    return delays;
  endfunction

  function automatic logic [31:0] word_of_delays(delays_t delays);
    logic [31:0] word = '0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      word[4 * segment +: 3] = delays[segment];
    end
    return word;
  endfunction

  function automatic string delay_text(delays_t delays);
    return $sformatf("%0d %0d %0d %0d", delays[0], delays[1], delays[2], delays[3]);
  endfunction

  function automatic string set_text(int set);
    return set < 0 ? "default" : $sformatf("%0d", set);
  endfunction

  // RESULTS
  function automatic void open_tag(string name);
    if (!tag_trouble.exists(name)) begin
      tags.push_back(name);
      tag_words[name] = 0;
      tag_reads[name] = 0;
      tag_resets[name] = 0;
      tag_trouble[name] = 0;
      tag_details[name] = 0;
      tag_note[name] = "";
      tag_open[name] = "";
    end
  endfunction

  function automatic void fail(string name, string message);
    open_tag(name);
    tag_trouble[name]++;
    if (tag_details[name] < DETAIL_LIMIT) begin
      $display("FAIL %s: %s", name, message);
      tag_details[name]++;
    end
  endfunction

  // MODEL
  function automatic void reset_model();
    state.active_map = linear_map();
    state.active_set = 0;
    state.default_active = 1'b1;
    state.armed = 1'b0;
    state.fetched = 1'b0;
    forked = 1'b0;
    delay_register = '0;
    frame_delays = '0;
    fetch_edge = -1;
    for (int word = 0; word < 7; word++) begin
      staging[word] = '0;
    end
  endfunction

  function automatic logic [31:0] map_active_word(map_state_t map_state);
    return {22'd0, map_state.armed, map_state.default_active, 2'b00, 6'(map_state.active_set)};
  endfunction

  function automatic void mark_state(int edge_number);
    if (read_guard_edge == edge_number) begin
      $fatal(1, "bench: a MAP_ACTIVE read is answered at edge %0d, where the model changes", edge_number);
    end
    state_edge = edge_number;
  endfunction

  // The answer of a request, at the edge after which cfg_ack is 1
  function automatic void take_answer(int edge_number);
    logic [31:0] expected;
    request.open = 1'b0;
    request.acknowledged = edge_number;
    case (request.kind)
      WRITE_DELAY: delay_register = delays_of_word(request.data);
      WRITE_NEXT: begin
        fetch_edge = edge_number;
        fetch_issued = request.issued;
        fetch_set = int'(request.data[5:0]);
      end
      WRITE_WORD: begin
        if (request.address[2:0] == 3'd7) begin
          sets[request.address[8:3]] = map_of_bits({request.data, staging[6], staging[5], staging[4], staging[3],
                                                    staging[2], staging[1], staging[0]});
          set_written[request.address[8:3]] = 1'b1;
        end else begin
          staging[request.address[2:0]] = request.data;
        end
      end
      READ_ACTIVE: begin
        if (forked) begin
          $fatal(1, "bench: MAP_ACTIVE read answered at edge %0d while a frame's set is open", edge_number);
        end
        if (state_edge >= request.issued) begin
          $fatal(1, "bench: MAP_ACTIVE read taken at edge %0d after a change at edge %0d", request.issued,
                 state_edge);
        end
        read_guard_edge = edge_number;
        expected = map_active_word(state);
        tag_reads[request.tag]++;
        if (cfg_rdata !== expected) begin
          fail(request.tag, $sformatf("MAP_ACTIVE read taken at edge %0d returned 0x%0h, expected 0x%0h",
                                      request.issued, cfg_rdata, expected));
        end
      end
      READ_DELAY: begin
        expected = word_of_delays(delay_register);
        tag_reads[request.tag]++;
        if (cfg_rdata !== expected) begin
          fail(request.tag, $sformatf("SEG_DELAY read taken at edge %0d returned 0x%0h, expected 0x%0h",
                                      request.issued, cfg_rdata, expected));
        end
      end
    endcase
  endfunction

  // Word w enters the index stage at edge w + 1. A swap takes the shadow as it stood before that edge, and a
  // MAP_NEXT acknowledged at the same edge arms its set after the swap.
  function automatic void map_edge(inout map_state_t map_state, input int w, input int edge_number);
    if (word_sof[w] && map_state.armed) begin
      map_state.active_map = map_state.shadow_map;
      map_state.active_set = map_state.shadow_set;
      map_state.default_active = 1'b0;
      map_state.armed = 1'b0;
    end
    if (fetch_edge == edge_number) begin
      if (!map_state.fetched) begin
        map_state.shadow_map = sets[fetch_set];
        map_state.shadow_set = fetch_set;
        map_state.armed = 1'b1;
      end
      map_state.fetched = 1'b0;
    end
  endfunction

  function automatic void code_with(input map_state_t map_state, input int w, input codes_t previous,
                                    output codes_t codes, output codes_t expected);
    int prior;
    int delay;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      for (int position = 0; position < SYMBOLS; position++) begin
        prior = position == 0 ? int'(word_symbols[w - 1][SYMBOLS - 1]) : int'(word_symbols[w][position - 1]);
        codes[segment][position] = map_state.active_map[segment][4 * int'(word_symbols[w][position]) + prior];
      end
    end
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      delay = int'(frame_delays[segment]);
      for (int position = 0; position < SYMBOLS; position++) begin
        expected[segment][position] = position >= delay ? codes[segment][position - delay]
                                                        : previous[segment][SYMBOLS + position - delay];
      end
    end
  endfunction

  // The shadow takes a MAP_NEXT set at an edge after the one at which the lane takes the request, and at the
  // latest at the edge at which it raises cfg_ack. A frame whose swap edge falls after the first and not
  // after the second may take the set or not, so the model follows both outcomes until the frame's first
  // word reaches phy_drv, and then keeps the one that the lane took.
  //
  // The delays of a frame are those of SEG_DELAY as it stands when its sof cycle enters the segment-delay
  // stage (edge w + 2), so every write acknowledged by edge w + 1 is in force. A write that the lane took at
  // or before the sof edge and has not answered by then would leave the frame's delays open.
  function automatic void code_word(int w, int edge_number);
    map_state_t before_edge;
    bit next_open;
    before_edge = state;
    next_open = word_sof[w] && ((request.open && request.kind == WRITE_NEXT && request.issued <= w - 1)
                                || (fetch_edge == edge_number && fetch_issued <= w - 1));
    if (next_open) begin
      if (forked) begin
        $fatal(1, "bench: two frames with an open set within %0d edges", LATENCY);
      end
      other = state;
      other.shadow_map = sets[request.open ? int'(request.data[5:0]) : fetch_set];
      other.shadow_set = request.open ? int'(request.data[5:0]) : fetch_set;
      other.armed = 1'b1;
      other.fetched = 1'b1;
      forked = 1'b1;
      fork_word = w;
      other_codes[w - 1] = word_codes[w - 1];
    end
    if (word_sof[w] && request.open && request.kind == WRITE_DELAY && request.issued <= w) begin
      fail(word_tag[w], $sformatf({"SEG_DELAY write taken at edge %0d is not answered by edge %0d, so the ",
                                   "delays of the frame from edge %0d are open and unchecked"}, request.issued,
                                  edge_number, w));
    end

    map_edge(state, w, edge_number);
    if (map_active_word(state) != map_active_word(before_edge)) begin
      mark_state(edge_number);
    end
    if (word_sof[w]) begin
      frame_delays = delay_register;
    end
    code_with(state, w, word_codes[w - 1], word_codes[w], word_expected[w]);
    word_known[w] = 1'b1;
    word_set[w] = state.default_active ? -1 : state.active_set;
    word_delays[w] = frame_delays;
    if (forked) begin
      map_edge(other, w, edge_number);
      code_with(other, w, other_codes[w - 1], other_codes[w], other_expected[w]);
      other_set[w] = other.default_active ? -1 : other.active_set;
    end
  endfunction

  // Code of segment s and position p in phy_drv[(48 s + p) * 4 + 3 : (48 s + p) * 4]
  function automatic bit drive_equals(codes_t expected);
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      for (int position = 0; position < SYMBOLS; position++) begin
        if (phy_drv[(48 * segment + position) * 4 +: 4] !== expected[segment][position]) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // The first word of a frame with an open set settles it
  function automatic void settle(int k, int edge_number);
    bit first_matches;
    bit second_matches;
    string first_set;
    string second_set;
    first_set = set_text(word_set[k]);
    second_set = set_text(other_set[k]);
    first_matches = drive_equals(word_expected[k]);
    second_matches = drive_equals(other_expected[k]);
    forked = 1'b0;
    open_tag(word_tag[k]);
    if (second_matches && !first_matches) begin
      state = other;
      mark_state(edge_number);
      for (int later = k; later < edge_number; later++) begin
        word_codes[later] = other_codes[later];
        word_expected[later] = other_expected[later];
        word_set[later] = other_set[later];
      end
    end
    tag_open[word_tag[k]] = {tag_open[word_tag[k]], tag_open[word_tag[k]] == "" ? "" : ", ",
                             $sformatf("the frame from edge %0d may take set %s or %s and took %s", k, first_set,
                                       second_set, first_matches ? first_set
                                                   : second_matches ? second_set : "neither")};
  endfunction

  function automatic void check_drive(int edge_number);
    int k;
    logic [3:0] drive;
    k = edge_number - LATENCY;
    if (k < 1 || !word_known[k]) begin
      return;
    end
    for (int later = k + 1; later <= edge_number; later++) begin
      if (reset_taken[later]) begin
        return;
      end
    end
    if (forked && k == fork_word) begin
      settle(k, edge_number);
    end
    open_tag(word_tag[k]);
    tag_words[word_tag[k]]++;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      for (int position = 0; position < SYMBOLS; position++) begin
        drive = phy_drv[(48 * segment + position) * 4 +: 4];
        if (drive !== word_expected[k][segment][position]) begin
          fail(word_tag[k], $sformatf({"word taken at edge %0d%s, segment %0d position %0d: drive %h, ",
                                       "expected %h (set %s, delays %s)"}, k, word_sof[k] ? " with sof" : "",
                                      segment, position, drive, word_expected[k][segment][position],
                                      set_text(word_set[k]), delay_text(word_delays[k])));
          return;
        end
      end
    end
  endfunction

  // MONITOR
  // Outputs are sampled at the falling edge, once the rising edge has settled.
  always @(negedge clk) begin
    if (edge_count >= 1) begin
      observe(edge_count);
    end
  end

  function automatic void observe(int edge_number);
    int w;
    w = edge_number - 1;
    if (reset_taken[edge_number]) begin
      reset_model();
      mark_state(edge_number);
      if (request.issued <= edge_number) begin
        request.open = 1'b0;
      end
      open_tag(word_tag[edge_number]);
      tag_resets[word_tag[edge_number]]++;
      if (cfg_ack !== 1'b0) begin
        fail(word_tag[edge_number], $sformatf("cfg_ack is %b after edge %0d in reset", cfg_ack, edge_number));
      end
      if (phy_drv !== '0) begin
        fail(word_tag[edge_number], $sformatf("phy_drv is not 0 after edge %0d in reset", edge_number));
      end
      return;
    end

    // The cycle before the first word after a reset is coded as a cycle without valid
    if (reset_taken[w]) begin
      word_symbols[w] = '0;
      word_sof[w] = 1'b0;
      word_symbols[w - 1] = '0;
      word_codes[w - 1] = '0;
    end

    if (cfg_ack === 1'b1) begin
      if (!request.open) begin
        fail(tag, $sformatf("cfg_ack after edge %0d with no request waiting", edge_number));
      end else begin
        take_answer(edge_number);
      end
    end else if (cfg_ack !== 1'b0) begin
      fail(tag, $sformatf("cfg_ack is %b after edge %0d", cfg_ack, edge_number));
    end else if (request.open && edge_number - request.issued > ACK_LIMIT) begin
      fail(request.tag, $sformatf("no cfg_ack within %0d edges of the request taken at edge %0d", ACK_LIMIT,
                                  request.issued));
      request.open = 1'b0;
      request.acknowledged = -1;
    end

    code_word(w, edge_number);
    check_drive(edge_number);
  endfunction

  // STIMULUS
  // Inputs change a quarter period after a rising edge and are taken at the next one.
  function automatic void drive_slot();
    int next;
    logic [95:0] data;
    bit valid;
    next = edge_count + 1;
    if (next >= EDGES) begin
      $fatal(1, "bench: the records hold %0d edges", EDGES);
    end
    data = {$urandom, $urandom, $urandom};
    valid = !invalid_plan[next] && $urandom_range(7) != 0;
    if (frame_tags && sof_plan[next]) begin
      tag = $sformatf("%s frame %0d", section, frame_number);
      frame_number++;
      open_tag(tag);
    end
    rst_n = !hold_reset;
    sym_data = data;
    sym_valid = valid;
    sym_sof = sof_plan[next];
    reset_taken[next] = hold_reset;
    word_symbols[next] = valid ? data : '0;
    word_sof[next] = sof_plan[next];
    word_tag[next] = tag;

    if (issue_pending) begin
      cfg_req = 1'b1;
      cfg_write = issue_next.kind inside {WRITE_DELAY, WRITE_NEXT, WRITE_WORD};
      cfg_addr = issue_next.address;
      cfg_wdata = issue_next.data;
      request = issue_next;
      request.open = 1'b1;
      request.issued = next;
      request.acknowledged = -1;
      issue_pending = 1'b0;
    end else begin
      cfg_req = 1'b0;
      cfg_write = 1'b0;
      cfg_addr = '0;
      cfg_wdata = '0;
    end
  endfunction

  task automatic step();
    @(posedge clk);
    #(PERIOD / 4.0);
    drive_slot();
  endtask

  // Steps until the inputs for edge `last` have been driven
  task automatic run_until(int last);
    while (edge_count + 1 < last) begin
      step();
    end
  endtask

  function automatic void plan_frame(int edge_number);
    if (edge_number <= edge_count + 1) begin
      $fatal(1, "bench: frame planned at edge %0d after its inputs were driven", edge_number);
    end
    sof_plan[edge_number] = 1'b1;
  endfunction

  // The request is taken by the lane at edge `at`, or as soon as possible if an earlier answer came late
  task automatic issue(request_kind_t kind, logic [11:0] address, logic [31:0] data, int at);
    if (at < edge_count + 2) begin
      fail(tag, $sformatf("request planned for edge %0d could be made only at edge %0d, after a late cfg_ack",
                          at, edge_count + 2));
      at = edge_count + 2;
    end
    run_until(at - 1);
    issue_next.kind = kind;
    issue_next.address = address;
    issue_next.data = data;
    issue_next.tag = tag;
    issue_pending = 1'b1;
    open_tag(tag);
    step();
  endtask

  task automatic access(request_kind_t kind, logic [11:0] address, logic [31:0] data, int at,
                        output request_t answered);
    issue(kind, address, data, at);
    while (request.open) begin
      step();
    end
    answered = request;
  endtask

  task automatic write_delays(delays_t delays, int at, output request_t answered);
    access(WRITE_DELAY, ADDRESS_SEG_DELAY, word_of_delays(delays), at, answered);
  endtask

  task automatic write_next(int set, int at, output request_t answered);
    access(WRITE_NEXT, ADDRESS_MAP_NEXT, 32'(set), at, answered);
  endtask

  task automatic read_active(int at);
    request_t answered;
    access(READ_ACTIVE, ADDRESS_MAP_ACTIVE, '0, at, answered);
  endtask

  task automatic read_delays(int at);
    request_t answered;
    access(READ_DELAY, ADDRESS_SEG_DELAY, '0, at, answered);
  endtask

  task automatic write_set(int set, map_t map);
    logic [255:0] bits;
    request_t answered;
    bits = bits_of_map(map);
    for (int word = 0; word < 8; word++) begin
      access(WRITE_WORD, ADDRESS_MAP_SETS + 12'(set * 8 + word), bits[32 * word +: 32], edge_count + 2, answered);
    end
  endtask

  function automatic string alignment_text(int difference, string event_name);
    if (difference == 0) begin
      return $sformatf("at %s", event_name);
    end
    return $sformatf("%0d edge%s %s %s", difference < 0 ? -difference : difference,
                     difference == 1 || difference == -1 ? "" : "s", difference < 0 ? "before" : "after", event_name);
  endfunction

  function automatic delays_t other_delays(delays_t current);
    delays_t delays;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      delays[segment] = 3'(int'(current[segment]) + 1 + $urandom_range(6));
    end
    return delays;
  endfunction

  // MAP SETS
  // Set j of the pool differs from every other pool set in every entry.
  int pool [POOL];
  map_t pool_map [POOL];

  task automatic write_pool();
    map_t base;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        base[segment][entry] = 4'($urandom);
      end
    end
    for (int j = 0; j < POOL; j++) begin
      pool[j] = (5 + 23 * j) % SETS;
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
          pool_map[j][segment][entry] = 4'(int'(base[segment][entry]) + 7 * j);
        end
      end
      write_set(pool[j], pool_map[j]);
    end
  endtask

  // MAP_NEXT ACROSS A SWAP OF AN EARLIER ARMED SET
  // Set A is armed in the frame before F. The MAP_NEXT write of B is taken at S + offset, S being the edge at
  // which the lane input register takes F's sof, so its acknowledge falls before, at and after the edge at
  // which F's swap takes place.
  int fetch_alignments [int];

  task automatic sweep_fetch();
    int length = 16;
    int base;
    int start;
    int set_a;
    int set_b;
    int swap_edge;
    request_t answered;
    request_t armed_b;
    section = "sweep_fetch";
    tag = "sweep_fetch setup";
    open_tag(tag);
    write_delays(delays_of(1, 3, 5, 7), edge_count + 2, answered);
    base = edge_count + 4;
    for (int offset = -8; offset <= 4; offset++) begin
      start = base + length;
      tag = $sformatf("sweep_fetch offset %0d", offset);
      open_tag(tag);
      plan_frame(base);
      plan_frame(start);
      plan_frame(start + length);
      set_a = pool[(offset + 8) % POOL];
      set_b = pool[(offset + 13) % POOL];
      write_next(set_a, base + 2, answered);
      write_next(set_b, start + offset, armed_b);
      read_active(start + 10);
      read_active(start + length + 10);
      run_until(start + 2 * length - 1);
      swap_edge = start + 1;
      fetch_alignments[armed_b.acknowledged - swap_edge] = 1;
      tag_note[tag] = $sformatf("MAP_NEXT %0d acknowledged %s of the frame armed with %0d (edge %0d)", set_b,
                                alignment_text(armed_b.acknowledged - swap_edge, "the swap edge"), set_a, swap_edge);
      base = start + 2 * length;
    end
  endtask

  // MAP_NEXT AROUND A FRAME START WITH NOTHING ARMED
  task automatic sweep_next();
    int length = 12;
    int base;
    int start;
    int set_b;
    int swap_edge;
    request_t answered;
    section = "sweep_next";
    base = edge_count + 4;
    for (int offset = -5; offset <= 3; offset++) begin
      start = base + length;
      tag = $sformatf("sweep_next offset %0d", offset);
      open_tag(tag);
      plan_frame(base);
      plan_frame(start);
      set_b = pool[(offset + 21) % POOL];
      write_next(set_b, start + offset, answered);
      read_active(start + 8);
      run_until(start + 2 * length - 1);
      swap_edge = start + 1;
      tag_note[tag] = $sformatf("MAP_NEXT %0d acknowledged %s (edge %0d)", set_b,
                                alignment_text(answered.acknowledged - swap_edge, "the swap edge"), swap_edge);
      base = start + 2 * length;
    end
  endtask

  // A SWAP AT EVERY FRAME BOUNDARY
  // Frames of 5 to 14 cycles with unequal delays that change once, one frame starting in a cycle without valid.
  task automatic swap_every_frame();
    int lengths [10] = '{6, 9, 5, 14, 7, 5, 10, 8, 6, 11};
    int starts [11];
    request_t answered;
    section = "swap_every_frame";
    tag = "swap_every_frame setup";
    open_tag(tag);
    write_delays(delays_of(0, 2, 4, 7), edge_count + 2, answered);
    starts[0] = edge_count + 4;
    for (int frame = 0; frame < 10; frame++) begin
      starts[frame + 1] = starts[frame] + lengths[frame];
    end
    for (int frame = 0; frame <= 10; frame++) begin
      plan_frame(starts[frame]);
    end
    invalid_plan[starts[2]] = 1'b1;
    frame_tags = 1'b1;
    frame_number = 0;
    for (int frame = 0; frame < 10; frame++) begin
      write_next(pool[(3 * frame + 1) % POOL], starts[frame] + 1, answered);
      if (lengths[frame] == 14) begin
        read_active(starts[frame] + 6);
        write_delays(delays_of(5, 3, 6, 1), starts[frame] + 10, answered);
      end
    end
    run_until(starts[10] + 8);
    frame_tags = 1'b0;
  endtask

  // SEG_DELAY WRITE AROUND A FRAME START
  // The write is taken at S + offset, S being the edge at which the lane input register takes the frame's sof,
  // and the frame's delays are taken at S + 2. Every other trial also swaps a map at the same boundary.
  int delay_alignments [int];

  task automatic sweep_delay();
    int length = 12;
    int base;
    int start;
    int take_edge;
    delays_t previous;
    delays_t next;
    request_t answered;
    section = "sweep_delay";
    base = edge_count + 4;
    for (int offset = -5; offset <= 3; offset++) begin
      start = base + length;
      tag = $sformatf("sweep_delay offset %0d", offset);
      open_tag(tag);
      plan_frame(base);
      plan_frame(start);
      plan_frame(start + length);
      if (offset % 2 == 0) begin
        write_next(pool[(offset + 40) % POOL], base + 2, answered);
      end
      previous = delay_register;
      next = other_delays(previous);
      write_delays(next, start + offset, answered);
      read_delays(start + length + 4);
      run_until(start + 2 * length - 1);
      take_edge = start + 2;
      delay_alignments[answered.acknowledged - take_edge] = 1;
      tag_note[tag] = $sformatf("SEG_DELAY %s -> %s acknowledged %s (edge %0d)%s", delay_text(previous),
                                delay_text(next), alignment_text(answered.acknowledged - take_edge,
                                                                  "the frame's delay edge"), take_edge,
                                offset % 2 == 0 ? ", with a map swap" : "");
      base = start + 2 * length;
    end
  endtask

  // RESET IN TRAFFIC
  // A set swapped in, another armed, unequal delays and a MAP_NEXT in flight when rst_n falls. A request
  // made during the reset gets no answer, and the first access comes in the first cycle after it.
  task automatic reset_in_traffic();
    int length = 12;
    int base;
    int released;
    request_t answered;
    section = "reset";
    tag = "reset before";
    open_tag(tag);
    base = edge_count + 4;
    for (int frame = 0; frame < 12; frame++) begin
      plan_frame(base + frame * length);
    end
    write_delays(delays_of(3, 6, 1, 5), base + 2, answered);
    write_next(pool[2], base + 6, answered);
    write_next(pool[9], base + 2 * length + 2, answered);
    read_active(base + 2 * length + 7);

    tag = "reset in reset";
    open_tag(tag);
    issue(WRITE_NEXT, ADDRESS_MAP_NEXT, 32'(pool[4]), base + 2 * length + 11);
    hold_reset = 1'b1;
    repeat (4) step();
    issue(WRITE_DELAY, ADDRESS_SEG_DELAY, word_of_delays(delays_of(7, 7, 7, 7)), edge_count + 2);
    repeat (6) step();
    if (request.open) begin
      $fatal(1, "bench: the request made in reset is still waiting");
    end

    tag = "reset after";
    open_tag(tag);
    hold_reset = 1'b0;
    released = edge_count + 2;
    issue(READ_ACTIVE, ADDRESS_MAP_ACTIVE, '0, released);
    while (request.open) begin
      step();
    end
    read_delays(edge_count + 2);
    tag_note[tag] = $sformatf("rst_n low from edge %0d to %0d, MAP_ACTIVE read at edge %0d", base + 2 * length + 12,
                              released - 1, released);
    run_until(base + 7 * length - 1);

    tag = "reset sets kept";
    open_tag(tag);
    write_delays(delays_of(2, 7, 0, 4), base + 7 * length + 2, answered);
    write_next(pool[9], base + 7 * length + 6, answered);
    run_until(base + 9 * length - 1);

    tag = "reset staging";
    open_tag(tag);
    access(WRITE_WORD, ADDRESS_MAP_SETS + 12'(63 * 8 + 7), $urandom, base + 9 * length + 2, answered);
    write_next(63, base + 9 * length + 6, answered);
    read_active(base + 10 * length + 4);
    run_until(base + 12 * length);
  endtask

  // REPORT
  function automatic string frame_sets(int first, int last);
    string text = "";
    for (int k = first; k <= last; k++) begin
      if (word_sof[k] && word_known[k]) begin
        text = {text, text == "" ? "" : ", ", set_text(word_set[k])};
      end
    end
    return text;
  endfunction

  function automatic void report();
    int first [string];
    int last [string];
    int passed = 0;

    // First and last word of each tag
    for (int k = 1; k < EDGES; k++) begin
      if (word_tag[k] != "" && word_known[k]) begin
        if (!first.exists(word_tag[k])) begin
          first[word_tag[k]] = k;
        end
        last[word_tag[k]] = k;
      end
    end
    foreach (tags[index]) begin
      string name = tags[index];
      string sets_used = first.exists(name) ? frame_sets(first[name], last[name]) : "";
      string summary = $sformatf("%0d words, %0d reads, %0d reset edges%s%s%s%s", tag_words[name], tag_reads[name],
                                 tag_resets[name], tag_note[name] == "" ? "" : ", ", tag_note[name],
                                 sets_used == "" ? "" : {", frames coded with sets ", sets_used},
                                 tag_open[name] == "" ? "" : {", ", tag_open[name]});
      if (tag_trouble[name] > 0) begin
        $display("FAIL %s: %0d faults; %s", name, tag_trouble[name], summary);
        failures++;
      end else if (tag_words[name] + tag_reads[name] + tag_resets[name] == 0) begin
        $display("FAIL %s: nothing was compared", name);
        failures++;
      end else begin
        $display("PASS %s: %s", name, summary);
        passed++;
      end
    end

    // Alignments that the sweeps must reach, whatever the answer latency
    for (int difference = -1; difference <= 1; difference++) begin
      if (!fetch_alignments.exists(difference)) begin
        $display("FAIL sweep_fetch alignment: no MAP_NEXT acknowledged %s", alignment_text(difference, "the swap edge"));
        failures++;
      end
    end
    for (int difference = -1; difference <= 0; difference++) begin
      if (!delay_alignments.exists(difference)) begin
        $display("FAIL sweep_delay alignment: no SEG_DELAY acknowledged %s",
                 alignment_text(difference, "the frame's delay edge"));
        failures++;
      end
    end
    $display("NOTE %0d tags passed, latency %0d edges from the lane input register to phy_drv", passed, LATENCY);
  endfunction

  // SEQUENCE
  initial begin
    reset_model();
    for (int set = 0; set < SETS; set++) begin
      set_written[set] = 1'b0;
    end
    open_tag(tag);
    drive_slot();
    repeat (6) step();
    hold_reset = 1'b0;
    step();

    write_pool();
    sweep_fetch();
    sweep_next();
    swap_every_frame();
    sweep_delay();
    reset_in_traffic();
    repeat (LATENCY + 2) step();

    report();
    if (failures == 0) begin
      $display("LANE SWAP PASS");
    end else begin
      $error("LANE SWAP FAIL: %0d checks", failures);
    end
    $finish;
  end

endmodule
