// Lane register bus: request register, lane registers and the answer.
module dpd_lane_regs
  import dpd_pkg::*;
#(
  parameter int MAP_SETS = 64,
  localparam int SET_BITS = $clog2(MAP_SETS),
  localparam int CFG_ADDR_BITS = 2 + ((SET_BITS + 3 > 10) ? SET_BITS + 3 : 10)
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // LANE REGISTER BUS
  input  logic                              cfg_req,
  input  logic                              cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]          cfg_addr,
  input  logic [31:0]                       cfg_wdata,
  output logic                              cfg_ack,
  output logic [31:0]                       cfg_rdata,

  // HELD REQUEST
  output logic [CFG_ADDR_BITS-3:0]          request_address,   // offset within the region
  output logic [31:0]                       request_data,

  // MAP STORE
  output logic                              map_word_write,
  output logic                              map_word_read,
  output logic                              map_next_write,
  output logic                              lane_select,
  input  logic                              map_write_done,
  input  logic                              map_read_done,
  input  logic [31:0]                       map_read_data,
  input  logic [SET_BITS-1:0]               next_set,
  input  logic [SET_BITS-1:0]               active_set,
  input  logic                              default_active,
  input  logic                              armed,

  // CAPTURE
  output logic                              capture_read,
  input  logic                              capture_read_done,
  input  logic [31:0]                       capture_read_data,
  input  logic                              capture_active,

  // LANE STATE
  input  logic                              last_valid,
  output logic [SEGMENTS-1:0][DELAY_BITS-1:0] segment_delay,
  output logic [SEGMENTS*TRIM_BITS-1:0]     phy_trim
);

  logic request_start;
  logic request_write;
  logic [1:0] request_region;
  logic map_select;
  logic capture_select;
  logic [3:0] register_index;
  logic register_write;
  logic register_read;
  logic capture_write;
  logic answer;
  logic [31:0] register_data;
  logic [31:0] answer_data;

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_start <= 1'b0;
    end else begin
      request_start <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_region <= '0;
      request_address <= '0;
      request_data <= '0;
    end else if (cfg_req) begin
      request_write <= cfg_write;
      request_region <= cfg_addr[CFG_ADDR_BITS-1 -: 2];
      request_address <= cfg_addr[CFG_ADDR_BITS-3:0];
      request_data <= cfg_wdata;
    end
  end

  // DECODE
  assign lane_select = request_region == 2'b00;
  assign map_select = request_region == 2'b01;
  assign capture_select = request_region[1];
  assign register_index = request_address[3:0];

  assign register_write = request_start && lane_select && request_write;
  assign register_read = request_start && lane_select && !request_write;
  assign map_word_write = request_start && map_select && request_write;
  assign map_word_read = request_start && map_select && !request_write;
  assign map_next_write = register_write && register_index == REG_MAP_NEXT;
  assign capture_read = request_start && capture_select && !request_write;
  assign capture_write = request_start && capture_select && request_write;

  // LANE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_delay <= '0;
    end else if (register_write && register_index == REG_SEG_DELAY) begin
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        segment_delay[segment] <= request_data[4 * segment +: DELAY_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_trim <= '0;
    end else if (register_write && register_index == REG_PHY_TRIM) begin
      phy_trim <= request_data[SEGMENTS*TRIM_BITS-1:0];
    end
  end

  always_comb begin
    register_data = '0;
    case (register_index)
      REG_SEG_DELAY: begin
        for (int segment = 0; segment < SEGMENTS; segment++) begin
          register_data[4 * segment +: DELAY_BITS] = segment_delay[segment];
        end
      end
      REG_MAP_NEXT: register_data[SET_BITS-1:0] = next_set;
      REG_MAP_ACTIVE: register_data[9:0] = {armed, default_active, 8'(active_set)};
      REG_PHY_TRIM: register_data[SEGMENTS*TRIM_BITS-1:0] = phy_trim;
      REG_LANE_STATUS: register_data[1:0] = {last_valid, capture_active};
      default: register_data = '0;
    endcase
  end

  // ANSWER
  // A MAP_NEXT write is answered by the map store once its shadow is loaded.
  // A capture write has no effect.
  assign answer = register_read
               || (register_write && register_index != REG_MAP_NEXT)
               || capture_write
               || map_write_done
               || map_read_done
               || capture_read_done;

  always_comb begin
    if (register_read) begin
      answer_data = register_data;
    end else if (map_read_done) begin
      answer_data = map_read_data;
    end else if (capture_read_done) begin
      answer_data = capture_read_data;
    end else begin
      answer_data = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= answer;
      cfg_rdata <= answer_data;
    end
  end

endmodule
