// Map-set store with its staging, shadow and swap control.
module dpd_map_store
  import dpd_pkg::*;
#(
  parameter int MAP_SETS = 64,
  localparam int SET_BITS = $clog2(MAP_SETS)
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // REQUESTS FROM THE LANE REGISTERS
  input  logic                     word_write,      // map-set word write
  input  logic                     word_read,       // map-set word read
  input  logic                     next_write,      // MAP_NEXT write
  input  logic                     register_select, // request is for a lane register
  input  logic [SET_BITS+2:0]      word_address,    // set * 8 + word
  input  logic [31:0]              write_data,
  output logic                     write_done,
  output logic                     read_done,
  output logic [31:0]              read_data,

  // SWAP
  input  logic                     frame_start,     // sof in the lane input register
  output logic                     swap_late,       // swap a cycle after the frame start
  output map_set_t                 swap_map,        // the shadow map as it was at the swap
  output logic [SET_BITS-1:0]      next_set,        // MAP_NEXT
  output logic [SET_BITS-1:0]      active_set,
  output logic                     default_active,
  output logic                     armed,

  // MAP SET OF THE LANE INPUT CYCLE
  output logic [SET_BITS-1:0]      coded_set,
  output logic                     coded_default
);

  logic [MAP_WORDS-2:0][31:0] staging;
  logic [MAP_WORD_BITS-1:0] sram_read_data;
  logic [2:0] word;
  logic commit;
  logic sram_enable;
  logic [SET_BITS-1:0] sram_address;
  logic read_pending;
  logic [MAP_WORDS-1:0] read_word;    // one-hot word of a read
  logic fetch_pending;
  map_set_t fetched_map;
  map_set_t shadow_map;
  logic swap;
  logic fetch_late;
  map_set_t shadow_prev;

  assign word = word_address[2:0];
  assign commit = word_write && word == 3'd7;

  // STAGING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging <= '0;
    end else if (word_write && !commit) begin
      staging[word] <= write_data;
    end
  end

  // SRAM PORT
  // Every access comes from the single outstanding lane register request, so
  // a commit, a word read and a MAP_NEXT read-ahead never meet on the port.
  // Only MAP_NEXT among the lane registers reaches the port, so the region
  // alone selects the address and keeps the decode off the address pins.
  assign sram_enable = commit || word_read || next_write;
  assign sram_address = register_select ? write_data[SET_BITS-1:0] : word_address[SET_BITS+2:3];

`ifdef DPD_M256
  dpd_sram_256x256 u_sram (
`else
  dpd_sram_64x256 u_sram (
`endif
    .clk   (clk),
    .ce    (sram_enable),
    .we    (commit),
    .addr  (sram_address),
    .wdata ({write_data, staging}),
    .rdata (sram_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      fetch_pending <= 1'b0;
    end else begin
      read_pending <= word_read;
      fetch_pending <= next_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_word <= '0;
    end else if (word_read) begin
      for (int index = 0; index < MAP_WORDS; index++) begin
        read_word[index] <= word == 3'(index);
      end
    end
  end

  // RESPONSES
  assign read_done = read_pending;
  assign write_done = word_write || fetch_pending;

  always_comb begin
    read_data = '0;
    for (int index = 0; index < MAP_WORDS; index++) begin
      read_data |= {32{read_word[index]}} & sram_read_data[32 * index +: 32];
    end
  end

  // SHADOW
  always_comb begin
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      for (int entry = 0; entry < MAP_ENTRIES; entry++) begin
        fetched_map[segment][entry] = sram_read_data[segment * SEGMENT_MAP_BITS + entry * CODE_BITS +: CODE_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_map <= '0;
      next_set <= '0;
    end else if (fetch_pending) begin
      shadow_map <= fetched_map;
      next_set <= write_data[SET_BITS-1:0];
    end
  end

  // SWAP AT THE FRAME BOUNDARY
  // A read-ahead that lands on the swap edge arms the new set after the
  // swap has taken the old shadow.
  assign swap = frame_start && armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (fetch_pending) begin
      armed <= 1'b1;
    end else if (swap) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_set <= '0;
      default_active <= 1'b1;
    end else if (swap) begin
      active_set <= next_set;
      default_active <= 1'b0;
    end
  end

  // LATE SWAP
  // The lookup works a stage behind the frame start, so its copies load a cycle after the swap. A fetch in
  // the swap cycle has replaced the shadow map by then, so the map that it replaced is kept for that load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_late <= 1'b0;
      fetch_late <= 1'b0;
    end else begin
      swap_late <= swap;
      fetch_late <= fetch_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_prev <= '0;
    end else if (fetch_pending) begin
      shadow_prev <= shadow_map;
    end
  end

  assign swap_map = fetch_late ? shadow_prev : shadow_map;

  assign coded_set = swap ? next_set : active_set;
  assign coded_default = default_active && !swap;

endmodule
