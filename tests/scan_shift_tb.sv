// Shift test of the scan chains of a stitched netlist, with lengths and polarities taken from its trace.
module scan_shift_tb;
  import scan_chains_pkg::*;

  localparam realtime PERIOD = 10ns;          // shift at 100 MHz
  localparam int PATTERN_BITS = 128;
  localparam int REPORTED = 4;                // wrong bits printed a chain

  logic clock;
  logic [PORTS-1:0] scan_in;
  logic [PORTS-1:0] scan_out;

  // DESIGN
  // Shift mode: test_mode and scan_en high, the chains clocked from the scan clock, every other input low.
  // The base's cells and the derivative's have the same ports.
`define SCAN_TOP_PORTS \
  .phy_refclk  (1'b0), \
  .dsp_rst_n   (1'b1), \
  .enc_clk     (), \
  .in_l0_data  ('0), \
  .in_l0_valid (1'b0), \
  .in_l1_data  ('0), \
  .in_l1_valid (1'b0), \
  .in_l2_data  ('0), \
  .in_l2_valid (1'b0), \
  .in_l3_data  ('0), \
  .in_l3_valid (1'b0), \
  .in_sof      (1'b0), \
  .hclk        (1'b0), \
  .hresetn     (1'b1), \
  .hsel        (1'b0), \
  .haddr       ('0), \
  .htrans      ('0), \
  .hwrite      (1'b0), \
  .hsize       ('0), \
  .hburst      ('0), \
  .hprot       ('0), \
  .hmastlock   (1'b0), \
  .hwdata      ('0), \
  .hready      (1'b1), \
  .hrdata      (), \
  .hreadyout   (), \
  .hresp       (), \
  .scan_clk    (clock), \
  .test_mode   (1'b1), \
  .scan_en     (1'b1), \
  .scan_in     (scan_in), \
  .scan_out    (scan_out)

`define SCAN_LANE_PORTS \
  .clk          (clock), \
  .rst_n        (1'b1), \
  .sym_data     ('0), \
  .sym_valid    (1'b0), \
  .sym_sof      (1'b0), \
  .cfg_req      (1'b0), \
  .cfg_write    (1'b0), \
  .cfg_addr     ('0), \
  .cfg_wdata    ('0), \
  .cfg_ack      (), \
  .cfg_rdata    (), \
  .cap_start    (1'b0), \
  .cap_window   ('0), \
  .ctx_req      (1'b0), \
  .ctx_addr     ('0), \
  .ctx_pos      ('0), \
  .ctx_valid    (), \
  .ctx_data     (), \
  .cal_sample   (), \
  .cal_valid    (), \
  .phy_drv      (), \
  .phy_trim     (), \
  .phy_pd       ('0), \
  .phy_pd_valid (1'b0), \
  .test_mode    (1'b1), \
  .scan_en      (1'b1), \
  .scan_in      (scan_in), \
  .scan_out     (scan_out)

  if (TOP == "dpd_top") begin : g_top
    dpd_top dut (`SCAN_TOP_PORTS);
  end else if (TOP == "dpd_top_m256") begin : g_top_m256
    dpd_top_m256 dut (`SCAN_TOP_PORTS);
  end else if (TOP == "dpd_lane_m256") begin : g_lane_m256
    dpd_lane_m256 dut (`SCAN_LANE_PORTS);
  end else begin : g_lane
    dpd_lane dut (`SCAN_LANE_PORTS);
  end

  `undef SCAN_TOP_PORTS
  `undef SCAN_LANE_PORTS

  // PATTERN
  // Alternating bits, a walking one, a walking zero and pseudo-random bits, each placed differently in every
  // chain, so that a chain one flop short or long, or fed from another chain, shows at the output.
  function automatic logic pattern_bit(int chain, int index);
    logic [31:0] state;
    if (index < 0 || index >= PATTERN_BITS) begin
      return 1'b0;
    end
    if (index < 32) begin
      return logic'((index + chain) % 2);
    end
    if (index < 64) begin
      return index == 36 + chain % 16;
    end
    if (index < 96) begin
      return index != 68 + chain % 16;
    end
    state = 32'hACE1_0000 ^ 32'(chain + 1);
    for (int step = 96; step <= index; step++) begin
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    end
    return state[0];
  endfunction

  // SHIFT AND COMPARE
  // After shift n, scan_out of a chain of length L shows the bit that entered at shift n - L, inverted if the
  // chain inverts.
  int longest;
  int wrong [COUNT];
  int compared [COUNT];
  int failures;
  logic expected;

  initial begin
    longest = 0;
    for (int index = 0; index < COUNT; index++) begin
      wrong[index] = 0;
      compared[index] = 0;
      if (LENGTH[index] > longest) begin
        longest = LENGTH[index];
      end
    end

    clock = 1'b0;
    scan_in = '0;
    for (int shift = 0; shift < longest + PATTERN_BITS; shift++) begin
      for (int index = 0; index < COUNT; index++) begin
        scan_in[CHAIN[index]] = pattern_bit(CHAIN[index], shift);
      end
      #(PERIOD / 2);
      clock = 1'b1;
      #(PERIOD / 2);
      clock = 1'b0;

      for (int index = 0; index < COUNT; index++) begin
        if (shift + 1 >= LENGTH[index] && shift + 1 - LENGTH[index] < PATTERN_BITS) begin
          expected = pattern_bit(CHAIN[index], shift + 1 - LENGTH[index]) ^ INVERTS[index];
          compared[index]++;
          if (scan_out[CHAIN[index]] !== expected) begin
            wrong[index]++;
            if (wrong[index] <= REPORTED) begin
              $display("NOTE chain %0d: after shift %0d scan_out[%0d] is %b, expected %b (pattern bit %0d)",
                       CHAIN[index], shift + 1, CHAIN[index], scan_out[CHAIN[index]], expected,
                       shift + 1 - LENGTH[index]);
            end
          end
        end
      end
    end

    // REPORT
    failures = 0;
    for (int index = 0; index < COUNT; index++) begin
      if (wrong[index] > 0 || compared[index] != PATTERN_BITS) begin
        $display("FAIL chain %0d: %0d of %0d pattern bits wrong at scan_out[%0d], chain of %0d flops, %s",
                 CHAIN[index], wrong[index], compared[index], CHAIN[index], LENGTH[index],
                 INVERTS[index] ? "inverting" : "not inverting");
        failures++;
      end else begin
        $display("PASS chain %0d: %0d pattern bits out at scan_out[%0d] after exactly %0d shifts, %s",
                 CHAIN[index], PATTERN_BITS, CHAIN[index], LENGTH[index],
                 INVERTS[index] ? "inverted" : "not inverted");
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d chains", failures);
    end
    $finish;
  end

endmodule
