// Behavioural model of the library inverter used in the clock mux, for the project's own simulations.
module INVx2_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
