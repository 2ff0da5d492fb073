// Delay of one segment's codes by 0 to 7 symbols.
module dpd_segment_delay
  import dpd_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [DELAY_BITS-1:0]              delay_setting,   // SEG_DELAY field
  input  logic                               setting_load,    // sof in the index stage
  input  logic                               frame_start,     // sof cycle enters the code input
  input  logic [SYMBOLS-1:0][CODE_BITS-1:0]  code,
  output logic [SYMBOLS-1:0][CODE_BITS-1:0]  delayed          // to the drive register
);

  logic [DELAY_BITS-1:0] setting;
  logic [MAP_COPIES-1:0][DELAY_BITS-1:0] delay;   // one copy per twelve positions
  logic [MAX_DELAY-1:0][CODE_BITS-1:0] history;
  logic [SYMBOLS+MAX_DELAY-1:0][CODE_BITS-1:0] window;

  // SETTING
  // The field is sampled as the frame enters the index stage, which keeps the frame at which a write takes
  // effect now that the codes are delayed a stage later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setting <= '0;
    end else if (setting_load) begin
      setting <= delay_setting;
    end
  end

  // Delay changes only as a frame enters, so a frame is delayed uniformly.
  // Its copies split the select fanout of 192 multiplexers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay <= '0;
    end else if (frame_start) begin
      delay <= {MAP_COPIES{setting}};
    end
  end

  // HISTORY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= code[SYMBOLS-1 -: MAX_DELAY];
    end
  end

  assign window = {code, history};

  // DELAY SELECT
  always_comb begin
    delayed = '0;
    for (int position = 0; position < SYMBOLS; position++) begin
      for (int shift = 0; shift <= MAX_DELAY; shift++) begin
        if (delay[position / COPY_SYMBOLS] == DELAY_BITS'(shift)) begin
          delayed[position] = window[MAX_DELAY + position - shift];
        end
      end
    end
  end

endmodule
