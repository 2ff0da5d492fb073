// Ingress register for one lane's symbol word.
module dpd_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] in_data,
  input  logic        in_valid,
  input  logic        in_sof,
  output logic [95:0] sym_data,
  output logic        sym_valid,
  output logic        sym_sof
);

  // Data needs no reset because the lane input register zeroes a word without valid
  always_ff @(posedge clk) begin
    sym_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_sof <= 1'b0;
    end else begin
      sym_valid <= in_valid;
      sym_sof <= in_sof;
    end
  end

endmodule
