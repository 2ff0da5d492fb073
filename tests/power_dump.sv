// Locked testbench as it runs, with lane 3 dumped for activity.
module power_dump;

  dpd_tb dpd_tb ();

  // LANE 3 DUMP
  initial begin
    string file;
    if (!$value$plusargs("dump=%s", file)) begin
      file = "lane3.vcd";
    end
    $dumpfile(file);
    $dumpvars(0, dpd_tb.dut.u_lane3);
  end

endmodule

// The simulator dumps the whole design whatever scope $dumpvars names, five times the size of the lane
// alone, so its tracing is narrowed to the lane here.
`verilator_config
tracing_off -scope "*"
tracing_on -scope "*.dut.u_lane3*"
