// Map index of every symbol position from the symbol and its predecessor.
module dpd_map_index
  import dpd_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [LANE_DATA_BITS-1:0]            data,
  input  logic [SYMBOL_BITS-1:0]               previous_symbol,   // position 47 of the cycle before
  input  logic                                 sof,
  output logic [SYMBOLS-1:0][INDEX_BITS-1:0]   index,
  output logic                                 index_sof
);

  logic [SYMBOLS-1:0][SYMBOL_BITS-1:0] symbol;
  logic [SYMBOLS-1:0][SYMBOL_BITS-1:0] prior;
  logic [SYMBOLS-1:0][INDEX_BITS-1:0]  index_next;

  assign symbol = data;
  assign prior = {symbol[SYMBOLS-2:0], previous_symbol};

  // DIRECTION CLASSES
  for (genvar position = 0; position < SYMBOLS; position++) begin : g_position
    if (MAP_ENTRIES == 16) begin : g_prior
      assign index_next[position] = {symbol[position], prior[position]};
    end else if (MAP_ENTRIES == 8) begin : g_rising
      assign index_next[position] = {symbol[position], symbol[position] > prior[position]};
    end else begin : g_three
      logic [1:0] direction;
      assign direction = symbol[position] < prior[position] ? 2'd0
                       : symbol[position] == prior[position] ? 2'd1
                       : 2'd2;
      assign index_next[position] = INDEX_BITS'(symbol[position] * 3) + INDEX_BITS'(direction);
    end
  end

  // INDEX REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index <= '0;
      index_sof <= 1'b0;
    end else begin
      index <= index_next;
      index_sof <= sof;
    end
  end

endmodule
