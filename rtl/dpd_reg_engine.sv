// Register engine on dsp_clk that serves transfers from the AHB slave.
module dpd_reg_engine #(
  parameter int MAP_SETS = 64,
  localparam int ADDR_BITS = (MAP_SETS > 64) ? 17 : 16,
  localparam int SET_BITS = $clog2(MAP_SETS),
  localparam int CFG_ADDR_BITS = 2 + ((SET_BITS + 3 > 10) ? SET_BITS + 3 : 10)
) (
  input  logic              clk,
  input  logic              rst_n,          // synchronous, top_rst_n
  input  logic              bus_rst_n,      // hresetn synchronized into dsp_clk

  // HANDSHAKE FROM THE SLAVE
  input  logic              req,
  input  logic [ADDR_BITS-1:2] held_addr,
  input  logic              held_write,
  input  logic [31:0]       held_wdata,
  input  logic              held_valid,
  output logic              ack,
  output logic              engine_idle,
  output logic [31:0]       rsp_data,
  output logic              rsp_error,

  // LANE REGISTER BUSES
  output logic [3:0]        cfg_req,
  output logic [3:0]        cfg_write,
  output logic [3:0][CFG_ADDR_BITS-1:0] cfg_addr,
  output logic [3:0][31:0]  cfg_wdata,
  input  logic [3:0]        cfg_ack,
  input  logic [3:0][31:0]  cfg_rdata,

  // CALIBRATION SETTINGS
  output logic [15:0]       cal_windows,
  output logic [9:0]        cal_delay,
  output logic [5:0]        cal_pos,
  output logic              capture_hold_enable,
  output logic              start_run,
  output logic              stop_run,
  output logic [2:0]        hold_clear,
  output logic [3:0]        sat_clear,
  output logic              capture_read_busy,

  // CALIBRATION STATUS
  input  logic              run_active,
  input  logic              run_waiting,
  input  logic              capture_active,
  input  logic              correlating,
  input  logic [7:0]        windows_done,
  input  logic [2:0]        hold_flags,
  input  logic [3:0]        sat_flags,
  input  logic              capture_cycle,
  input  logic [3:0]        ingress_valid,

  // ACCUMULATOR AND SAMPLE BUFFER ACCESS
  output logic              accum_req,
  output logic              accum_write,
  output logic [1:0]        accum_lane,
  output logic [7:0]        accum_entry,
  output logic [63:0]       accum_wdata,
  input  logic              accum_done,
  input  logic [63:0]       accum_rdata,
  output logic              buffer_req,
  output logic [7:0]        buffer_addr,
  input  logic              buffer_done,
  input  logic [31:0]       buffer_rdata
);

  import dpd_top_pkg::*;

  // The derivative has an ID of its own
  localparam logic [31:0] BLOCK_ID = (MAP_SETS > 64) ? 32'h4450_0102 : 32'h4450_0002;

  typedef enum logic [2:0] {
    E_IDLE,
    E_DECODE,
    E_ISSUE,
    E_LANE_WAIT,
    E_ACCUM_WAIT,
    E_BUFFER_WAIT,
    E_RESPOND,
    E_ACK
  } state_t;

  state_t state;

  logic        req_sync;
  logic        req_previous;
  logic        req_rise;
  logic        aborted;
  logic        bus_abort_n;         // bus_rst_n after two stages
  logic        req_take;
  logic        bus_rst_settled_n;   // bus reset released at the last edge too
  logic        idle_registered;
  logic        issue;
  logic        issue_global_write;
  logic        issue_lane;
  logic [3:0]  issue_lane_select;
  logic        issue_accum;
  logic        issue_accum_access;
  logic        issue_accum_stage;
  logic        issue_buffer;

  logic [ADDR_BITS-1:2] op_addr;
  logic        op_write;
  logic [31:0] op_wdata;

  logic        op_global;
  logic        op_lane;
  logic        op_accum;
  logic        op_error;
  logic [1:0]  op_lane_index;
  logic [CFG_ADDR_BITS-1:0] op_cfg_addr;

  logic [16:2] decode_addr;           // op_addr, bit 16 low in the base
  logic        decode_global;
  logic        decode_lane_reg;
  logic        decode_map;
  logic        decode_capture;
  logic        decode_accum;
  logic        decode_buffer;
  logic        decode_unmapped;
  logic [1:0]  decode_lane_index;
  logic [1:0]  map_lane_index;
  logic [CFG_ADDR_BITS-1:0] decode_cfg_addr;
  logic        decode_error;

  logic        capture_read_pending;

  logic [31:0] accum_staged_low;
  logic [31:0] accum_latched_high;

  logic [31:0] global_rdata;
  logic [3:0]  capture_invalid;
  logic [3:0]  capture_invalid_set;
  logic [3:0]  capture_invalid_clear;
  logic [3:0]        lane_ack_q;
  logic [3:0][31:0]  lane_rdata_q;
  logic [31:0] lane_rdata;
  logic        lane_ack;

  // BUS RESET SYNCHRONIZER
  // bus_rst_n falls asynchronously to this clock, and the state machine, the capture and the idle
  // report each decide on it, so they see it through two stages. Only the idle output is cleared
  // at once.
  dpd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_bus_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bus_rst_n),
    .q     (bus_abort_n)
  );

  // REQUEST SYNCHRONIZER
  // Set to 1 with the previous flop, so a request left high across a reset is not served
  dpd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  assign req_rise = req_sync && !req_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_previous <= 1'b1;
    end else if (!bus_abort_n) begin
      req_previous <= 1'b1;
    end else begin
      req_previous <= req_sync;
    end
  end

  // A request that the slave raised with either domain in reset is left unanswered: this one
  // before dsp_ready could tell the slave, which then ends it with ERROR, or the slave's at the
  // edge where its own reset began, which it has already dropped.
  assign req_take = req_rise && bus_abort_n && held_valid;

  // TRANSFER CAPTURE
  always_ff @(posedge clk) begin
    if ((state == E_IDLE) && req_take) begin
      op_addr <= held_addr;
      op_write <= held_write;
      op_wdata <= held_wdata;
    end
  end

  // ADDRESS DECODE
  assign decode_addr = 15'(op_addr);
  assign decode_global = (decode_addr[16:8] == 9'h000);
  assign decode_lane_reg = (decode_addr[16:8] == 9'h001);
  assign decode_capture = (decode_addr[16:14] == 3'b001);
  assign decode_accum = (decode_addr[16:13] == 4'b0100);
  assign decode_buffer = (decode_addr[16:13] == 4'b0101);

  // Map sets: 0x10000 + 0x2000 l in the derivative, 0x1000 + 0x800 l in the base
  if (MAP_SETS > 64) begin : g_map_high
    assign decode_map = (decode_addr[16:15] == 2'b10);
    assign map_lane_index = decode_addr[14:13];
  end else begin : g_map_low
    assign decode_map = (decode_addr[16:12] == 5'h01) || (decode_addr[16:12] == 5'h02);
    assign map_lane_index = {decode_addr[13], decode_addr[11]};
  end

  assign decode_unmapped = !(decode_global || decode_lane_reg || decode_map || decode_capture
                             || decode_accum || decode_buffer);

  always_comb begin
    decode_lane_index = op_addr[7:6];
    decode_cfg_addr = CFG_ADDR_BITS'(op_addr[5:2]);
    if (decode_map) begin
      decode_lane_index = map_lane_index;
      decode_cfg_addr = {2'b01, (CFG_ADDR_BITS-2)'(op_addr[SET_BITS+4:2])};
    end else if (decode_capture) begin
      decode_lane_index = op_addr[13:12];
      decode_cfg_addr = {2'b10, (CFG_ADDR_BITS-2)'(op_addr[11:2])};
    end else if (decode_accum) begin
      decode_lane_index = op_addr[12:11];
    end
  end

  // Engine errors: CAL_POS beyond the last position, capture read during a window
  // The slave answers unmapped addresses itself. One that still arrives gets ERROR here, so
  // the engine never waits for an answer to an access that it did not issue.
  assign decode_error = (decode_global && op_write && (op_addr[4:2] == REG_CAL_POS)
                         && (op_wdata[5:0] > 6'(CONTEXT_POSITION_LAST)))
                     || (decode_capture && capture_active)
                     || decode_unmapped;

  always_ff @(posedge clk) begin
    if (state == E_DECODE) begin
      op_global <= decode_global;
      op_lane <= decode_lane_reg || decode_map || decode_capture;
      op_accum <= decode_accum;
      op_error <= decode_error;
      op_lane_index <= decode_lane_index;
      op_cfg_addr <= decode_cfg_addr;
    end
  end

  // CAPTURE READ AGAINST A WINDOW START
  // A capture read accepted here finishes before the sequencer starts another window. The
  // claim is also driven in the decode cycle itself, so the sequencer cannot launch a window
  // on the same edge at which the read passes its capture_active check.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_read_pending <= 1'b0;
    end else if (state == E_DECODE) begin
      capture_read_pending <= decode_capture && !decode_error;
    end else if (state == E_RESPOND) begin
      capture_read_pending <= 1'b0;
    end
  end

  assign capture_read_busy = capture_read_pending
                          || ((state == E_DECODE) && decode_capture && !capture_active);

  // ENGINE SEQUENCE
  // Action strobes are decoded a cycle ahead, so every enable below comes from one register.
  // An abort that arrives in the issue cycle itself lets the access go ahead.
  assign issue = (state == E_DECODE) && bus_abort_n && !aborted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_global_write <= 1'b0;
      issue_lane <= 1'b0;
      issue_lane_select <= 4'd0;
      issue_accum <= 1'b0;
      issue_accum_access <= 1'b0;
      issue_accum_stage <= 1'b0;
      issue_buffer <= 1'b0;
    end else begin
      issue_global_write <= issue && decode_global && op_write && !decode_error;
      issue_lane <= issue && (decode_lane_reg || decode_map || decode_capture) && !decode_error;
      issue_lane_select <= 4'd0;
      if (issue && (decode_lane_reg || decode_map || decode_capture)) begin
        issue_lane_select[decode_lane_index] <= 1'b1;
      end
      issue_accum <= issue && decode_accum;
      issue_accum_access <= issue && decode_accum && (op_addr[2] == op_write);
      issue_accum_stage <= issue && decode_accum && op_write && !op_addr[2];
      issue_buffer <= issue && decode_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= E_IDLE;
      ack <= 1'b0;
      aborted <= 1'b0;
    end else begin
      case (state)
        E_IDLE: begin
          aborted <= 1'b0;
          if (req_take) begin
            state <= E_DECODE;
          end
        end

        E_DECODE: begin
          state <= E_ISSUE;
        end

        E_ISSUE: begin
          if (aborted || op_error || op_global) begin
            state <= E_RESPOND;
          end else if (op_lane) begin
            state <= E_LANE_WAIT;
          end else if (op_accum && (op_addr[2] == op_write)) begin
            state <= E_ACCUM_WAIT;
          end else if (op_accum) begin
            state <= E_RESPOND;
          end else begin
            state <= E_BUFFER_WAIT;
          end
        end

        E_LANE_WAIT: begin
          if (lane_ack) begin
            state <= E_RESPOND;
          end
        end

        E_ACCUM_WAIT: begin
          if (accum_done) begin
            state <= E_RESPOND;
          end
        end

        E_BUFFER_WAIT: begin
          if (buffer_done) begin
            state <= E_RESPOND;
          end
        end

        // A transfer cut off by the AHB reset finishes its own access but is not acknowledged
        E_RESPOND: begin
          if (aborted || !bus_abort_n) begin
            state <= E_IDLE;
          end else begin
            state <= E_ACK;
            ack <= 1'b1;
          end
        end

        E_ACK: begin
          if (!req_sync || !bus_abort_n) begin
            state <= E_IDLE;
            ack <= 1'b0;
          end
        end

        default: begin
          state <= E_IDLE;
        end
      endcase

      if (!bus_abort_n && (state != E_IDLE)) begin
        aborted <= 1'b1;
      end
    end
  end

  // IDLE REPORT
  // Each side of the handshake is reset on its own, at any phase. With req high and ack low,
  // the old request is either ignored (req_previous held high by the abort) or served whole
  // from the held registers, which do not change until the slave sees idle. With ack high, the
  // engine drops ack at the abort or when req falls. The slave raises its next request only
  // while it sees ack low and idle high, so idle must promise that this rise is seen as an edge.
  // Idle is therefore reported only with req seen low and one edge after the abort ends, by
  // which time a request raised before hresetn fell has passed the synchronizer. Otherwise the
  // old request could still be high here when the next one rises, and that one would hang.
  // The abort also clears idle at once, outside the register, because with a slow dsp_clk the
  // slave's own reset can end before the next dsp_clk edge. It would then see the idle of
  // before hresetn and raise a request into the abort, where the rise is not taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_rst_settled_n <= 1'b0;
    end else begin
      bus_rst_settled_n <= bus_abort_n;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_registered <= 1'b0;
    end else begin
      idle_registered <= (state == E_IDLE) && !ack && !req_sync && bus_abort_n && bus_rst_settled_n;
    end
  end

  assign engine_idle = idle_registered && bus_rst_n;

  // GLOBAL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_windows <= 16'd0;
      cal_delay <= 10'd0;
      cal_pos <= 6'd0;
      capture_hold_enable <= 1'b0;
    end else if (issue_global_write) begin
      case (op_addr[4:2])
        REG_CAL_CTRL: capture_hold_enable <= op_wdata[2];
        REG_CAL_WINDOWS: cal_windows <= op_wdata[15:0];
        REG_CAL_DELAY: cal_delay <= op_wdata[9:0];
        REG_CAL_POS: cal_pos <= op_wdata[5:0];
        default: begin
        end
      endcase
    end
  end

  // Write strobes for the self-clearing and write-one-to-clear fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_run <= 1'b0;
      stop_run <= 1'b0;
      hold_clear <= 3'd0;
      sat_clear <= 4'd0;
    end else begin
      start_run <= 1'b0;
      stop_run <= 1'b0;
      hold_clear <= 3'd0;
      sat_clear <= 4'd0;
      if (issue_global_write) begin
        if (op_addr[4:2] == REG_CAL_CTRL) begin
          start_run <= op_wdata[0];
          stop_run <= op_wdata[1];
        end
        if (op_addr[4:2] == REG_CAL_HOLD) begin
          hold_clear <= op_wdata[2:0];
        end
        if (op_addr[4:2] == REG_CAL_SAT) begin
          sat_clear <= op_wdata[3:0];
        end
      end
    end
  end

  // CAPTURE WITHOUT VALID
  // Cleared by the write itself rather than by a strobe a cycle later. A set in the same cycle wins.
  assign capture_invalid_set = capture_cycle ? ~ingress_valid : 4'd0;
  assign capture_invalid_clear = (issue_global_write && (op_addr[4:2] == REG_CAL_SAT)) ? op_wdata[7:4] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_invalid <= 4'd0;
    end else begin
      capture_invalid <= (capture_invalid & ~capture_invalid_clear) | capture_invalid_set;
    end
  end

  always_comb begin
    case (op_addr[4:2])
      REG_ID: global_rdata = BLOCK_ID;
      REG_CAL_CTRL: global_rdata = {29'd0, capture_hold_enable, 1'b0, run_active};
      REG_CAL_WINDOWS: global_rdata = {16'd0, cal_windows};
      REG_CAL_DELAY: global_rdata = {22'd0, cal_delay};
      REG_CAL_POS: global_rdata = {26'd0, cal_pos};
      REG_CAL_STATUS: global_rdata = {16'd0, windows_done, 4'd0, correlating, capture_active,
                                      run_waiting, run_active};
      REG_CAL_HOLD: global_rdata = {29'd0, hold_flags};
      default: global_rdata = {24'd0, capture_invalid, sat_flags};
    endcase
  end

  // LANE REGISTER BUSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req <= 4'd0;
    end else begin
      cfg_req <= 4'd0;
      if (issue_lane) begin
        cfg_req[op_lane_index] <= 1'b1;
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_cfg
    always_ff @(posedge clk) begin
      if (issue_lane_select[lane]) begin
        cfg_write[lane] <= op_write;
        cfg_addr[lane] <= op_cfg_addr;
        cfg_wdata[lane] <= op_wdata;
      end
    end
  end

  // Lane answers are registered at the top's edge of the bus before they are selected
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ack_q <= 4'd0;
    end else begin
      lane_ack_q <= cfg_ack;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_answer
    always_ff @(posedge clk) begin
      if (cfg_ack[lane]) begin
        lane_rdata_q[lane] <= cfg_rdata[lane];
      end
    end
  end

  assign lane_ack = lane_ack_q[op_lane_index];
  assign lane_rdata = lane_rdata_q[op_lane_index];

  // ACCUMULATOR ACCESS
  // A low-word write is only staged, and the high-word write stores the whole entry at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accum_req <= 1'b0;
    end else if (issue_accum_access) begin
      accum_req <= 1'b1;
    end else if (accum_done) begin
      accum_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_accum) begin
      accum_write <= op_write;
      accum_lane <= op_lane_index;
      accum_entry <= op_addr[10:3];
      accum_wdata <= {op_wdata, accum_staged_low};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accum_staged_low <= 32'd0;
    end else if (issue_accum_stage) begin
      accum_staged_low <= op_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accum_latched_high <= 32'd0;
    end else if ((state == E_ACCUM_WAIT) && accum_done && !accum_write) begin
      accum_latched_high <= accum_rdata[63:32];
    end
  end

  // SAMPLE BUFFER ACCESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_req <= 1'b0;
    end else if (issue_buffer) begin
      buffer_req <= 1'b1;
    end else if (buffer_done) begin
      buffer_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_buffer) begin
      buffer_addr <= op_addr[9:2];
    end
  end

  // RESPONSE
  // No reset: loaded only while the slave waits, and read by it after the acknowledge.
  always_ff @(posedge clk) begin
    if (state == E_ISSUE) begin
      rsp_error <= op_error;
      rsp_data <= 32'd0;
      if (op_global && !op_write) begin
        rsp_data <= global_rdata;
      end
      if (op_accum && op_addr[2] && !op_write) begin
        rsp_data <= accum_latched_high;
      end
    end else if ((state == E_LANE_WAIT) && lane_ack) begin
      rsp_data <= lane_rdata;
    end else if ((state == E_ACCUM_WAIT) && accum_done && !accum_write) begin
      rsp_data <= accum_rdata[31:0];
    end else if ((state == E_BUFFER_WAIT) && buffer_done) begin
      rsp_data <= buffer_rdata;
    end
  end

endmodule
