// Behavioural transmit PHY that records drive codes and plays photodiode samples for the testbench.
module dpd_txphy (
  input  logic         ref_clk,
  output logic         dsp_clk,
  input  logic [767:0] drv_l0,
  input  logic [767:0] drv_l1,
  input  logic [767:0] drv_l2,
  input  logic [767:0] drv_l3,
  input  logic [23:0]  trim_l0,
  input  logic [23:0]  trim_l1,
  input  logic [23:0]  trim_l2,
  input  logic [23:0]  trim_l3,
  output logic [11:0]  pd_l0,
  output logic [11:0]  pd_l1,
  output logic [11:0]  pd_l2,
  output logic [11:0]  pd_l3,
  output logic         pd_valid_l0,
  output logic         pd_valid_l1,
  output logic         pd_valid_l2,
  output logic         pd_valid_l3
);

  localparam int HISTORY = 1024;              // covers every CAL_DELAY

  logic [11:0] level_history [HISTORY][4];    // sample of the codes taken at each edge
  logic [767:0] taken [4];
  logic [11:0] level [4];
  logic present;
  longint unsigned edge_number;
  int unsigned slot;

  initial begin
    dsp_clk = 1'b0;
    {pd_l0, pd_l1, pd_l2, pd_l3} = '0;
    {pd_valid_l0, pd_valid_l1, pd_valid_l2, pd_valid_l3} = '0;
    for (int index = 0; index < HISTORY; index++) begin
      for (int lane = 0; lane < 4; lane++) begin
        level_history[index][lane] = '0;
      end
    end
  end

  // CODES TAKEN JUST BEFORE THE EDGE
  always @(posedge ref_clk) begin
    dpd_phy_pkg::edge_count = dpd_phy_pkg::edge_count + 1;
    edge_number = dpd_phy_pkg::edge_count;
    taken[0] = drv_l0;
    taken[1] = drv_l1;
    taken[2] = drv_l2;
    taken[3] = drv_l3;

    slot = int'(edge_number % dpd_phy_pkg::RING);
    dpd_phy_pkg::drive_edge[slot] = edge_number;
    for (int lane = 0; lane < 4; lane++) begin
      dpd_phy_pkg::drive_ring[slot][lane] = taken[lane];
      level_history[edge_number % HISTORY][lane] = dpd_phy_pkg::sample_of(taken[lane], lane,
          dpd_phy_pkg::sample_position, dpd_phy_pkg::sample_seed);
    end
    dpd_phy_pkg::trim_now[0] = trim_l0;
    dpd_phy_pkg::trim_now[1] = trim_l1;
    dpd_phy_pkg::trim_now[2] = trim_l2;
    dpd_phy_pkg::trim_now[3] = trim_l3;

    // SAMPLE EVERY EIGHTH EDGE
    present = ((edge_number % 8) == 0) && dpd_phy_pkg::samples_enabled;
    if (present) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (edge_number > dpd_phy_pkg::delay_cycles) begin
          level[lane] = level_history[(edge_number - dpd_phy_pkg::delay_cycles) % HISTORY][lane];
        end else begin
          level[lane] = '0;
        end
        dpd_phy_pkg::sample_now[lane] = level[lane];
      end
      dpd_phy_pkg::sample_edge = edge_number;
    end

    dsp_clk <= 1'b1;

    // Outputs switch 150 ps after the clock pin, so the lanes take them on the next edge
    #0.15;
    if (present) begin
      pd_l0 = level[0];
      pd_l1 = level[1];
      pd_l2 = level[2];
      pd_l3 = level[3];
    end
    pd_valid_l0 = present;
    pd_valid_l1 = present;
    pd_valid_l2 = present;
    pd_valid_l3 = present;
  end

  always @(negedge ref_clk) begin
    dsp_clk <= 1'b0;
  end

endmodule
