// Lane partition of the predistorter.
module dpd_lane
  import dpd_pkg::*;
#(
  parameter int MAP_SETS = 64,                      // 64 in the base, 256 in dpd_lane_m256
  localparam int SET_BITS = $clog2(MAP_SETS),
  // Region in the top two bits, then set x 8 + word or entry x 4 + word
  localparam int CFG_ADDR_BITS = 2 + ((SET_BITS + 3 > 10) ? SET_BITS + 3 : 10)
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // SYMBOLS
  input  logic [LANE_DATA_BITS-1:0]   sym_data,
  input  logic                        sym_valid,
  input  logic                        sym_sof,

  // LANE REGISTER BUS
  input  logic                        cfg_req,
  input  logic                        cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]    cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic                        cfg_ack,
  output logic [31:0]                 cfg_rdata,

  // CALIBRATION
  input  logic                        cap_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                  cap_window,     // low bits are stored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        ctx_req,
  input  logic [7:0]                  ctx_addr,
  input  logic [POSITION_BITS-1:0]    ctx_pos,
  output logic                        ctx_valid,
  output logic [7:0]                  ctx_data,
  output logic [SAMPLE_BITS-1:0]      cal_sample,
  output logic                        cal_valid,

  // PHY
  output logic [DRIVE_BITS-1:0]       phy_drv,
  output logic [SEGMENTS*TRIM_BITS-1:0] phy_trim,
  input  logic [SAMPLE_BITS-1:0]      phy_pd,
  input  logic                        phy_pd_valid,

  // SCAN
  // Chains are stitched by the flow, so the scan ports carry nothing here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [3:0]                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                  scan_out
);

  localparam int WINDOW_BITS = CAPTURE_BITS - LANE_DATA_BITS - TAIL_BITS - SET_BITS - 3;

  logic [LANE_DATA_BITS-1:0] input_data;
  logic input_valid;
  logic input_sof;
  logic [TAIL_BITS-1:0] previous_tail;
  logic [SYMBOLS-1:0][INDEX_BITS-1:0] index;
  logic index_sof;
  logic lookup_sof;
  logic swap_late;
  map_set_t swap_map;
  logic [MAP_COPIES-1:0][SEGMENTS-1:0][COPY_SYMBOLS-1:0][CODE_BITS-1:0] copy_code;
  logic [SEGMENTS-1:0][SYMBOLS-1:0][CODE_BITS-1:0] code;
  logic [SEGMENTS-1:0][SYMBOLS-1:0][CODE_BITS-1:0] delayed;
  logic [SEGMENTS-1:0][DELAY_BITS-1:0] segment_delay;
  logic [CFG_ADDR_BITS-3:0] request_address;
  logic [31:0] request_data;
  logic map_word_write;
  logic map_word_read;
  logic map_next_write;
  logic lane_select;
  logic map_write_done;
  logic map_read_done;
  logic [31:0] map_read_data;
  logic [SET_BITS-1:0] next_set;
  logic [SET_BITS-1:0] active_set;
  logic default_active;
  logic armed;
  logic [SET_BITS-1:0] coded_set;
  logic coded_default;
  logic capture_read;
  logic capture_read_done;
  logic [31:0] capture_read_data;
  logic capture_active;

  // LANE INPUT REGISTER (E1)
  dpd_lane_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .sym_data      (sym_data),
    .sym_valid     (sym_valid),
    .sym_sof       (sym_sof),
    .data          (input_data),
    .valid         (input_valid),
    .sof           (input_sof),
    .previous_tail (previous_tail)
  );

  // MAP INDEX (E2)
  dpd_map_index u_index (
    .clk             (clk),
    .rst_n           (rst_n),
    .data            (input_data),
    .previous_symbol (previous_tail[TAIL_BITS-1 -: SYMBOL_BITS]),
    .sof             (input_sof),
    .index           (index),
    .index_sof       (index_sof),
    .lookup_sof      (lookup_sof)
  );

  // MAP LOOKUP (E3)
  for (genvar copy = 0; copy < MAP_COPIES; copy++) begin : g_copy
    dpd_map_lookup u_lookup (
      .clk        (clk),
      .rst_n      (rst_n),
      .swap       (swap_late),
      .shadow_map (swap_map),
      .index      (index[copy * COPY_SYMBOLS +: COPY_SYMBOLS]),
      .code       (copy_code[copy])
    );

    for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
      assign code[segment][copy * COPY_SYMBOLS +: COPY_SYMBOLS] = copy_code[copy][segment];
    end
  end

  // SEGMENT DELAY (E4)
  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_delay
    dpd_segment_delay u_delay (
      .clk           (clk),
      .rst_n         (rst_n),
      .delay_setting (segment_delay[segment]),
      .setting_load  (index_sof),
      .frame_start   (lookup_sof),
      .code          (code[segment]),
      .delayed       (delayed[segment])
    );
  end

  // DRIVE REGISTER (E5)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_drv <= '0;
    end else begin
      phy_drv <= delayed;
    end
  end

  // MAP STORE
  dpd_map_store #(
    .MAP_SETS (MAP_SETS)
  ) u_map_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .word_write      (map_word_write),
    .word_read       (map_word_read),
    .next_write      (map_next_write),
    .register_select (lane_select),
    .word_address    (request_address[SET_BITS+2:0]),
    .write_data      (request_data),
    .write_done      (map_write_done),
    .read_done       (map_read_done),
    .read_data       (map_read_data),
    .frame_start     (input_sof),
    .swap_late       (swap_late),
    .swap_map        (swap_map),
    .next_set        (next_set),
    .active_set      (active_set),
    .default_active  (default_active),
    .armed           (armed),
    .coded_set       (coded_set),
    .coded_default   (coded_default)
  );

  // CAPTURE AND CONTEXT
  dpd_capture #(
    .MAP_SETS (MAP_SETS)
  ) u_capture (
    .clk           (clk),
    .rst_n         (rst_n),
    .cap_start     (cap_start),
    .cap_window    (cap_window[WINDOW_BITS-1:0]),
    .active        (capture_active),
    .data          (input_data),
    .valid         (input_valid),
    .sof           (input_sof),
    .previous_tail (previous_tail),
    .map_set       (coded_set),
    .map_default   (coded_default),
    .ctx_req       (ctx_req),
    .ctx_addr      (ctx_addr),
    .ctx_pos       (ctx_pos),
    .ctx_valid     (ctx_valid),
    .ctx_data      (ctx_data),
    .read_start    (capture_read),
    .read_address  (request_address[9:0]),
    .read_done     (capture_read_done),
    .read_data     (capture_read_data)
  );

  // LANE REGISTERS
  dpd_lane_regs #(
    .MAP_SETS (MAP_SETS)
  ) u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .request_address   (request_address),
    .request_data      (request_data),
    .map_word_write    (map_word_write),
    .map_word_read     (map_word_read),
    .map_next_write    (map_next_write),
    .lane_select       (lane_select),
    .map_write_done    (map_write_done),
    .map_read_done     (map_read_done),
    .map_read_data     (map_read_data),
    .next_set          (next_set),
    .active_set        (active_set),
    .default_active    (default_active),
    .armed             (armed),
    .capture_read      (capture_read),
    .capture_read_done (capture_read_done),
    .capture_read_data (capture_read_data),
    .capture_active    (capture_active),
    .last_valid        (input_valid),
    .segment_delay     (segment_delay),
    .phy_trim          (phy_trim)
  );

  // PHOTODIODE SAMPLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_sample <= '0;
      cal_valid <= 1'b0;
    end else begin
      cal_sample <= phy_pd;
      cal_valid <= phy_pd_valid;
    end
  end

  assign scan_out = '0;

  // CELL CHECK
  // The map SRAM's wrapper is chosen by DPD_M256, so the define must agree with MAP_SETS.
`ifdef DPD_M256
  localparam int CELL_MAP_SETS = 256;
`else
  localparam int CELL_MAP_SETS = 64;
`endif

  if (MAP_SETS != CELL_MAP_SETS) begin : g_cell_check
    $error("dpd_lane: MAP_SETS is %0d but the map SRAM holds %0d sets (DPD_M256)", MAP_SETS, CELL_MAP_SETS);
  end

endmodule
