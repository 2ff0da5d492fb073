// Map-set store wrapper around the 256x256 SRAM macro.
module dpd_sram_256x256 (
  input  logic             clk,
  input  logic             ce,      // access enable
  input  logic             we,      // write when ce is high
  input  logic [7:0]       addr,
  input  logic [255:0]     wdata,
  output logic [255:0]     rdata    // valid the cycle after a read access
);

  fakeram7_256x256 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
