// AHB-Lite slave that carries register transfers to the dsp_clk engine.
module dpd_ahb_slave #(
  parameter int MAP_SETS = 64,
  localparam int ADDR_BITS = (MAP_SETS > 64) ? 17 : 16
) (
  input  logic        clk,
  input  logic        rst_n,          // synchronous, from the hclk reset synchronizer
  input  logic        bus_reset_n,    // hresetn itself
  input  logic        test_mode,
  input  logic        dsp_logic_rst_n, // dsp_clk domain's registered reset

  // AHB-LITE
  input  logic        hsel,
  input  logic [ADDR_BITS-1:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // HANDSHAKE TO THE ENGINE
  output logic        req,
  output logic [ADDR_BITS-1:2] held_addr,
  output logic        held_write,
  output logic [31:0] held_wdata,
  output logic        held_valid,
  input  logic        ack,
  input  logic        engine_idle,
  input  logic [31:0] rsp_data,
  input  logic        rsp_error
);

  import dpd_top_pkg::*;

  typedef enum logic [1:0] {
    S_IDLE,
    S_WAIT,
    S_ERROR
  } state_t;

  state_t state;

  // RESPONSE
  // hreadyout and hresp are coded in two flops, hresp itself and ready_code, which is set where
  // hreadyout equals hresp (a wait state and an ERROR's second cycle). The reset value, OKAY,
  // differs from an ERROR's first cycle and from a wait state in one flop each.
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_ERROR_FIRST = 2'b01;
  localparam logic [1:0] RESPONSE_WAIT = 2'b10;
  localparam logic [1:0] RESPONSE_ERROR_SECOND = 2'b11;

  logic ready_code;

  logic dsp_ready;
  logic dsp_ready_async;   // falls as soon as the dsp domain enters reset
  logic ack_sync;
  logic idle_sync;

  logic        rst_n_previous;   // reset as seen at the last edge
  logic        reset_hold;       // a transfer is held in reset, taken after hresetn rose
  logic        reset_take;
  logic        held_busy;        // the engine may still take the held registers

  logic [ADDR_BITS-1:2] pending_addr;
  logic        pending_write;

  logic [16:0] address;   // haddr, bit 16 low in the base
  logic transfer;
  logic size_error;
  logic is_status;
  logic global_mapped;
  logic global_read_only;
  logic lane_mapped;
  logic lane_read_only;
  logic map_region;
  logic capture_region;
  logic accum_region;
  logic buffer_region;
  logic mapped;
  logic read_only;
  logic local_error;
  logic handshake_idle;

  // CROSSINGS FROM DSP_CLK
  // The dsp domain's reset clears this synchronizer at once, so even a single-cycle reset is seen.
  dpd_reset_sync u_dsp_ready_sync (
    .clk       (clk),
    .rst_in_n  (dsp_logic_rst_n),
    .test_mode (test_mode),
    .rst_out_n (dsp_ready_async)
  );

  // That clear is asynchronous to hclk, and several registers below decide on dsp_ready, so it
  // passes two more stages first. They have no reset, since dsp_ready keeps its value through
  // an hclk reset.
  dpd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_dsp_ready_hold (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (dsp_ready_async),
    .q     (dsp_ready)
  );

  dpd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  dpd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_idle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (engine_idle),
    .q     (idle_sync)
  );

  // ADDRESS PHASE DECODE
  assign transfer = hsel && hready && htrans[1];
  assign size_error = (hsize > 3'd2) || (hwrite && (hsize != 3'd2));
  assign address = 17'(haddr);
  assign is_status = (address[16:8] == 9'h000) && (address[7:2] == 6'h3F);
  assign global_mapped = (address[16:8] == 9'h000) && (address[7:5] == 3'd0);
  assign global_read_only = (address[4:2] == REG_ID) || (address[4:2] == REG_CAL_STATUS);
  assign lane_mapped = (address[16:8] == 9'h001) && (address[5:2] <= LANE_REG_LAST);
  assign lane_read_only = (address[5:2] == LANE_REG_MAP_ACTIVE) || (address[5:2] == LANE_REG_STATUS);
  assign capture_region = (address[16:14] == 3'b001);
  assign accum_region = (address[16:13] == 4'b0100);
  assign buffer_region = (address[16:10] == 7'b0101000);

  // The derivative moves the map sets to 0x10000 to 0x17FFF and leaves the base's window unmapped
  if (MAP_SETS > 64) begin : g_map_high
    assign map_region = (address[16:15] == 2'b10);
  end else begin : g_map_low
    assign map_region = (address[16:12] == 5'h01) || (address[16:12] == 5'h02);
  end
  assign mapped = is_status || global_mapped || lane_mapped || map_region
               || capture_region || accum_region || buffer_region;
  assign read_only = is_status || (global_mapped && global_read_only) || (lane_mapped && lane_read_only)
                  || capture_region || buffer_region;
  assign local_error = size_error || !mapped || (hwrite && read_only) || (!dsp_ready && !is_status);

  // Requests rise only after the engine has dropped its acknowledge and reports idle
  assign handshake_idle = !req && !ack_sync && idle_sync;

  // TRANSFER CONTROL
  // The synchronized reset ends two or three edges after hresetn rises, while the master may
  // start a transfer at once. Such a transfer is taken during reset and held with wait states
  // until the reset ends, so it is neither lost nor answered unserved. An address phase seen at
  // the first reset edge is never taken. It was issued before hresetn fell, by a master that the
  // same reset has cleared, so its write data may never be driven.
  // reset_hold records a transfer held in reset. hresetn clears it directly, so such a transfer
  // is dropped at the first edge after hresetn falls again, and no wait from before a reset, or
  // from power-up, is carried through it. At every reset edge state and the response are set
  // from the transfer at that edge, from reset_hold, and from the bus.
  // An ERROR started before the reset, or taken with hresetn low, cannot be recorded in
  // reset_hold, so its second cycle follows wherever the bus shows the first: hready low with
  // hreadyout 0 and hresp 1. This is the only way a power-up state reaches the response, and
  // with hready high it does not.
  // hresetn reaches this reset at once, so at the edge where it falls each flop may take its
  // reset value or its next one. A wait state or an ERROR's first cycle differs from OKAY in
  // one flop, so the bus sees it or OKAY. An ERROR's second cycle, which differs in both,
  // comes next only after the first on the bus, where the reset gives it too. So an ERROR's
  // second cycle never comes without its first.
  always_ff @(posedge clk) begin
    rst_n_previous <= rst_n;
  end

  assign reset_take = transfer && !rst_n_previous;

  always_ff @(posedge clk or negedge bus_reset_n) begin
    if (!bus_reset_n) begin
      reset_hold <= 1'b0;
    end else if (!rst_n) begin
      reset_hold <= (reset_take && !local_error && !is_status) || (reset_hold && (state == S_WAIT));
    end else begin
      reset_hold <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req <= 1'b0;
      if (!hready && ({ready_code, hresp} == RESPONSE_ERROR_FIRST)) begin
        state <= S_IDLE;
        {ready_code, hresp} <= RESPONSE_ERROR_SECOND;
      end else if (reset_take && local_error) begin
        state <= S_ERROR;
        {ready_code, hresp} <= RESPONSE_ERROR_FIRST;
      end else if (reset_take && !is_status) begin
        state <= S_WAIT;
        {ready_code, hresp} <= RESPONSE_WAIT;
      end else if (reset_hold && (state == S_WAIT)) begin
        state <= S_WAIT;
        {ready_code, hresp} <= RESPONSE_WAIT;
      end else begin
        state <= S_IDLE;
        {ready_code, hresp} <= RESPONSE_OKAY;
      end
    end else begin
      case (state)
        S_IDLE: begin
          {ready_code, hresp} <= RESPONSE_OKAY;
          if (transfer && local_error) begin
            state <= S_ERROR;
            {ready_code, hresp} <= RESPONSE_ERROR_FIRST;
          end else if (transfer && !is_status) begin
            state <= S_WAIT;
            {ready_code, hresp} <= RESPONSE_WAIT;
          end
        end

        S_WAIT: begin
          if (!dsp_ready) begin
            state <= S_ERROR;
            {ready_code, hresp} <= RESPONSE_ERROR_FIRST;
            req <= 1'b0;
          end else if (req && ack_sync) begin
            req <= 1'b0;
            if (rsp_error) begin
              state <= S_ERROR;
              {ready_code, hresp} <= RESPONSE_ERROR_FIRST;
            end else begin
              state <= S_IDLE;
              {ready_code, hresp} <= RESPONSE_OKAY;
            end
          end else if (handshake_idle && !held_busy) begin
            req <= 1'b1;
          end
        end

        S_ERROR: begin
          state <= S_IDLE;
          {ready_code, hresp} <= RESPONSE_ERROR_SECOND;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  assign hreadyout = ready_code ~^ hresp;

  // PENDING TRANSFER
  always_ff @(posedge clk) begin
    if ((state != S_WAIT) && transfer) begin
      pending_addr <= haddr[ADDR_BITS-1:2];
      pending_write <= hwrite;
    end
  end

  // HELD REQUEST
  // No reset: loaded at every edge of a wait while req is low and the engine cannot take them,
  // and so at the edge that raises req. The enable reads only registers that no reset changes
  // between edges, so at the edge where the slave's reset begins they load whole or not at
  // all. A request that ends without its acknowledge, at a reset or as dsp_ready falls, may
  // still be taken by the engine after it has fallen, so held_busy keeps the registers until
  // the engine is seen idle again.
  // held_valid takes undelayed whether either domain has entered reset. dsp_ready lags a dsp
  // reset by two edges, and a request raised in that time would be served by an engine that
  // has already left a short reset. A request raised at the edge where the slave's own reset
  // begins lasts one cycle, after the master may have dropped its write data. The engine reads
  // held_valid only with the other held registers, long after it has settled, and leaves a
  // request raised with it low unanswered.
  always_ff @(posedge clk) begin
    if (rst_n && (state == S_WAIT) && req && ack_sync) begin
      held_busy <= 1'b0;
    end else begin
      held_busy <= req || (held_busy && !handshake_idle);
    end
  end

  always_ff @(posedge clk) begin
    if ((state == S_WAIT) && !req && !held_busy) begin
      held_addr <= pending_addr;
      held_write <= pending_write;
      held_wdata <= hwdata;
      held_valid <= dsp_ready_async && rst_n;
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if ((state == S_IDLE) && transfer && is_status) begin
      hrdata <= {31'd0, dsp_ready};
    end else if ((state == S_WAIT) && dsp_ready && req && ack_sync) begin
      hrdata <= rsp_data;
    end
  end

endmodule
