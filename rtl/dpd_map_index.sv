// Map index of every symbol position from the symbol and its predecessor.
module dpd_map_index
  import dpd_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [LANE_DATA_BITS-1:0]            data,
  input  logic [SYMBOL_BITS-1:0]               previous_symbol,   // position 47 of the cycle before
  input  logic                                 sof,
  output logic [SYMBOLS-1:0][INDEX_BITS-1:0]   index,             // from the symbol register
  output logic                                 index_sof,         // sof in the received register
  output logic                                 lookup_sof         // sof in the symbol register
);

  // Position 0 holds position 47 of the cycle before.
  logic [SYMBOLS:0][SYMBOL_BITS-1:0] received;
  logic [SYMBOLS:0][SYMBOL_BITS-1:0] symbols;
  logic [SYMBOLS-1:0][SYMBOL_BITS-1:0] symbol;
  logic [SYMBOLS-1:0][SYMBOL_BITS-1:0] prior;

  // SYMBOL REGISTERS
  // The symbols are carried two stages and indexed in front of the lookup, since an index takes twice the
  // bits of its symbol.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received <= '0;
      symbols <= '0;
      index_sof <= 1'b0;
      lookup_sof <= 1'b0;
    end else begin
      received <= {data, previous_symbol};
      symbols <= received;
      index_sof <= sof;
      lookup_sof <= index_sof;
    end
  end

  assign symbol = symbols[SYMBOLS:1];
  assign prior = symbols[SYMBOLS-1:0];

  // INDEX
  for (genvar position = 0; position < SYMBOLS; position++) begin : g_position
    if (MAP_ENTRIES == 16) begin : g_prior
      assign index[position] = {symbol[position], prior[position]};
    end else if (MAP_ENTRIES == 8) begin : g_rising
      assign index[position] = {symbol[position], symbol[position] > prior[position]};
    end else begin : g_three
      logic [1:0] direction;
      assign direction = symbol[position] < prior[position] ? 2'd0
                       : symbol[position] == prior[position] ? 2'd1
                       : 2'd2;
      assign index[position] = INDEX_BITS'(symbol[position] * 3) + INDEX_BITS'(direction);
    end
  end

endmodule
