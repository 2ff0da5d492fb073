// Calibration correlator with its sample buffer and accumulator SRAMs.
module dpd_correlator (
  input  logic             clk,
  input  logic             rst_n,

  // WINDOW CONTROL
  input  logic             window_start,
  input  logic             window_half,
  input  logic [9:0]       window_number,
  input  logic [9:0]       cal_delay,
  input  logic [5:0]       cal_pos,
  output logic             window_filled,
  output logic             correlation_done,

  // LANES
  input  logic [3:0][11:0] cal_sample,
  input  logic [3:0]       cal_valid,
  output logic [3:0]       ctx_req,
  output logic [3:0][7:0]  ctx_addr,
  output logic [3:0][5:0]  ctx_pos,
  input  logic [3:0]       ctx_valid,
  input  logic [3:0][7:0]  ctx_data,

  // SATURATION FLAGS
  input  logic [3:0]       sat_clear,
  output logic [3:0]       sat_flags,

  // FIRMWARE ACCESS
  input  logic             accum_req,
  input  logic             accum_write,
  input  logic [1:0]       accum_lane,
  input  logic [7:0]       accum_entry,
  input  logic [63:0]      accum_wdata,
  output logic             accum_done,
  output logic [63:0]      accum_rdata,
  input  logic             buffer_req,
  input  logic [7:0]       buffer_addr,
  output logic             buffer_done,
  output logic [31:0]      buffer_rdata
);

  import dpd_top_pkg::*;

  typedef enum logic [3:0] {
    C_IDLE,
    C_BUFFER_READ,
    C_BUFFER_WAIT,
    C_CONTEXT,
    C_CONTEXT_WAIT,
    C_ACCUM_READ,
    C_ACCUM_WAIT,
    C_ADD_LOW,
    C_ADD_HIGH,
    C_NEXT
  } state_t;

  state_t state;

  // Window state
  logic             collecting;
  logic             filling;
  logic [11:0]      stamp;
  logic             stamp_in_range;
  logic             half;
  logic [9:0]       number;
  logic [7:0]       word_count;

  // Holding registers
  logic [3:0]       hold_full;
  logic [3:0][11:0] hold_sample;
  logic [3:0][7:0]  hold_cycle;
  logic             drain_any;
  logic [1:0]       drain_lane;
  logic [3:0]       drain_select;

  // Sample buffer port
  logic             buffer_ce;
  logic             buffer_we;
  logic [7:0]       buffer_port_addr;
  logic [31:0]      buffer_wdata;
  logic [31:0]      buffer_ram_rdata;
  logic             buffer_grant_firmware;
  logic             buffer_grant_correlator;
  logic             buffer_firmware_busy;
  logic [1:0]       buffer_firmware_stage;
  logic [1:0]       buffer_correlator_stage;
  logic [31:0]      buffer_read_word;

  // Accumulator port
  logic [3:0]       accum_ce;
  logic             accum_we;
  logic [7:0]       accum_port_addr;
  logic [63:0]      accum_port_wdata;
  logic [3:0][63:0] accum_ram_rdata;
  logic [1:0]       accum_read_lane;
  logic             accum_grant_firmware;
  logic             accum_grant_correlator;
  logic             accum_firmware_busy;
  logic [1:0]       accum_firmware_stage;
  logic [1:0]       accum_correlator_stage;
  logic             accum_locked;
  logic [63:0]      accum_read_entry;

  // Correlation work registers
  logic [7:0]       word_index;
  logic [5:0]       position;
  logic [1:0]       work_lane;
  logic [11:0]      work_sample;
  logic [7:0]       work_context;
  logic [3:0]       context_valid;
  logic [3:0][7:0]  context_data;
  logic [20:0]      sum_low;
  logic [12:0]      count_low;
  logic             sum_high_full;
  logic             count_full;
  logic             saturate;
  logic [19:0]      sum_high_next;
  logic [11:0]      count_high_next;

  // SAMPLE STAMPING
  // The stamp is the window cycle of a sample that a holding register takes at the next edge.
  // It is loaded one edge after cap_start and is read one edge before it steps, which covers
  // 2 of the fixed edges, so it starts at -(CAL_DELAY + STAMP_FIXED - 2).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      stamp <= 12'd0;
    end else if (window_start) begin
      collecting <= 1'b1;
      stamp <= 12'(2 - STAMP_FIXED) - {2'd0, cal_delay};
    end else if (collecting) begin
      stamp <= stamp + 12'd1;
      if (stamp == 12'd255) begin
        collecting <= 1'b0;
      end
    end
  end

  assign stamp_in_range = collecting && (stamp[11:8] == 4'd0);

  always_ff @(posedge clk) begin
    if (window_start) begin
      half <= window_half;
      number <= window_number;
    end
  end

  // HOLDING REGISTERS
  always_comb begin
    drain_any = |hold_full;
    if (hold_full[0]) begin
      drain_lane = 2'd0;
    end else if (hold_full[1]) begin
      drain_lane = 2'd1;
    end else if (hold_full[2]) begin
      drain_lane = 2'd2;
    end else begin
      drain_lane = 2'd3;
    end
    drain_select = 4'd0;
    drain_select[drain_lane] = drain_any;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_hold
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_full[lane] <= 1'b0;
      end else if (cal_valid[lane] && stamp_in_range) begin
        hold_full[lane] <= 1'b1;
      end else if (drain_select[lane]) begin
        hold_full[lane] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (cal_valid[lane] && stamp_in_range) begin
        hold_sample[lane] <= cal_sample[lane];
        hold_cycle[lane] <= stamp[7:0];
      end
    end
  end

  // WINDOW COMPLETION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
      window_filled <= 1'b0;
    end else begin
      window_filled <= 1'b0;
      if (window_start) begin
        filling <= 1'b1;
      end else if (filling && !collecting && !drain_any) begin
        filling <= 1'b0;
        window_filled <= 1'b1;
      end
    end
  end

  // Words past the half's 128 are dropped, so a window never spills into the other half.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= 8'd0;
    end else if (window_start) begin
      word_count <= 8'd0;
    end else if (drain_any && !word_count[7]) begin
      word_count <= word_count + 8'd1;
    end
  end

  // SAMPLE BUFFER PORT
  // Drain writes first, then firmware reads, then the correlator's reads.
  assign buffer_grant_firmware = !drain_any && buffer_req && !buffer_firmware_busy;
  assign buffer_grant_correlator = !drain_any && !buffer_grant_firmware && (state == C_BUFFER_READ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_ce <= 1'b0;
      buffer_we <= 1'b0;
    end else begin
      buffer_ce <= (drain_any && !word_count[7]) || buffer_grant_firmware || buffer_grant_correlator;
      buffer_we <= drain_any && !word_count[7];
    end
  end

  always_ff @(posedge clk) begin
    if (drain_any) begin
      buffer_port_addr <= {half, word_count[6:0]};
      buffer_wdata <= {number, hold_cycle[drain_lane], drain_lane, hold_sample[drain_lane]};
    end else if (buffer_grant_firmware) begin
      buffer_port_addr <= buffer_addr;
    end else if (buffer_grant_correlator) begin
      buffer_port_addr <= {half, word_index[6:0]};
    end
  end

  dpd_sram_256x32 u_sample_buffer (
    .clk   (clk),
    .ce    (buffer_ce),
    .we    (buffer_we),
    .addr  (buffer_port_addr),
    .wdata (buffer_wdata),
    .rdata (buffer_ram_rdata)
  );

  // Read pipeline: port register, then the SRAM, then the read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_firmware_stage <= 2'd0;
      buffer_correlator_stage <= 2'd0;
      buffer_firmware_busy <= 1'b0;
    end else begin
      buffer_firmware_stage <= {buffer_firmware_stage[0], buffer_grant_firmware};
      buffer_correlator_stage <= {buffer_correlator_stage[0], buffer_grant_correlator};
      if (buffer_grant_firmware) begin
        buffer_firmware_busy <= 1'b1;
      end else if (buffer_done) begin
        buffer_firmware_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_firmware_stage[1] || buffer_correlator_stage[1]) begin
      buffer_read_word <= buffer_ram_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_done <= 1'b0;
    end else begin
      buffer_done <= buffer_firmware_stage[1];
    end
  end

  assign buffer_rdata = buffer_read_word;

  // ACCUMULATOR PORT
  // Firmware is never granted while the correlator holds the port between its read and its
  // write-back, so the firmware cannot write an entry that the correlator then overwrites.
  assign accum_grant_firmware = accum_req && !accum_firmware_busy && !accum_locked;
  assign accum_grant_correlator = (state == C_ACCUM_READ) && !accum_firmware_busy && !accum_grant_firmware;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accum_ce <= 4'd0;
      accum_we <= 1'b0;
    end else begin
      accum_ce <= 4'd0;
      accum_we <= 1'b0;
      if (accum_grant_firmware) begin
        accum_ce[accum_lane] <= 1'b1;
        accum_we <= accum_write;
      end else if (accum_grant_correlator) begin
        accum_ce[work_lane] <= 1'b1;
      end else if ((state == C_ADD_HIGH) && !saturate) begin
        accum_ce[work_lane] <= 1'b1;
        accum_we <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accum_grant_firmware) begin
      accum_port_addr <= accum_entry;
      accum_port_wdata <= accum_wdata;
      accum_read_lane <= accum_lane;
    end else if (accum_grant_correlator) begin
      accum_port_addr <= work_context;
      accum_read_lane <= work_lane;
    end else if (state == C_ADD_HIGH) begin
      accum_port_wdata <= {count_high_next, count_low[11:0], sum_high_next, sum_low[19:0]};
    end
  end

  dpd_sram_256x64 u_accum_ram0 (
    .clk   (clk),
    .ce    (accum_ce[0]),
    .we    (accum_we),
    .addr  (accum_port_addr),
    .wdata (accum_port_wdata),
    .rdata (accum_ram_rdata[0])
  );

  dpd_sram_256x64 u_accum_ram1 (
    .clk   (clk),
    .ce    (accum_ce[1]),
    .we    (accum_we),
    .addr  (accum_port_addr),
    .wdata (accum_port_wdata),
    .rdata (accum_ram_rdata[1])
  );

  dpd_sram_256x64 u_accum_ram2 (
    .clk   (clk),
    .ce    (accum_ce[2]),
    .we    (accum_we),
    .addr  (accum_port_addr),
    .wdata (accum_port_wdata),
    .rdata (accum_ram_rdata[2])
  );

  dpd_sram_256x64 u_accum_ram3 (
    .clk   (clk),
    .ce    (accum_ce[3]),
    .we    (accum_we),
    .addr  (accum_port_addr),
    .wdata (accum_port_wdata),
    .rdata (accum_ram_rdata[3])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accum_firmware_stage <= 2'd0;
      accum_correlator_stage <= 2'd0;
      accum_firmware_busy <= 1'b0;
      accum_locked <= 1'b0;
    end else begin
      accum_firmware_stage <= {accum_firmware_stage[0], accum_grant_firmware};
      accum_correlator_stage <= {accum_correlator_stage[0], accum_grant_correlator};
      if (accum_grant_firmware) begin
        accum_firmware_busy <= 1'b1;
      end else if (accum_done) begin
        accum_firmware_busy <= 1'b0;
      end
      if (accum_grant_correlator) begin
        accum_locked <= 1'b1;
      end else if (state == C_ADD_HIGH) begin
        accum_locked <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accum_firmware_stage[1] || accum_correlator_stage[1]) begin
      accum_read_entry <= accum_ram_rdata[accum_read_lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accum_done <= 1'b0;
    end else begin
      accum_done <= accum_firmware_stage[1];
    end
  end

  assign accum_rdata = accum_read_entry;

  // CORRELATION SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= C_IDLE;
      correlation_done <= 1'b0;
    end else begin
      correlation_done <= 1'b0;
      case (state)
        C_IDLE: begin
          if (window_filled) begin
            if (word_count == 8'd0) begin
              correlation_done <= 1'b1;
            end else begin
              state <= C_BUFFER_READ;
            end
          end
        end

        C_BUFFER_READ: begin
          if (buffer_grant_correlator) begin
            state <= C_BUFFER_WAIT;
          end
        end

        C_BUFFER_WAIT: begin
          if (buffer_correlator_stage[1]) begin
            state <= C_CONTEXT;
          end
        end

        C_CONTEXT: begin
          state <= C_CONTEXT_WAIT;
        end

        C_CONTEXT_WAIT: begin
          if (context_valid[work_lane]) begin
            state <= C_ACCUM_READ;
          end
        end

        C_ACCUM_READ: begin
          if (accum_grant_correlator) begin
            state <= C_ACCUM_WAIT;
          end
        end

        C_ACCUM_WAIT: begin
          if (accum_correlator_stage[1]) begin
            state <= C_ADD_LOW;
          end
        end

        C_ADD_LOW: begin
          state <= C_ADD_HIGH;
        end

        C_ADD_HIGH: begin
          state <= C_NEXT;
        end

        C_NEXT: begin
          if (word_index == word_count) begin
            state <= C_IDLE;
            correlation_done <= 1'b1;
          end else begin
            state <= C_BUFFER_READ;
          end
        end

        default: begin
          state <= C_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= 8'd0;
    end else if ((state == C_IDLE) && window_filled) begin
      word_index <= 8'd0;
    end else if (state == C_ADD_HIGH) begin
      word_index <= word_index + 8'd1;
    end
  end

  // CAL_POS is sampled once for the whole window
  always_ff @(posedge clk) begin
    if ((state == C_IDLE) && window_filled) begin
      position <= cal_pos;
    end
  end

  // CONTEXT REQUEST
  always_ff @(posedge clk) begin
    if (state == C_CONTEXT) begin
      work_lane <= buffer_read_word[13:12];
      work_sample <= buffer_read_word[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_req <= 4'd0;
    end else begin
      ctx_req <= 4'd0;
      if (state == C_CONTEXT) begin
        ctx_req[buffer_read_word[13:12]] <= 1'b1;
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_context
    always_ff @(posedge clk) begin
      if ((state == C_CONTEXT) && (buffer_read_word[13:12] == 2'(lane))) begin
        ctx_addr[lane] <= buffer_read_word[21:14];
        ctx_pos[lane] <= position;
      end
    end
  end

  // Context answers are registered at the top's edge of the bus before they are selected
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_valid <= 4'd0;
    end else begin
      context_valid <= ctx_valid;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_answer
    always_ff @(posedge clk) begin
      if (ctx_valid[lane]) begin
        context_data[lane] <= ctx_data[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((state == C_CONTEXT_WAIT) && context_valid[work_lane]) begin
      work_context <= context_data[work_lane];
    end
  end

  // SATURATING ADD
  // The 40-bit sum and the 24-bit count are each added in two halves over two cycles.
  always_ff @(posedge clk) begin
    if (state == C_ADD_LOW) begin
      sum_low <= {1'b0, accum_read_entry[19:0]} + {9'd0, work_sample};
      count_low <= {1'b0, accum_read_entry[51:40]} + 13'd1;
      sum_high_full <= &accum_read_entry[39:20];
      count_full <= &accum_read_entry[63:40];
    end
  end

  assign saturate = (sum_low[20] && sum_high_full) || count_full;
  assign sum_high_next = accum_read_entry[39:20] + {19'd0, sum_low[20]};
  assign count_high_next = accum_read_entry[63:52] + {11'd0, count_low[12]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat_flags <= 4'd0;
    end else begin
      sat_flags <= sat_flags & ~sat_clear;
      if ((state == C_ADD_HIGH) && saturate) begin
        sat_flags[work_lane] <= 1'b1;
      end
    end
  end

endmodule
