// Four-state run through both resets that checks the top's control outputs and the PHY inputs for unknowns.
module reset_x_tb;

  // CLOCKS
  localparam realtime DSP_PERIOD = 0.8533ns;
  localparam realtime BUS_PERIOD = 2.5ns;
  localparam realtime BUS_OFFSET = 0.37ns;    // keeps hclk edges off dsp_clk edges

  // RESET SEQUENCE
  localparam realtime FALL_TIME = 0.1ns;      // both resets, before the first edge of either clock
  localparam int DSP_RESET_EDGES = 16;        // dsp_clk edges with dsp_rst_n low
  localparam int BUS_RESET_EDGES = 8;
  localparam int AFTER_EDGES = 64;            // dsp_clk edges run after both resets end

  // KNOWN FROM
  // The dsp_clk logic is held in reset from the second dsp_clk edge after dsp_rst_n falls, with drive codes and
  // trims at 0, and acts again from the fourth edge after it rises. The AHB-Lite slave is in reset from the
  // first hclk edge after hresetn falls. enc_clk is dsp_clk forwarded, which runs through both resets.
  localparam int DSP_KNOWN_EDGE = 2;
  localparam int DSP_ACTIVE_EDGE = 4;
  localparam int BUS_KNOWN_EDGE = 1;
  localparam int CLOCK_KNOWN_EDGE = 1;

  // OUTPUTS WATCHED
  localparam int HREADYOUT = 0;
  localparam int HRESP = 1;
  localparam int ENC_CLK = 2;
  localparam int SCAN_OUT = 3;
  localparam int DRIVE = 4;                   // lanes 0 to 3
  localparam int TRIM = 8;                    // lanes 0 to 3
  localparam int WATCHED = 12;

  logic phy_refclk;
  logic hclk;
  logic dsp_rst_n;
  logic hresetn;
  logic enc_clk;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic [19:0] scan_out;

  dpd_top dut (
    .phy_refclk  (phy_refclk),
    .dsp_rst_n   (dsp_rst_n),
    .enc_clk     (enc_clk),
    .in_l0_data  ('0),
    .in_l0_valid (1'b0),
    .in_l1_data  ('0),
    .in_l1_valid (1'b0),
    .in_l2_data  ('0),
    .in_l2_valid (1'b0),
    .in_l3_data  ('0),
    .in_l3_valid (1'b0),
    .in_sof      (1'b0),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (1'b0),
    .haddr       ('0),
    .htrans      ('0),
    .hwrite      (1'b0),
    .hsize       ('0),
    .hburst      ('0),
    .hprot       ('0),
    .hmastlock   (1'b0),
    .hwdata      ('0),
    .hready      (1'b1),                     // held low, a power-up ERROR cycle would end with its second
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .scan_clk    (1'b0),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // PHY INPUTS
  logic [3:0][767:0] drive;
  logic [3:0][23:0] trim;

  assign drive[0] = dut.u_phy.drv_l0;
  assign drive[1] = dut.u_phy.drv_l1;
  assign drive[2] = dut.u_phy.drv_l2;
  assign drive[3] = dut.u_phy.drv_l3;
  assign trim[0] = dut.u_phy.trim_l0;
  assign trim[1] = dut.u_phy.trim_l1;
  assign trim[2] = dut.u_phy.trim_l2;
  assign trim[3] = dut.u_phy.trim_l3;

  // CLOCK GENERATION
  initial begin
    phy_refclk = 1'b0;
    forever begin
      #(DSP_PERIOD / 2.0);
      phy_refclk = ~phy_refclk;
    end
  end

  initial begin
    hclk = 1'b0;
    #(BUS_OFFSET);
    forever begin
      #(BUS_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  // EDGE COUNTS
  int clock_edges = 0;                        // since time 0
  int dsp_edges = 0;                          // since dsp_rst_n fell
  int bus_edges = 0;                          // since hresetn fell
  int dsp_release_edge = -1;                  // dsp_edges when dsp_rst_n rose
  int bus_release_edge = -1;
  bit dsp_fell = 1'b0;
  bit bus_fell = 1'b0;

  always @(posedge phy_refclk) begin
    clock_edges++;
    if (dsp_fell) begin
      dsp_edges++;
    end
  end

  always @(posedge hclk) begin
    if (bus_fell) begin
      bus_edges++;
    end
  end

  // RESETS
  // Both reset ports fall before any clock edge, as at power-up. No edge runs the design from X before its
  // reset, so a register that its reset leaves out stays unknown.
  initial begin
    dsp_rst_n = 1'b1;
    #(FALL_TIME);
    dsp_rst_n = 1'b0;
    dsp_fell = 1'b1;
    repeat (DSP_RESET_EDGES) @(posedge phy_refclk);
    @(negedge phy_refclk);
    dsp_release_edge = dsp_edges;
    dsp_rst_n = 1'b1;
  end

  initial begin
    hresetn = 1'b1;
    #(FALL_TIME);
    hresetn = 1'b0;
    bus_fell = 1'b1;
    repeat (BUS_RESET_EDGES) @(posedge hclk);
    @(negedge hclk);
    bus_release_edge = bus_edges;
    hresetn = 1'b1;
  end

  // RECORD
  string name [WATCHED];
  int required [WATCHED];
  int last_edge [WATCHED];
  int last_unknown [WATCHED];
  int first_late [WATCHED];                   // first unknown sample at or after the required edge
  int late_count [WATCHED];
  int first_nonzero [WATCHED];                // drive codes and trims in reset
  int nonzero_count [WATCHED];

  initial begin
    name[HREADYOUT] = "hreadyout";
    name[HRESP] = "hresp";
    name[ENC_CLK] = "enc_clk";
    name[SCAN_OUT] = "scan_out";
    for (int lane = 0; lane < 4; lane++) begin
      name[DRIVE + lane] = $sformatf("drv_l%0d", lane);
      name[TRIM + lane] = $sformatf("trim_l%0d", lane);
    end
    for (int index = 0; index < WATCHED; index++) begin
      required[index] = DSP_KNOWN_EDGE;
      last_edge[index] = -1;
      last_unknown[index] = -1;
      first_late[index] = -1;
      late_count[index] = 0;
      first_nonzero[index] = -1;
      nonzero_count[index] = 0;
    end
    required[HREADYOUT] = BUS_KNOWN_EDGE;
    required[HRESP] = BUS_KNOWN_EDGE;
    required[ENC_CLK] = CLOCK_KNOWN_EDGE;
  end

  function automatic void note(int index, int edge_number, bit unknown);
    last_edge[index] = edge_number;
    if (!unknown) begin
      return;
    end
    last_unknown[index] = edge_number;
    if (edge_number >= required[index]) begin
      late_count[index]++;
      if (first_late[index] < 0) begin
        first_late[index] = edge_number;
      end
    end
  endfunction

  // Drive codes and trims must be 0 between the reset taking hold and the logic acting again
  function automatic void note_reset_value(int index, int edge_number, bit zero);
    bit in_reset;
    in_reset = edge_number >= DSP_KNOWN_EDGE
        && (dsp_release_edge < 0 || edge_number < dsp_release_edge + DSP_ACTIVE_EDGE);
    if (in_reset && !zero) begin
      nonzero_count[index]++;
      if (first_nonzero[index] < 0) begin
        first_nonzero[index] = edge_number;
      end
    end
  endfunction

  // SAMPLES
  // Every output is sampled in the middle of its clock's cycle, once all edges have settled.
  always @(negedge phy_refclk) begin
    note(ENC_CLK, clock_edges, $isunknown(enc_clk));
    if (dsp_fell) begin
      note(SCAN_OUT, dsp_edges, $isunknown(scan_out));
      for (int lane = 0; lane < 4; lane++) begin
        note(DRIVE + lane, dsp_edges, $isunknown(drive[lane]));
        note(TRIM + lane, dsp_edges, $isunknown(trim[lane]));
        note_reset_value(DRIVE + lane, dsp_edges, drive[lane] === '0);
        note_reset_value(TRIM + lane, dsp_edges, trim[lane] === '0);
      end
    end
  end

  always @(posedge phy_refclk) begin
    #(DSP_PERIOD / 4.0);
    note(ENC_CLK, clock_edges, $isunknown(enc_clk));
  end

  always @(negedge hclk) begin
    if (bus_fell) begin
      note(HREADYOUT, bus_edges, $isunknown(hreadyout));
      note(HRESP, bus_edges, $isunknown(hresp));
    end
  end

  // REPORT
  function automatic string reference(int index);
    if (index == ENC_CLK) begin
      return "phy_refclk edge";
    end
    if (index == HREADYOUT || index == HRESP) begin
      return "hclk edge";
    end
    return "dsp_clk edge";
  endfunction

  function automatic string event_of(int index);
    if (index == ENC_CLK) begin
      return "from time 0";
    end
    if (index == HREADYOUT || index == HRESP) begin
      return $sformatf("after hresetn fell, released at edge %0d", bus_release_edge);
    end
    return $sformatf("after dsp_rst_n fell, released at edge %0d", dsp_release_edge);
  endfunction

  int failures = 0;

  initial begin
    wait (dsp_release_edge >= 0 && bus_release_edge >= 0);
    repeat (AFTER_EDGES) @(posedge phy_refclk);
    @(negedge phy_refclk);
    #(DSP_PERIOD / 4.0);

    for (int index = 0; index < WATCHED; index++) begin
      if (last_edge[index] < required[index]) begin
        $display("FAIL %s: sampled only to %s %0d, required known from %0d", name[index], reference(index),
                 last_edge[index], required[index]);
        failures++;
      end else if (late_count[index] > 0) begin
        $display("FAIL %s: unknown at %s %0d %s (%0d samples), required known from %0d", name[index],
                 reference(index), first_late[index], event_of(index), late_count[index], required[index]);
        failures++;
      end else if (nonzero_count[index] > 0) begin
        $display("FAIL %s: not 0 in reset at %s %0d %s (%0d samples)", name[index], reference(index),
                 first_nonzero[index], event_of(index), nonzero_count[index]);
        failures++;
      end else if (last_unknown[index] < 0) begin
        $display("PASS %s: known at every %s %s, required from %0d, to edge %0d", name[index], reference(index),
                 event_of(index), required[index], last_edge[index]);
      end else begin
        $display("PASS %s: known from %s %0d %s, required from %0d, to edge %0d", name[index], reference(index),
                 last_unknown[index] + 1, event_of(index), required[index], last_edge[index]);
      end
    end

    // No reset value is specified for read data, so it is reported only
    $display("NOTE hrdata %s at the end", $isunknown(hrdata) ? "unknown" : "known");

    if (failures == 0) begin
      $display("RESET X CHECK PASS");
    end else begin
      $error("RESET X CHECK FAIL: %0d outputs", failures);
    end
    $finish;
  end

endmodule
