// -----------------------------------------------------------------------------
// trg_out.sv                trigger stream records and port register
// -----------------------------------------------------------------------------
module trg_out
  import cachalote_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             frame_start,
  input  logic [23:0]      frame_number,
  input  logic [2:0]       frame_closing,
  input  logic             frame_export,
  input  logic             prev_overrun,
  input  logic             prev_export_cut,
  input  logic [31:0]      window_dropped,
  input  logic             window_shadow_sat,
  input  logic             frame_abort,
  output logic             frame_done,

  input  logic             exp_valid,
  input  logic [63:0]      exp_word,
  input  logic             exp_last,
  output logic             exp_ready,
  input  logic             exp_cut,

  input  logic             rec_valid,
  output logic             rec_ready,
  input  logic [1:0]       rec_timescale,
  input  logic [9:0]       rec_pixel,
  input  logic [31:0]      rec_excess,
  input  logic [26:0]      rec_stack,
  input  logic [2:0][9:0]  trigger_count,
  input  logic             trigger_cap,
  input  logic             peak_done,
  input  logic             frame_sky_sat,

  output logic [31:0]      trg_data,
  output logic             trg_valid,
  output logic             trg_last,
  input  logic             trg_ready
);

  // ---------------------------------------------------------------------------
  // Port register and skid register
  // ---------------------------------------------------------------------------

  // trg_ready only steers these registers, so the port sees flop outputs and
  // the formatter sees a registered ready (skid register empty).
  logic        push;
  logic [31:0] push_data;
  logic        push_last;
  logic        push_abort;
  logic        push_frame_end;
  logic        push_ready;

  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        skid_abort;
  logic        skid_frame_end;
  logic        out_frame_end;
  logic        port_take;

  // At an abort only the word already offered at the port goes on; a word
  // behind it is dropped unless it is an abort word itself. If that leaves a
  // record open, its abort word enters in the same cycle, so valid never drops.
  logic        incoming;
  logic [31:0] incoming_data;
  logic        incoming_last;
  logic        incoming_frame_end;
  logic        skid_keep;
  logic        abort_open;
  logic        abort_now;
  logic [23:0] number;
  logic        record_open;
  logic        port_load;
  logic        skid_load;
  logic        port_clk;
  logic        skid_clk;

  always_comb begin
    push_ready = !skid_valid;
    port_take  = trg_valid && trg_ready;
    skid_keep  = skid_valid && (!frame_abort || skid_abort);

    if ((push && push_abort) || skid_keep)
      abort_open = 1'b0;
    else if (trg_valid)
      abort_open = !trg_last;
    else
      abort_open = record_open;
    abort_now = frame_abort && abort_open;

    incoming           = (push && (!frame_abort || push_abort)) || abort_now;
    incoming_data      = abort_now ? {REC_ABORT, 4'b0, number} : push_data;
    incoming_last      = abort_now || push_last;
    incoming_frame_end = !frame_abort && push_frame_end;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trg_valid      <= 1'b0;
      skid_valid     <= 1'b0;
      out_frame_end  <= 1'b0;
      skid_frame_end <= 1'b0;
    end else begin
      if (!trg_valid || trg_ready) begin
        trg_valid     <= skid_keep || incoming;
        out_frame_end <= skid_keep ? skid_frame_end : incoming && incoming_frame_end;
        skid_valid    <= 1'b0;
      end else begin
        skid_valid     <= skid_keep || incoming;
        if (incoming)
          skid_frame_end <= incoming_frame_end;
      end
      // an aborted frame has already reported its end
      if (frame_abort) begin
        out_frame_end  <= 1'b0;
        skid_frame_end <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!trg_valid || trg_ready) begin
      trg_last <= skid_keep ? skid_last : incoming_last;
    end
  end

  // While trg_valid is low, trg_data keeps a stale word unless a word can
  // follow, which the stream allows. trg_last stays on the free clock because
  // it must be known from reset.
  assign port_load = trg_valid ? trg_ready : (skid_valid || push || frame_abort);

  clk_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk) begin
    trg_data <= skid_keep ? skid_data : incoming_data;
  end

  // incoming comes late, so the gate opens on every stall in which a word can
  // arrive and incoming still selects the load.
  assign skid_load = trg_valid && !trg_ready && (!skid_valid || frame_abort);

  clk_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (incoming) begin
      skid_data  <= incoming_data;
      skid_last  <= incoming_last;
      skid_abort <= abort_now || push_abort;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame and abort state
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE, EXPORT_HEAD, EXPORT_DATA, EXPORT_END, TRIGGERS, FRAME_RECORD
  } state_t;

  state_t      state;
  logic        start_pending;
  logic        frame_open;
  logic        cut_seen;
  logic [1:0]  word_index;
  logic [9:0]  trigger_pixel;
  logic [31:0] trigger_excess;
  logic [26:0] trigger_stack;

  logic        hold_valid;
  logic        hold_high;
  logic        hold_last;
  logic [63:0] hold_word;
  logic        take_export;
  logic        hold_load;
  logic        trigger_clk;
  logic        hold_clk;
  logic        number_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
      frame_open <= 1'b0;
    end else begin
      frame_done <= (port_take && out_frame_end) || (frame_abort && frame_open);
      if (frame_start)
        frame_open <= 1'b1;
      else if (frame_abort || (port_take && out_frame_end))
        frame_open <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Record formatter
  // ---------------------------------------------------------------------------

  logic [31:0] frame_status;

  always_comb begin
    frame_status = {23'b0, frame_closing, frame_export, window_shadow_sat, frame_sky_sat, trigger_cap,
                    prev_export_cut, prev_overrun};

    push           = 1'b0;
    push_data      = '0;
    push_last      = 1'b0;
    push_abort     = 1'b0;
    push_frame_end = 1'b0;
    rec_ready      = 1'b0;
    take_export    = 1'b0;

    if (push_ready) begin
      case (state)
        EXPORT_HEAD: begin
          if (!cut_seen && exp_valid) begin
            push        = 1'b1;
            push_data   = {REC_EXPORT, 4'b0, number};
            take_export = 1'b1;
          end
        end
        EXPORT_DATA: begin
          if (hold_valid) begin
            push        = 1'b1;
            push_data   = hold_high ? hold_word[63:32] : hold_word[31:0];
            take_export = hold_high && !hold_last;
          end else if (cut_seen) begin
            push       = 1'b1;
            push_data  = {REC_ABORT, 4'b0, number};
            push_last  = 1'b1;
            push_abort = 1'b1;
          end else begin
            take_export = 1'b1;
          end
        end
        EXPORT_END: begin
          push      = 1'b1;
          push_data = {REC_EXPORT_END, 4'b0, number};
          push_last = 1'b1;
        end
        TRIGGERS: begin
          // the record is copied with its first word so the next can follow
          if (word_index != 2'd0 || rec_valid) begin
            push = 1'b1;
            case (word_index)
              2'd0:    push_data = {REC_TRIGGER, rec_timescale, 2'b0, number};
              2'd1:    push_data = {22'b0, trigger_pixel};
              2'd2:    push_data = trigger_excess;
              default: push_data = {{5{trigger_stack[26]}}, trigger_stack};
            endcase
            push_last = (word_index == 2'd3);
            rec_ready = (word_index == 2'd0);
          end
        end
        FRAME_RECORD: begin
          push = 1'b1;
          case (word_index)
            2'd0:    push_data = {REC_FRAME, 4'b0, number};
            2'd1:    push_data = {2'b0, trigger_count[2], trigger_count[1], trigger_count[0]};
            2'd2:    push_data = frame_status;
            default: push_data = window_dropped;
          endcase
          push_last      = (word_index == 2'd3);
          push_frame_end = (word_index == 2'd3);
        end
        default: ;
      endcase
    end

    exp_ready = take_export && (state == EXPORT_HEAD || state == EXPORT_DATA);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      start_pending <= 1'b0;
      record_open   <= 1'b0;
      cut_seen      <= 1'b0;
      word_index    <= '0;
      hold_valid    <= 1'b0;
      hold_high     <= 1'b0;
    end else begin
      if (push) begin
        if (push_last)
          record_open <= 1'b0;
        else
          record_open <= 1'b1;
      end

      if (exp_cut)
        cut_seen <= 1'b1;

      case (state)
        IDLE: begin
          if (start_pending) begin
            start_pending <= 1'b0;
            state         <= frame_export ? EXPORT_HEAD : TRIGGERS;
            word_index    <= '0;
          end
        end
        EXPORT_HEAD: begin
          if (cut_seen)
            state <= TRIGGERS;
          else if (push) begin
            state      <= EXPORT_DATA;
            hold_valid <= 1'b1;
            hold_high  <= 1'b0;
          end
        end
        EXPORT_DATA: begin
          if (push && hold_valid) begin
            hold_high <= !hold_high;
            if (hold_high) begin
              hold_valid <= exp_ready && exp_valid;
              if (hold_last)
                state <= EXPORT_END;
            end
          end else if (push) begin
            state <= TRIGGERS;
          end else if (exp_ready && exp_valid) begin
            hold_valid <= 1'b1;
            hold_high  <= 1'b0;
          end
        end
        EXPORT_END: begin
          if (push)
            state <= TRIGGERS;
        end
        TRIGGERS: begin
          if (push) begin
            word_index <= word_index + 2'd1;
          end else if (word_index == 2'd0 && !rec_valid && peak_done) begin
            state      <= FRAME_RECORD;
            word_index <= '0;
          end
        end
        FRAME_RECORD: begin
          if (push) begin
            word_index <= word_index + 2'd1;
            if (word_index == 2'd3)
              state <= IDLE;
          end
        end
        default:
          state <= IDLE;
      endcase

      // abort drops the rest of the frame
      if (frame_abort) begin
        state       <= IDLE;
        record_open <= 1'b0;
        hold_valid  <= 1'b0;
      end
      if (frame_start) begin
        start_pending <= 1'b1;
        cut_seen      <= 1'b0;
      end
    end
  end

  // trigger record
  clk_gate u_trigger_gate (
    .clk         (clk),
    .enable      (rec_ready),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (trigger_clk)
  );

  always_ff @(posedge trigger_clk) begin
    trigger_pixel  <= rec_pixel;
    trigger_excess <= rec_excess;
    trigger_stack  <= rec_stack;
  end

  // export word
  // hold_load leaves out hold_last, which has no reset, so the gate also
  // opens on the high half of the last word. The exact take still selects the
  // load.
  assign hold_load = push_ready && exp_valid &&
                     ((state == EXPORT_HEAD && !cut_seen) ||
                      (state == EXPORT_DATA && (hold_valid ? hold_high : !cut_seen)));

  clk_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (exp_ready && exp_valid) begin
      hold_word <= exp_word;
      hold_last <= exp_last;
    end
  end

  // frame number
  clk_gate u_number_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (number_clk)
  );

  always_ff @(posedge number_clk) begin
    number <= frame_number;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // once a record has started at the port, valid stays up until its last word
  logic port_record_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      port_record_open <= 1'b0;
    else if (port_take)
      port_record_open <= !trg_last;
  end

  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) port_record_open |-> trg_valid)
    else $error("trigger stream valid dropped inside a record");

  // a word held by the port gate is never offered
  assert property (@(posedge clk) disable iff (!rst_n) !trg_valid && !port_load |=> !trg_valid)
    else $error("trigger stream offered a word its gate did not load");

  // the export gate is open for every take
  assert property (@(posedge clk) disable iff (!rst_n) exp_ready && exp_valid |-> hold_load)
    else $error("export word taken with its gate closed");
  // verilator lint_on SYNCASYNCNET

endmodule
