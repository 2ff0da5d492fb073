// Address map and calibration constants of the top level.
package dpd_top_pkg;

  // GLOBAL REGISTER WORD OFFSETS
  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CAL_CTRL = 3'd1;
  localparam logic [2:0] REG_CAL_WINDOWS = 3'd2;
  localparam logic [2:0] REG_CAL_DELAY = 3'd3;
  localparam logic [2:0] REG_CAL_POS = 3'd4;
  localparam logic [2:0] REG_CAL_STATUS = 3'd5;
  localparam logic [2:0] REG_CAL_HOLD = 3'd6;
  localparam logic [2:0] REG_CAL_SAT = 3'd7;

  // LANE REGISTER INDEXES
  localparam logic [3:0] LANE_REG_LAST = 4'd4;
  localparam logic [3:0] LANE_REG_MAP_ACTIVE = 4'd2;
  localparam logic [3:0] LANE_REG_STATUS = 4'd4;

  // CALIBRATION
  localparam int CONTEXT_POSITION_LAST = 47;

  // Edges from the top's cap_start register to the holding register, less CAL_DELAY:
  // 2 to the lane's first captured input-register cycle, 5 from there to the PHY,
  // 1 for the lane's photodiode register and 1 for the holding register.
  localparam int STAMP_FIXED = 9;

  // Capture window length seen from cap_start, with the lane's capture write
  localparam int CAPTURE_SPAN = 260;

  // The ingress register holds window cycle c while capture_remaining reads CAPTURE_SPAN - 1 - c
  localparam int CAPTURE_CYCLE_FIRST = CAPTURE_SPAN - 1;
  localparam int CAPTURE_CYCLE_LAST = CAPTURE_SPAN - 256;

endpackage
