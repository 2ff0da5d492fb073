package dpd_ref_pkg;

  // SIZES
  localparam int LANE_COUNT = 4;
  localparam int SYMBOL_COUNT = 48;
  localparam int SEGMENT_COUNT = 4;
  localparam int ENTRIES = dpd_pkg::MAP_ENTRIES;
  localparam int CLASSES = ENTRIES / 4;

  // MAP SETS OF THE DESIGN
  // The derivative is built with DPD_M256, which also gives it its own top, dpd_top_m256.
`ifdef DPD_M256
  localparam int MAP_SETS = 256;
`else
  localparam int MAP_SETS = 64;
`endif
  localparam int SET_BITS = $clog2(MAP_SETS);
  localparam logic [31:0] SET_MASK = 32'(MAP_SETS - 1);
  localparam logic [31:0] ID_VALUE = (MAP_SETS > 64) ? 32'h4450_0102 : 32'h4450_0002;

  // Capture entry: the set, then the default-map flag, then the low bits of the window number
  localparam int CAPTURE_SET_LOW = 114;
  localparam int CAPTURE_DEFAULT_BIT = CAPTURE_SET_LOW + SET_BITS;
  localparam int CAPTURE_WINDOW_LOW = CAPTURE_DEFAULT_BIT + 1;
  localparam int CAPTURE_WINDOW_BITS = 128 - CAPTURE_WINDOW_LOW;

  // ADDRESS MAP
  localparam int ADDRESS_BITS = (MAP_SETS > 64) ? 17 : 16;
  typedef logic [ADDRESS_BITS-1:0] address_t;

  localparam address_t ADDR_ID = 'h0000;
  localparam address_t ADDR_CAL_CTRL = 'h0004;
  localparam address_t ADDR_CAL_WINDOWS = 'h0008;
  localparam address_t ADDR_CAL_DELAY = 'h000C;
  localparam address_t ADDR_CAL_POS = 'h0010;
  localparam address_t ADDR_CAL_STATUS = 'h0014;
  localparam address_t ADDR_CAL_HOLD = 'h0018;
  localparam address_t ADDR_CAL_SAT = 'h001C;
  localparam address_t ADDR_SLAVE_STATUS = 'h00FC;
  localparam address_t MAP_BASE = (MAP_SETS > 64) ? 'h10000 : 'h1000;
  localparam int MAP_LANE_BYTES = 32 * MAP_SETS;
  localparam address_t MAP_END = address_t'(MAP_BASE + 4 * MAP_LANE_BYTES);   // first address above the map sets

  localparam int REG_SEG_DELAY = 0;
  localparam int REG_MAP_NEXT = 1;
  localparam int REG_MAP_ACTIVE = 2;
  localparam int REG_PHY_TRIM = 3;
  localparam int REG_LANE_STATUS = 4;

  function automatic address_t lane_register(int lane, int index);
    return address_t'(16'h0100 + 16'h40 * lane + 4 * index);
  endfunction

  function automatic address_t map_address(int lane, int set, int word);
    return address_t'(MAP_BASE + MAP_LANE_BYTES * lane + 32 * set + 4 * word);
  endfunction

  function automatic address_t capture_address(int lane, int entry, int word);
    return address_t'(16'h4000 + 16'h1000 * lane + 16 * entry + 4 * word);
  endfunction

  function automatic address_t accumulator_address(int lane, int entry, bit high);
    return address_t'(16'h8000 + 16'h800 * lane + 8 * entry + (high ? 4 : 0));
  endfunction

  function automatic address_t sample_address(int word);
    return address_t'(16'hA000 + 4 * word);
  endfunction

  typedef enum int {
    REGION_GLOBAL,
    REGION_SLAVE_STATUS,
    REGION_LANE,
    REGION_MAP,
    REGION_CAPTURE,
    REGION_ACCUMULATOR,
    REGION_SAMPLE,
    REGION_UNMAPPED
  } region_t;

  typedef struct {
    region_t region;
    int lane;
    int index;       // register index, set*8+word, entry*4+word, entry*2+high or buffer word
    bit writable;
  } decode_t;

  function automatic decode_t decode(address_t address);
    decode_t result;
    address_t word;
    word = {address[ADDRESS_BITS-1:2], 2'b00};
    result.region = REGION_UNMAPPED;
    result.lane = 0;
    result.index = 0;
    result.writable = 0;
    if (word == ADDR_SLAVE_STATUS) begin
      result.region = REGION_SLAVE_STATUS;
    end else if (word < 16'h0020) begin
      result.region = REGION_GLOBAL;
      result.index = word / 4;
      result.writable = !(word inside {ADDR_ID, ADDR_CAL_STATUS});
    end else if (word >= 16'h0100 && word < 16'h0200) begin
      result.lane = (word - 16'h0100) / 16'h40;
      result.index = (word % 16'h40) / 4;
      if (result.index <= REG_LANE_STATUS) begin
        result.region = REGION_LANE;
        result.writable = !(result.index inside {REG_MAP_ACTIVE, REG_LANE_STATUS});
      end
    end else if (word >= MAP_BASE && word < MAP_END) begin
      result.region = REGION_MAP;
      result.lane = int'((word - MAP_BASE) / MAP_LANE_BYTES);
      result.index = int'(((word - MAP_BASE) % MAP_LANE_BYTES) / 4);
      result.writable = 1;
    end else if (word >= 16'h4000 && word < 16'h8000) begin
      result.region = REGION_CAPTURE;
      result.lane = (word - 16'h4000) / 16'h1000;
      result.index = (word % 16'h1000) / 4;
    end else if (word >= 16'h8000 && word < 16'hA000) begin
      result.region = REGION_ACCUMULATOR;
      result.lane = (word - 16'h8000) / 16'h800;
      result.index = (word % 16'h800) / 4;
      result.writable = 1;
    end else if (word >= 16'hA000 && word < 16'hA400) begin
      result.region = REGION_SAMPLE;
      result.index = (word - 16'hA000) / 4;
    end
    return result;
  endfunction

  // Response decided without the register's contents: 1 for ERROR
  function automatic bit expect_error(bit write, logic [2:0] size, address_t address, logic [31:0] wdata,
                                      bit dsp_ready, bit capture_active);
    decode_t place;
    place = decode(address);
    if (size > 3'd2) return 1;
    if (write && size != 3'd2) return 1;
    if (place.region == REGION_UNMAPPED) return 1;
    if (place.region == REGION_SLAVE_STATUS) return write;
    if (!dsp_ready) return 1;
    if (write && !place.writable) return 1;
    if (write && {address[ADDRESS_BITS-1:2], 2'b00} == ADDR_CAL_POS && wdata[5:0] > 6'd47) return 1;
    if (!write && place.region == REGION_CAPTURE && capture_active) return 1;
    return 0;
  endfunction

  // LANE DATAPATH

  function automatic int map_index(int symbol, int previous);
    if (ENTRIES == 8) begin
      return symbol * 2 + ((symbol > previous) ? 1 : 0);
    end else if (ENTRIES == 16) begin
      return symbol * 4 + previous;
    end
    return symbol * 3 + ((symbol < previous) ? 0 : (symbol == previous) ? 1 : 2);
  endfunction

  function automatic logic [255:0] default_map();
    logic [255:0] map;
    map = '0;
    for (int segment = 0; segment < SEGMENT_COUNT; segment++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        map[segment * 64 + entry * 4 +: 4] = 4'((entry / CLASSES) * 5);
      end
    end
    return map;
  endfunction

  function automatic logic [3:0] code_of(logic [767:0] drive, int segment, int position);
    return drive[(segment * SYMBOL_COUNT + position) * 4 +: 4];
  endfunction

  // Codes that differ between two drive words, and the first of them
  class drive_compare;
    static function int differences(logic [767:0] seen, logic [767:0] wanted, output int first_segment, output int first_position);
      int count;
      count = 0;
      first_segment = -1;
      first_position = -1;
      for (int index = 0; index < SEGMENT_COUNT * SYMBOL_COUNT; index++) begin
        if (seen[index * 4 +: 4] !== wanted[index * 4 +: 4]) begin
          if (count == 0) begin
            first_segment = index / SYMBOL_COUNT;
            first_position = index % SYMBOL_COUNT;
          end
          count++;
        end
      end
      return count;
    endfunction
  endclass

  // Context of four symbols ending at a position, the earliest in the top bits
  function automatic logic [7:0] context_of(logic [95:0] symbols, logic [15:0] previous, int position);
    logic [7:0] value;
    for (int back = 0; back < 4; back++) begin
      int p;
      p = position - back;
      value[2 * back +: 2] = (p >= 0) ? symbols[2 * p +: 2] : previous[2 * (8 + p) +: 2];
    end
    return value;
  endfunction

  class lane_model;
    int lane;
    logic [255:0] store [MAP_SETS];    // committed map sets
    bit store_known [MAP_SETS];
    logic [31:0] staging [8];
    logic [255:0] active;
    bit default_active;
    int active_set;
    bit armed;
    logic [255:0] shadow;
    int armed_set;
    logic [15:0] seg_delay;            // SEG_DELAY register
    int delay [SEGMENT_COUNT];         // delays in force
    logic [SET_BITS-1:0] map_next;
    logic [23:0] trim;
    logic [1:0] last_symbol;
    logic [15:0] last_tail;            // positions 40..47 of the previous lane input cycle
    logic [3:0] history [SEGMENT_COUNT][7];

    function new(int number);
      lane = number;
      for (int set = 0; set < MAP_SETS; set++) begin
        store[set] = '0;
        store_known[set] = 0;
      end
      reset();
    endfunction

    // Map sets keep their contents over a reset, and the staged words clear
    function void reset();
      for (int word = 0; word < 8; word++) begin
        staging[word] = '0;
      end
      active = default_map();
      default_active = 1;
      active_set = 0;
      armed = 0;
      shadow = '0;
      armed_set = 0;
      seg_delay = '0;
      map_next = '0;
      trim = '0;
      last_symbol = '0;
      last_tail = '0;
      for (int segment = 0; segment < SEGMENT_COUNT; segment++) begin
        delay[segment] = 0;
        for (int k = 0; k < 7; k++) begin
          history[segment][k] = '0;
        end
      end
    endfunction

    function void stage_word(int word, logic [31:0] value);
      staging[word] = value;
    endfunction

    function void commit(int set);
      for (int word = 0; word < 8; word++) begin
        store[set][32 * word +: 32] = staging[word];
      end
      store_known[set] = 1;
    endfunction

    function void arm(int set);
      map_next = SET_BITS'(set);
      shadow = store[set];
      armed_set = set;
      armed = 1;
    endfunction

    // One lane input cycle in, the codes that the PHY takes for it out
    function logic [767:0] step(logic [95:0] data, bit valid, bit sof);
      logic [95:0] symbols;
      logic [3:0] codes [SEGMENT_COUNT][SYMBOL_COUNT];
      logic [767:0] drive;
      symbols = valid ? data : '0;

      if (sof && armed) begin
        active = shadow;
        default_active = 0;
        active_set = armed_set;
        armed = 0;
      end

      for (int p = 0; p < SYMBOL_COUNT; p++) begin
        int symbol;
        int previous;
        int index;
        symbol = int'(symbols[2 * p +: 2]);
        previous = (p == 0) ? int'(last_symbol) : int'(symbols[2 * p - 2 +: 2]);
        index = map_index(symbol, previous);
        for (int segment = 0; segment < SEGMENT_COUNT; segment++) begin
          codes[segment][p] = active[segment * 64 + index * 4 +: 4];
        end
      end
      last_symbol = symbols[95:94];
      last_tail = symbols[95:80];

      if (sof) begin
        for (int segment = 0; segment < SEGMENT_COUNT; segment++) begin
          delay[segment] = int'(seg_delay[4 * segment +: 3]);
        end
      end

      for (int segment = 0; segment < SEGMENT_COUNT; segment++) begin
        for (int p = 0; p < SYMBOL_COUNT; p++) begin
          int window;
          window = 7 + p - delay[segment];
          drive[(segment * SYMBOL_COUNT + p) * 4 +: 4] = (window < 7) ? history[segment][window] : codes[segment][window - 7];
        end
        for (int k = 0; k < 7; k++) begin
          history[segment][k] = codes[segment][41 + k];
        end
      end
      return drive;
    endfunction
  endclass

  // CALIBRATION

  class accumulator_model;
    logic [39:0] sum [LANE_COUNT][256];
    logic [23:0] count [LANE_COUNT][256];
    bit known [LANE_COUNT][256];
    logic [3:0] saturated;
    logic [31:0] staged_low;

    function new();
      saturated = '0;
      staged_low = '0;
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        for (int entry = 0; entry < 256; entry++) begin
          sum[lane][entry] = '0;
          count[lane][entry] = '0;
          known[lane][entry] = 0;
        end
      end
    endfunction

    function void load(int lane, int entry, logic [39:0] new_sum, logic [23:0] new_count);
      sum[lane][entry] = new_sum;
      count[lane][entry] = new_count;
      known[lane][entry] = 1;
    endfunction

    function logic [63:0] word_of(int lane, int entry);
      return {count[lane][entry], sum[lane][entry]};
    endfunction

    // Add with saturation: an add that would overflow leaves the entry and sets the lane's flag
    function bit add(int lane, int entry, logic [11:0] sample);
      logic [40:0] new_sum;
      logic [24:0] new_count;
      new_sum = {1'b0, sum[lane][entry]} + 41'(sample);
      new_count = {1'b0, count[lane][entry]} + 25'd1;
      if (new_sum[40] || new_count[24]) begin
        saturated[lane] = 1'b1;
        return 1;
      end
      sum[lane][entry] = new_sum[39:0];
      count[lane][entry] = new_count[23:0];
      return 0;
    endfunction
  endclass

  // Capture entries without valid, CAL_SAT[7:4]
  class capture_flag_model;
    logic [3:0] invalid;
    longint unsigned reset_edge;       // last dsp_clk edge held in reset

    function new();
      invalid = '0;
      reset_edge = 0;
    endfunction

    function void reset(longint unsigned edge_number);
      invalid = '0;
      reset_edge = edge_number;
    endfunction

    // Valid of one lane's word taken at edge launch + 1 + cycle, for the window launched at edge launch.
    // A window launched before a reset ended with it, and the reset cleared what it had set.
    function void take(int lane, longint unsigned launch, int cycle, bit valid);
      if (launch < reset_edge) begin
        return;
      end
      if (cycle >= 0 && cycle <= 255 && !valid) begin
        invalid[lane] = 1'b1;
      end
    endfunction

    function void write(logic [3:0] ones);
      invalid &= ~ones;
    endfunction
  endclass

  function automatic logic [31:0] cal_sat_value(logic [3:0] saturated, logic [3:0] invalid);
    return {24'h0, invalid, saturated};
  endfunction

  // Buffer word of one stored sample
  function automatic logic [31:0] buffer_word(int window, int cycle, int lane, logic [11:0] sample);
    return {10'(window), 8'(cycle), 2'(lane), sample};
  endfunction

endpackage
