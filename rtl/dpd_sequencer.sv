// Calibration run sequencer: windows, hold flags and capture starts.
module dpd_sequencer (
  input  logic             clk,
  input  logic             rst_n,

  // SETTINGS AND STROBES
  input  logic             start_run,
  input  logic             stop_run,
  input  logic [15:0]      cal_windows,
  input  logic             capture_hold_enable,
  input  logic [2:0]       hold_clear,
  input  logic             capture_read_busy,

  // LANE CAPTURE
  output logic [3:0]       cap_start,
  output logic [3:0][7:0]  cap_window,

  // CORRELATOR
  output logic             window_start,
  output logic             window_half,
  output logic [9:0]       window_number,
  input  logic             window_filled,
  input  logic             correlation_done,

  // STATUS
  output logic             run_active,
  output logic             run_waiting,
  output logic             capture_active,
  output logic             capture_cycle,      // the ingress register holds a window cycle
  output logic             correlating,
  output logic [7:0]       windows_done,
  output logic [2:0]       hold_flags
);

  import dpd_top_pkg::*;

  typedef enum logic [1:0] {
    Q_IDLE,
    Q_WAIT,
    Q_CAPTURE,
    Q_CORRELATE
  } state_t;

  state_t state;

  logic        stop_pending;
  logic [15:0] window_count;
  logic        run_complete;
  logic        blocked;
  logic [8:0]  capture_remaining;

  assign run_complete = stop_pending || ((cal_windows != 16'd0) && (window_count >= cal_windows));
  assign blocked = hold_flags[{1'b0, window_number[0]}] || (capture_hold_enable && hold_flags[2])
                || capture_read_busy;

  assign window_half = window_number[0];
  assign windows_done = window_count[7:0];
  assign run_waiting = (state == Q_WAIT) && blocked;
  assign correlating = (state == Q_CORRELATE);
  assign capture_active = (capture_remaining != 9'd0);
  assign capture_cycle = (capture_remaining <= 9'(CAPTURE_CYCLE_FIRST))
                      && (capture_remaining >= 9'(CAPTURE_CYCLE_LAST));

  // RUN CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= Q_IDLE;
      run_active <= 1'b0;
      stop_pending <= 1'b0;
      window_count <= 16'd0;
      window_number <= 10'd0;
      window_start <= 1'b0;
    end else begin
      window_start <= 1'b0;
      if (stop_run && run_active) begin
        stop_pending <= 1'b1;
      end
      case (state)
        Q_IDLE: begin
          if (start_run) begin
            state <= Q_WAIT;
            run_active <= 1'b1;
            stop_pending <= stop_run;
            window_count <= 16'd0;
            window_number <= 10'd0;
          end
        end

        Q_WAIT: begin
          if (run_complete) begin
            state <= Q_IDLE;
            run_active <= 1'b0;
            stop_pending <= 1'b0;
          end else if (!blocked) begin
            state <= Q_CAPTURE;
            window_start <= 1'b1;
          end
        end

        Q_CAPTURE: begin
          if (window_filled) begin
            state <= Q_CORRELATE;
          end
        end

        Q_CORRELATE: begin
          if (correlation_done) begin
            state <= Q_WAIT;
            window_count <= window_count + 16'd1;
            window_number <= window_number + 10'd1;
          end
        end

        default: begin
          state <= Q_IDLE;
        end
      endcase
    end
  end

  // CAPTURE START
  // Every lane gets its own copy, loaded in the same cycle as window_start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_start <= 4'd0;
    end else begin
      cap_start <= {4{(state == Q_WAIT) && !run_complete && !blocked}};
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_cap_window
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cap_window[lane] <= 8'd0;
      end else if ((state == Q_WAIT) && !run_complete && !blocked) begin
        cap_window[lane] <= window_number[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_remaining <= 9'd0;
    end else if ((state == Q_WAIT) && !run_complete && !blocked) begin
      capture_remaining <= 9'(CAPTURE_SPAN);
    end else if (capture_active) begin
      capture_remaining <= capture_remaining - 9'd1;
    end
  end

  // HOLD FLAGS
  // A flag set by a completed window wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_flags <= 3'd0;
    end else begin
      hold_flags <= hold_flags & ~hold_clear;
      if ((state == Q_CAPTURE) && window_filled) begin
        hold_flags[{1'b0, window_half}] <= 1'b1;
        if (capture_hold_enable) begin
          hold_flags[2] <= 1'b1;
        end
      end
    end
  end

endmodule
