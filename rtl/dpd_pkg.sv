// Sizes shared by the predistorter's units.
package dpd_pkg;

  // DATAPATH
  parameter int LANES = 4;
  parameter int SYMBOLS = 48;         // PAM4 symbols per lane per cycle
  parameter int SEGMENTS = 4;         // modulator electrode segments
  parameter int CODE_BITS = 4;        // drive code per symbol per segment
  parameter int MAP_ENTRIES = 16;     // map entries per segment: 8, 12 or 16
  parameter int MAX_DELAY = 7;        // segment delay in symbols
  parameter int DELAY_BITS = 3;
  parameter int SYMBOL_BITS = 2;
  parameter int LANE_DATA_BITS = SYMBOLS * SYMBOL_BITS;
  parameter int DRIVE_BITS = SEGMENTS * SYMBOLS * CODE_BITS;

  // MAP INDEX AND LOOKUP
  parameter int MAP_CLASSES = MAP_ENTRIES / 4;        // direction classes per symbol value
  parameter int INDEX_BITS = $clog2(MAP_ENTRIES);
  parameter int MAP_COPIES = 4;                       // replicated active maps
  parameter int COPY_SYMBOLS = SYMBOLS / MAP_COPIES;

  // MAP STORE
  parameter int MAP_WORD_BITS = 256;  // one set: 4 segments x 16 entries x 4 bits
  parameter int SEGMENT_MAP_BITS = MAP_WORD_BITS / SEGMENTS;
  parameter int MAP_WORDS = MAP_WORD_BITS / 32;

  // CAPTURE
  parameter int CAPTURE_DEPTH = 256;
  parameter int CAPTURE_BITS = 128;
  parameter int CYCLE_BITS = $clog2(CAPTURE_DEPTH);
  parameter int TAIL_SYMBOLS = 8;     // previous cycle's symbols kept with each capture word
  parameter int TAIL_BITS = TAIL_SYMBOLS * SYMBOL_BITS;
  parameter int CONTEXT_SYMBOLS = 4;
  parameter int POSITION_BITS = 6;

  // CALIBRATION
  parameter int SAMPLE_BITS = 12;
  parameter int SUM_BITS = 40;
  parameter int COUNT_BITS = 24;

  // LANE REGISTER BUS
  parameter int TRIM_BITS = 6;
  parameter logic [3:0] REG_SEG_DELAY = 4'd0;
  parameter logic [3:0] REG_MAP_NEXT = 4'd1;
  parameter logic [3:0] REG_MAP_ACTIVE = 4'd2;
  parameter logic [3:0] REG_PHY_TRIM = 4'd3;
  parameter logic [3:0] REG_LANE_STATUS = 4'd4;

  typedef logic [SEGMENTS-1:0][MAP_ENTRIES-1:0][CODE_BITS-1:0] map_set_t;

  // Linear map loaded at reset: code = symbol * 5 for every class
  function automatic map_set_t linear_map();
    map_set_t map;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      for (int entry = 0; entry < MAP_ENTRIES; entry++) begin
        map[segment][entry] = CODE_BITS'((entry / MAP_CLASSES) * 5);
      end
    end
    return map;
  endfunction

endpackage
