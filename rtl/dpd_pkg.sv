// Sizes shared by the predistorter's units.
package dpd_pkg;

  // DATAPATH
  parameter int LANES = 4;
  parameter int SYMBOLS = 48;         // PAM4 symbols per lane per cycle
  parameter int SEGMENTS = 4;         // modulator electrode segments
  parameter int CODE_BITS = 4;        // drive code per symbol per segment
  parameter int MAP_ENTRIES = 12;     // map entries per segment: 8, 12 or 16
  parameter int MAX_DELAY = 7;        // segment delay in symbols

  // MAP STORE
  parameter int MAP_SETS = 64;
  parameter int MAP_WORD_BITS = 256;  // one set: 4 segments x 16 entries x 4 bits

  // CAPTURE
  parameter int CAPTURE_DEPTH = 256;
  parameter int CAPTURE_BITS = 128;

  // CALIBRATION
  parameter int SAMPLE_BITS = 12;
  parameter int SUM_BITS = 40;
  parameter int COUNT_BITS = 24;

endpackage
