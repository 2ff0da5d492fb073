package dpd_phy_pkg;

  // DRIVE RECORD
  localparam int RING = 64;                   // edges kept
  longint unsigned edge_count = 0;            // dsp_clk rising edges so far, first is 1
  logic [767:0] drive_ring [RING][4];         // codes taken, by edge modulo RING
  longint unsigned drive_edge [RING];         // edge that wrote each slot
  logic [23:0] trim_now [4];                  // trims at the last edge

  // PHOTODIODE
  int unsigned delay_cycles = 0;              // from taking codes to presenting their sample
  int unsigned sample_position = 30;          // last symbol position the sample depends on
  int unsigned sample_seed = 0;
  bit samples_enabled = 1;                    // 0 holds pd_valid low
  longint unsigned sample_edge = 0;           // edge after which the last sample was presented
  logic [11:0] sample_now [4];

  // Weights of the four positions ending at sample_position, by segment
  function automatic int unsigned weight(int back, int segment);
    int unsigned table_of [4][4] = '{'{97, 89, 83, 79}, '{53, 47, 43, 41}, '{29, 23, 19, 17}, '{13, 11, 7, 5}};
    return table_of[back][segment];
  endfunction

  // Photodiode level of one lane for the codes taken at one edge
  function automatic logic [11:0] sample_of(logic [767:0] codes, int lane, int position, int seed);
    int unsigned total;
    total = seed + lane * 419 + 1;
    for (int back = 0; back < 4; back++) begin
      int p;
      p = position - back;
      if (p >= 0 && p < 48) begin
        for (int segment = 0; segment < 4; segment++) begin
          total += codes[(segment * 48 + p) * 4 +: 4] * weight(back, segment);
        end
      end
    end
    return total[11:0];
  endfunction

endpackage
