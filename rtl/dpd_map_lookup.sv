// One copy of the active map and the lookup of its twelve symbol positions.
module dpd_map_lookup
  import dpd_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst_n,
  input  logic                                                swap,        // load the shadow map
  input  map_set_t                                            shadow_map,
  input  logic [COPY_SYMBOLS-1:0][INDEX_BITS-1:0]             index,
  output logic [SEGMENTS-1:0][COPY_SYMBOLS-1:0][CODE_BITS-1:0] code
);

  map_set_t active_map;
  logic [SEGMENTS-1:0][COPY_SYMBOLS-1:0][CODE_BITS-1:0] code_next;
  logic [COPY_SYMBOLS-1:0][MAP_ENTRIES-1:0] entry_select;

  // ACTIVE MAP COPY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_map <= linear_map();
    end else if (swap) begin
      active_map <= shadow_map;
    end
  end

  // ENTRY DECODE
  always_comb begin
    for (int position = 0; position < COPY_SYMBOLS; position++) begin
      for (int entry = 0; entry < MAP_ENTRIES; entry++) begin
        entry_select[position][entry] = index[position] == INDEX_BITS'(entry);
      end
    end
  end

  // LOOKUP
  always_comb begin
    code_next = '0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      for (int position = 0; position < COPY_SYMBOLS; position++) begin
        for (int entry = 0; entry < MAP_ENTRIES; entry++) begin
          code_next[segment][position] |= {CODE_BITS{entry_select[position][entry]}} & active_map[segment][entry];
        end
      end
    end
  end

  // LOOKUP REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code <= '0;
    end else begin
      code <= code_next;
    end
  end

endmodule
