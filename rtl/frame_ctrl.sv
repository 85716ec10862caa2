// -----------------------------------------------------------------------------
// frame_ctrl.sv             enable, windows, frames and bank clears
// -----------------------------------------------------------------------------
module frame_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // configuration
  input  logic             enable,
  input  logic             export_arm,
  input  logic [19:0]      window,
  input  logic [7:0]       stack_short,
  input  logic [7:0]       stack_long,
  output logic             export_taken,

  // status
  output logic             busy,
  output logic             clearing,
  output logic [23:0]      frame_count,
  output logic [15:0]      overrun_total,

  // accumulation
  output logic             enable_start,
  output logic             window_open,
  output logic             window_close,
  output logic             acc_pair,
  output logic [1:0]       clear_pair,
  output logic [8:0]       clear_addr,
  input  logic             acc_idle,
  input  logic [31:0]      closed_dropped,
  input  logic [1:0]       pair_sat,

  // correlator and mask ring
  output logic             pass_start,
  output logic             pass_export,
  input  logic             reads_done,
  input  logic             export_cut_event,
  input  logic             corr_busy,
  output logic             ring_rewind,
  input  logic             ring_busy,

  // back end
  output logic             enable_clear,
  input  logic             sky_clear_done,
  output logic             frame_start,
  output logic             frame_abort,
  input  logic             frame_done,
  output logic [23:0]      frame_number,
  output logic [2:0]       frame_first,
  output logic [2:0]       frame_closing,
  output logic             frame_export,
  output logic             prev_overrun,
  output logic             prev_export_cut,
  output logic [31:0]      window_dropped,
  output logic             window_shadow_sat
);

  // ---------------------------------------------------------------------------
  // Frame sequence after a close, cycle 0 being the first cycle of the next
  // window: overrun check in cycle 0 and abort in cycle 1, pass start in
  // cycle 2 so that pass 0 presents its first read in cycle 5, frame info in
  // cycle 4 once the flags of the last event have landed, frame start in 5.
  // Cycle 5 is six cycles after the close cycle C, the last of the window,
  // and the first free cycle after the last event's write at C+5.
  // ---------------------------------------------------------------------------
  localparam int PASS_CYCLE  = 2;
  localparam int START_CYCLE = 5;

  logic       enable_q;
  logic       busy_core;
  logic       busy_core_q;
  logic       start;

  logic       init_active;
  logic       sweep_active;
  logic       sweep_last;

  logic [19:0] window_m1;
  logic [19:0] timer;
  logic        timer_last;
  logic        close;

  logic [START_CYCLE:0] close_d;
  logic                 ignore_done;

  logic        frame_pending;
  logic        abort_next;
  logic        cut_seen;

  logic [7:0]  short_m1;
  logic [7:0]  long_m1;
  logic [7:0]  short_count;
  logic [7:0]  long_count;

  logic [23:0] next_number;
  logic [2:0]  next_first;
  logic [2:0]  next_closing;
  logic        next_export;
  logic        next_overrun;

  // ---------------------------------------------------------------------------
  // Enable
  // ---------------------------------------------------------------------------
  assign start = enable && !enable_q && !busy_core_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q     <= 1'b0;
      busy_core_q  <= 1'b0;
      enable_start <= 1'b0;
      enable_clear <= 1'b0;
      ring_rewind  <= 1'b0;
    end else begin
      enable_q     <= enable;
      busy_core_q  <= busy_core;
      enable_start <= start;
      enable_clear <= start;
      ring_rewind  <= start;
    end
  end

  // ---------------------------------------------------------------------------
  // Clear sweeps: all four banks after enable, the frozen pair after the passes
  // ---------------------------------------------------------------------------
  logic sweep_clk;

  assign sweep_last = &clear_addr;

  clk_gate u_sweep_gate (
    .clk         (clk),
    .enable      (enable_start || reads_done || sweep_active),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      clear_pair   <= '0;
      clear_addr   <= '0;
    end else if (enable_start) begin
      sweep_active <= 1'b1;
      clear_pair   <= 2'b11;
      clear_addr   <= '0;
    end else if (reads_done) begin
      sweep_active <= 1'b1;
      clear_pair   <= acc_pair ? 2'b01 : 2'b10;
      clear_addr   <= '0;
    end else if (sweep_active) begin
      clear_addr <= clear_addr + 9'd1;
      if (sweep_last) begin
        sweep_active <= 1'b0;
        clear_pair   <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window timer and pair swap
  // ---------------------------------------------------------------------------
  assign close        = window_open && timer_last && enable;
  assign window_close = close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b0;
      window_open <= 1'b0;
      acc_pair    <= 1'b0;
      timer       <= '0;
      timer_last  <= 1'b0;
    end else begin
      if (enable_start) begin
        init_active <= 1'b1;
        acc_pair    <= 1'b0;
      end else if (init_active && !sweep_active && !ring_busy && sky_clear_done) begin
        init_active <= 1'b0;
        window_open <= enable;
        timer       <= window_m1;
        timer_last  <= 1'b0;
      end else if (window_open) begin
        if (!enable) begin
          window_open <= 1'b0;
        end else if (timer_last) begin
          acc_pair   <= !acc_pair;
          timer      <= window_m1;
          timer_last <= 1'b0;
        end else begin
          timer      <= timer - 20'd1;
          timer_last <= (timer == 20'd1);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window and stack lengths minus one
  // ---------------------------------------------------------------------------
  // The register file takes a configuration write only while busy is 0, so
  // window and stack can change only in a cycle after busy_core was 0.
  logic config_clk;

  clk_gate u_config_gate (
    .clk         (clk),
    .enable      (!busy_core_q),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_m1 <= '0;
      short_m1  <= '0;
      long_m1   <= '0;
    end else begin
      window_m1 <= window - 20'd1;
      short_m1  <= stack_short - 8'd1;
      long_m1   <= stack_long - 8'd1;
    end
  end

  config_held_while_busy: assert property (
    @(posedge clk) busy_core_q |-> $stable({window, stack_short, stack_long})
  );

  // ---------------------------------------------------------------------------
  // Frame numbers and stack position, taken at the close
  // ---------------------------------------------------------------------------
  // Everything from here to the frame info moves only at an enable, a close
  // and the cycles of the frame sequence after it.
  logic frame_clk;

  clk_gate u_frame_gate (
    .clk         (clk),
    .enable      (enable_start || close || (|close_d)),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (frame_clk)
  );

  logic short_first;
  logic short_closing;
  logic long_first;
  logic long_closing;

  assign short_first   = (short_count == 8'd0);
  assign short_closing = (short_count == short_m1);
  assign long_first    = (long_count == 8'd0);
  assign long_closing  = (long_count == long_m1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      export_taken <= 1'b0;
    end else begin
      export_taken <= close && !enable_start && export_arm;
    end
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      short_count  <= '0;
      long_count   <= '0;
      frame_count  <= '0;
      next_number  <= '0;
      next_first   <= '0;
      next_closing <= '0;
      next_export  <= 1'b0;
    end else begin
      if (enable_start) begin
        short_count <= '0;
        long_count  <= '0;
        frame_count <= '0;
      end else if (close) begin
        next_number  <= frame_count;
        next_first   <= {short_first && long_first, short_first, 1'b1};
        next_closing <= {short_closing && long_closing, short_closing, 1'b1};
        next_export  <= export_arm;
        frame_count  <= frame_count + 24'd1;
        if (short_closing) begin
          short_count <= '0;
          long_count  <= long_closing ? 8'd0 : long_count + 8'd1;
        end else begin
          short_count <= short_count + 8'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame sequence, overrun and frame info for the back end
  // ---------------------------------------------------------------------------
  // The back end reports a frame done one cycle after its last word, so a
  // frame_done in the first cycle after the close still counts. One in the
  // cycles between an abort and the next frame_start belongs to the aborted
  // frame and is dropped.
  assign ignore_done = |close_d[START_CYCLE-1:1];
  assign abort_next  = close_d[0] && frame_pending && !frame_done;
  assign pass_start  = close_d[PASS_CYCLE];
  assign pass_export = next_export;
  assign frame_start = close_d[START_CYCLE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pending <= 1'b0;
      cut_seen      <= 1'b0;
    end else begin
      if (frame_start) begin
        frame_pending <= 1'b1;
      end else if (close_d[0] || (frame_done && !ignore_done)) begin
        frame_pending <= 1'b0;
      end

      if (enable_start || close_d[START_CYCLE-1]) begin
        cut_seen <= 1'b0;
      end else if (export_cut_event) begin
        cut_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_d           <= '0;
      frame_abort       <= 1'b0;
      next_overrun      <= 1'b0;
      overrun_total     <= '0;
      frame_number      <= '0;
      frame_first       <= '0;
      frame_closing     <= '0;
      frame_export      <= 1'b0;
      prev_overrun      <= 1'b0;
      prev_export_cut   <= 1'b0;
      window_dropped    <= '0;
      window_shadow_sat <= 1'b0;
    end else begin
      close_d     <= {close_d[START_CYCLE-1:0], close};
      frame_abort <= abort_next;

      if (enable_start) begin
        overrun_total <= '0;
      end else if (abort_next && !(&overrun_total)) begin
        overrun_total <= overrun_total + 16'd1;
      end

      if (close_d[0]) begin
        next_overrun <= abort_next;
      end

      // valid in the frame_start cycle
      if (close_d[START_CYCLE-1]) begin
        frame_number      <= next_number;
        frame_first       <= next_first;
        frame_closing     <= next_closing;
        frame_export      <= next_export;
        prev_overrun      <= next_overrun;
        prev_export_cut   <= cut_seen;
        window_dropped    <= closed_dropped;
        window_shadow_sat <= pair_sat[!acc_pair];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  assign busy_core = init_active || sweep_active || window_open || (|close_d) ||
                     frame_pending || corr_busy || ring_busy || !acc_idle;
  assign busy      = enable || busy_core;
  assign clearing  = init_active || sweep_active;

endmodule
