// Capture of 256 lane input cycles and the context answers read from them.
module dpd_capture
  import dpd_pkg::*;
#(
  parameter int MAP_SETS = 64,
  localparam int SET_BITS = $clog2(MAP_SETS),
  localparam int WINDOW_BITS = CAPTURE_BITS - LANE_DATA_BITS - TAIL_BITS - SET_BITS - 3   // window number bits in an entry
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // WINDOW CONTROL
  input  logic                         cap_start,
  input  logic [WINDOW_BITS-1:0]       cap_window,
  output logic                         active,

  // LANE INPUT CYCLE
  input  logic [LANE_DATA_BITS-1:0]    data,
  input  logic                         valid,
  input  logic                         sof,
  input  logic [TAIL_BITS-1:0]         previous_tail,
  input  logic [SET_BITS-1:0]          map_set,
  input  logic                         map_default,

  // CONTEXT ANSWER
  input  logic                         ctx_req,
  input  logic [7:0]                   ctx_addr,
  input  logic [POSITION_BITS-1:0]     ctx_pos,
  output logic                         ctx_valid,
  output logic [7:0]                   ctx_data,

  // LANE REGISTER READS
  input  logic                         read_start,
  input  logic [9:0]                   read_address,    // entry * 4 + word
  output logic                         read_done,
  output logic [31:0]                  read_data
);

  localparam int SYMBOL_WINDOW = TAIL_SYMBOLS + SYMBOLS;

  logic start;
  logic [WINDOW_BITS-1:0] start_window;
  logic [WINDOW_BITS-1:0] window_number;
  logic [CYCLE_BITS-1:0] window_cycle;
  logic window_last;
  logic context_start;
  logic [7:0] context_address;
  logic [POSITION_BITS-1:0] context_position;
  logic [7:0] answer_low;       // one-hot position[2:0]
  logic [5:0] answer_high;      // one-hot position[5:3], none above 47
  logic [3:0] read_word;        // one-hot word of a lane register read
  logic context_read;
  logic context_blocked;
  logic read_pending;
  logic register_read;
  logic register_read_done;
  logic sram_enable;
  logic [7:0] sram_address;
  logic [CAPTURE_BITS-1:0] sram_write_data;
  logic [CAPTURE_BITS-1:0] sram_read_data;
  logic [SYMBOL_WINDOW-1:0][SYMBOL_BITS-1:0] stored_symbols;
  logic [7:0] context_next;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      start_window <= '0;
      context_start <= 1'b0;
      context_address <= '0;
      context_position <= '0;
    end else begin
      start <= cap_start;
      start_window <= cap_window;
      context_start <= ctx_req;
      context_address <= ctx_addr;
      context_position <= ctx_pos;
    end
  end

  // WINDOW
  // Window cycle 0 is the lane input cycle taken on the edge after cap_start
  // is registered. A new cap_start restarts the window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      window_cycle <= '0;
      window_last <= 1'b0;
      window_number <= '0;
    end else if (start) begin
      active <= 1'b1;
      window_cycle <= '0;
      window_last <= 1'b0;
      window_number <= start_window;
    end else if (active) begin
      active <= !window_last;
      window_cycle <= window_cycle + 1'b1;
      window_last <= window_cycle == CYCLE_BITS'(CAPTURE_DEPTH - 2);
    end
  end

  // SRAM PORT
  // Capture writes come first, then context reads, and a lane register read
  // waits for a free cycle.
  assign register_read = (read_start || read_pending) && !active && !context_start;
  assign sram_enable = active || context_start || register_read;

  always_comb begin
    if (active) begin
      sram_address = window_cycle;
    end else if (context_start) begin
      sram_address = context_address;
    end else begin
      sram_address = read_address[9:2];
    end
  end

  assign sram_write_data = {window_number, map_default, map_set, sof, valid, previous_tail, data};

  dpd_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (active),
    .addr  (sram_address),
    .wdata (sram_write_data),
    .rdata (sram_read_data)
  );

  // LANE REGISTER READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      register_read_done <= 1'b0;
    end else begin
      read_pending <= (read_start || read_pending) && !register_read;
      register_read_done <= register_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_word <= '0;
    end else if (register_read) begin
      for (int word = 0; word < 4; word++) begin
        read_word[word] <= read_address[1:0] == 2'(word);
      end
    end
  end

  assign read_done = register_read_done;

  always_comb begin
    read_data = '0;
    for (int word = 0; word < 4; word++) begin
      read_data |= {32{read_word[word]}} & sram_read_data[32 * word +: 32];
    end
  end

  // CONTEXT ANSWER
  // A context request during a capture window loses the port and is answered
  // with zero at the usual latency. The position is decoded while the SRAM
  // reads, to keep the 48-way select after it shallow.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_read <= 1'b0;
      context_blocked <= 1'b0;
      answer_low <= '0;
      answer_high <= '0;
    end else begin
      context_read <= context_start;
      context_blocked <= context_start && active;
      for (int low = 0; low < 8; low++) begin
        answer_low[low] <= context_position[2:0] == 3'(low);
      end
      for (int high = 0; high < 6; high++) begin
        answer_high[high] <= context_position[5:3] == 3'(high);
      end
    end
  end

  assign stored_symbols = {sram_read_data[LANE_DATA_BITS-1:0], sram_read_data[LANE_DATA_BITS +: TAIL_BITS]};

  always_comb begin
    context_next = '0;
    for (int position = 0; position < SYMBOLS; position++) begin
      for (int age = 0; age < CONTEXT_SYMBOLS; age++) begin
        context_next[SYMBOL_BITS * age +: SYMBOL_BITS] |= {SYMBOL_BITS{answer_high[position / 8] && answer_low[position % 8]}}
                                                        & stored_symbols[TAIL_SYMBOLS + position - age];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_valid <= 1'b0;
      ctx_data <= '0;
    end else begin
      ctx_valid <= context_read;
      if (context_read) begin
        ctx_data <= context_blocked ? '0 : context_next;
      end
    end
  end

endmodule
