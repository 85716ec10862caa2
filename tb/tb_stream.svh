// -----------------------------------------------------------------------------
// tb_stream.svh             trigger stream protocol and record checks
// -----------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // trg_ready
  // ---------------------------------------------------------------------------
  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  int     ready_mode    = READY_HIGH;
  int     ready_percent = 50;
  longint ready_low_cycles = 0;
  bit     ready_seeded = 1'b0;

  // trg_ready drops as soon as the stream reaches a chosen word
  bit stall_armed  = 1'b0;
  bit stall_hit    = 1'b0;
  int stall_frame  = 0;
  int stall_kinds  = 0;          // bit per record type
  int stall_after  = 0;

  task automatic stall_at(int frame, int kinds, int after);
    stall_frame = frame;
    stall_kinds = kinds;
    stall_after = after;
    stall_hit   = 1'b0;
    stall_armed = 1'b1;
  endtask

  always @(posedge core_clk)
    if (trg_ready !== 1'b1)
      ready_low_cycles++;

  always @(negedge core_clk)
    case (ready_mode)
      READY_HIGH: trg_ready = 1'b1;
      READY_LOW:  trg_ready = 1'b0;
      default: begin
        if (!ready_seeded) begin
          void'($urandom(seed * 13 + 5));
          ready_seeded = 1'b1;
        end
        trg_ready = ($urandom_range(99) < ready_percent);
      end
    endcase

  // ---------------------------------------------------------------------------
  // Stream state
  // ---------------------------------------------------------------------------
  epoch_info epochs [$];

  bit        word_waiting = 1'b0;
  bit [31:0] waiting_data;
  bit        waiting_last;

  int        record_kind   = 0;          // 0 between records
  int        record_index  = 0;
  int        record_length = 0;
  int        record_frame  = 0;
  realtime   offer_time    = 0.0;        // when the word now taken was first offered

  int        stream_epoch  = -1;
  int        stream_frame  = -1;
  int        frame_stage   = 3;          // 0 export, 1 triggers, 2 frame record, 3 done, 4 cut
  int        trigger_next  = 0;
  longint    words_taken   = 0;
  realtime   latency_max   = 0.0;
  int        latency_frames = 0;
  int        count_frames  = 0;
  int        count_triggers = 0;
  int        count_exports = 0;
  int        count_aborts  = 0;

  // Earliest end of the last pass after a close: 22 passes at 48 lanes.
  function automatic realtime passes_min();
    return (PASS_START_DELAY + 22 * PASS_CYCLES) * core_period;
  endfunction

  function automatic epoch_info stream_owner();
    return (stream_epoch >= 0) ? epochs[stream_epoch] : null;
  endfunction

  function automatic void stream_reset();
    word_waiting  = 1'b0;
    record_kind   = 0;
    record_index  = 0;
    frame_stage   = 3;
    stream_epoch  = -1;
    stream_frame  = -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Record timing
  // ---------------------------------------------------------------------------
  longint    core_cycle   = -1;          // rising edges of core_clk so far, less one
  realtime   first_edge   = 0.0;
  longint    offer_cycle  = 0;           // when the word now taken was first offered
  bit        ready_log [$];              // trg_ready at each edge from ready_base on
  longint    ready_base   = 0;
  epoch_info timing_live  = null;
  int        time_fault   = 0;
  int        records_timed = 0;

  initial
    if (!$value$plusargs("stream_time_fault=%d", time_fault))
      time_fault = 0;

  function automatic realtime edge_time(longint cycle);
    return first_edge + real'(cycle) * core_period;
  endfunction

  // A frame's flags and triggers once the stream has said what its window
  // held, which is certain for every frame before the one on the port and
  // for that one once its export is over.
  function automatic bit schedule_marks(epoch_info e, int frame);
    if (frame < 0 || frame >= e.closes)
      return 1'b0;
    if (e.result.size() <= frame) begin
      if (e == stream_owner() && (frame > stream_frame || (frame == stream_frame && frame_stage == 0)))
        return 1'b0;
      frame_compute(e, frame);
    end
    e.schedule.set_marks(frame, e.result[frame]);
    return 1'b1;
  endfunction

  function automatic void schedule_closes(epoch_info e);
    while (e.schedule.closes_known < e.closes)
      e.schedule.add_close(e.export_taken[e.schedule.closes_known]);
    e.schedule.closes_final = e.ended;
  endfunction

  // Steps the model of enable e through cycle `upto`, with trg_ready as
  // logged. Returns 0 while it waits for a frame's content or a close.
  function automatic bit schedule_follow(epoch_info e, longint upto);
    record_schedule m = e.schedule;
    while (e.origin + m.cycle <= upto) begin
      int status;
      schedule_closes(e);
      if (m.quiet()) begin
        longint skip = m.next_close();
        if (skip > upto - e.origin + 1)
          skip = upto - e.origin + 1;
        if (skip > m.cycle) begin
          m.cycle = skip;
          continue;
        end
      end
      status = m.step(ready_log[e.origin + m.cycle - ready_base]);
      if (status == SCHEDULE_CONTENT && !schedule_marks(e, m.waiting_frame))
        return 1'b0;
      if (status == SCHEDULE_CLOSE)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // The close is not visible at the port. The model runs from close 0 to its
  // first record, which needs no trg_ready, and the cycle in which that record
  // was offered then fixes close 0.
  function automatic bit schedule_calibrate(epoch_info e);
    record_schedule m = e.schedule;
    realtime close_time;
    while (!m.starting()) begin
      int status;
      schedule_closes(e);
      status = m.step(1'b1);
      if ((status == SCHEDULE_CONTENT && !schedule_marks(e, m.waiting_frame)) ||
          status == SCHEDULE_CLOSE || m.cycle > 4 * longint'(e.window)) begin
        fail($sformatf("record timing: the model of enable %0d gives no first record (cycle %0d, waits for %0d)",
                       e.id, m.cycle, status));
        e.timing_off = 1'b1;
        return 1'b0;
      end
    end
    e.origin = offer_cycle - m.cycle;
    close_time = edge_time(e.origin);
    if (close_time < e.close_lo[0] || close_time > e.close_hi[0])
      fail($sformatf("record timing: the first record of enable %0d puts close 0 at %0.3f ns, outside %0.3f to %0.3f ns",
                     e.id, close_time, e.close_lo[0], e.close_hi[0]));
    timing_live = e;
    return 1'b1;
  endfunction

  // the first word of each record against the model, to the cycle
  function automatic void record_timing(bit [31:0] word);
    epoch_info e = stream_owner();
    record_start_t expected;
    longint expected_cycle;
    if (e == null || e.killed || e.timing_off)
      return;
    if (e.origin < 0 && !schedule_calibrate(e))
      return;
    if (!schedule_follow(e, core_cycle) && e.origin + e.schedule.cycle <= offer_cycle) begin
      fail($sformatf("record timing: the model of enable %0d stopped in cycle %0d after close 0", e.id,
                     e.schedule.cycle));
      e.timing_off = 1'b1;
      return;
    end
    if (e.schedule.starts.size() == 0 || e.origin + e.schedule.starts[0].cycle > offer_cycle) begin
      fail($sformatf("record timing: record 0x%08h offered %0d cycles after close 0, before any the model gives",
                     word, offer_cycle - e.origin));
      e.timing_off = 1'b1;
      return;
    end
    expected = e.schedule.starts.pop_front();
    expected_cycle = expected.cycle + ((e.timed > 0) ? time_fault : 0);
    if (expected.header !== word || expected_cycle != offer_cycle - e.origin) begin
      fail($sformatf("record timing: record 0x%08h offered %0d cycles after close 0, the model gives 0x%08h at %0d",
                     word, offer_cycle - e.origin, expected.header, expected_cycle));
      e.timing_off = 1'b1;
    end
    e.timed++;
    records_timed++;
  endfunction

  // every record the model gives for the enable has come
  function automatic void check_timing_complete(epoch_info e);
    if (e == null || e.killed || e.timing_off || e.origin < 0)
      return;
    void'(schedule_follow(e, core_cycle));
    if (e.schedule.starts.size() > 0)
      fail($sformatf("record timing: the model gives record 0x%08h %0d cycles after close 0, never sent",
                     e.schedule.starts[0].header, e.schedule.starts[0].cycle));
  endfunction

  // ---------------------------------------------------------------------------
  // Expected frames
  // ---------------------------------------------------------------------------
  function automatic void frame_compute(epoch_info e, int frame);
    word_t shadow [PIXELS];
    while (e.result.size() <= frame) begin
      int k = e.result.size();
      bit have_export = e.export_complete[k];
      window_content content;
      frame_result result;
      timeline.settle($realtime);
      if (have_export)
        for (int j = 0; j < PIXELS; j++)
          shadow[j] = {e.exports[k].words[2 * j + 1], e.exports[k].words[2 * j]};
      content = timeline.resolve(e.window_uid[k], have_export, 1'b0, shadow);
      if (!content.valid) begin
        fail($sformatf("frame %0d of enable %0d: %s", k, e.id, content.problem));
        e.broken = 1'b1;
        for (int j = 0; j < PIXELS; j++)
          content.shadow[j] = '0;
      end
      for (int j = 0; j < PIXELS; j++)
        e.reference.shadow[j] = content.shadow[j];
      result = e.reference.run_frame(e.export_taken[k], 1'b0, 1'b0, content.dropped_min,
                                     content.overflow_must,
                                     content.overflow_may || content.full_may);
      e.result.push_back(result);
      e.dropped_min.push_back(content.dropped_min);
      e.dropped_max.push_back(content.dropped_max);

      // the words a cut export gave must be the start of the full record
      if (e.export_cut[k])
        foreach (e.exports[k].words[i])
          if (i + 1 < result.export_words.size() && e.exports[k].words[i] !== result.export_words[i + 1])
            fail($sformatf("cut export of frame %0d word %0d: expected 0x%08h, seen 0x%08h", k, i + 1,
                           result.export_words[i + 1], e.exports[k].words[i]));
    end
  endfunction

  function automatic int triggers_reported(epoch_info e, int frame);
    return e.result[frame].trigger_words.size() / TRIGGER_WORDS;
  endfunction

  // previous frame's overrun and export cut, as status bits 0 and 1 with the
  // bits the timing leaves open
  function automatic void previous_status(epoch_info e, int frame, output bit [1:0] value,
                                          output bit [1:0] free);
    value = '0;
    free  = '0;
    if (frame == 0)
      return;
    if (e.truncated[frame - 1])
      value[0] = 1'b1;
    else if (!(e.done[frame - 1] && e.done_time[frame - 1] < e.close_lo[frame]))
      free[0] = 1'b1;
    if (e.export_taken[frame - 1]) begin
      if (e.export_cut[frame - 1])
        value[1] = 1'b1;
      else if (!(e.export_complete[frame - 1] &&
                 e.export_end[frame - 1] < e.close_lo[frame - 1] + passes_min()))
        free[1] = 1'b1;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Record events
  // ---------------------------------------------------------------------------
  // the next close has passed, with a few cycles for the abort to take effect
  function automatic bit overrun_passed(epoch_info e, int frame, realtime when);
    return e.closes > frame + 1 && when > e.close_hi[frame + 1] + 8.0 * core_period;
  endfunction

  // With trg_ready high since an earlier export began, two exports begin a
  // whole number of windows apart, which pins the window length to the cycle.
  function automatic void export_timing(epoch_info e, int frame);
    e.export_start[frame] = $realtime;
    if ($realtime < e.close_lo[frame])
      fail($sformatf("export of frame %0d began before its window closed", frame));
    for (int m = frame - 1; m >= 0; m--)
      if (e.export_start[m] >= 0.0) begin
        realtime expected = real'(frame - m) * real'(e.window) * core_period;
        realtime seen = $realtime - e.export_start[m];
        if (e.ready_low_at_close[m] == ready_low_cycles &&
            (seen - expected > 0.5 * core_period || expected - seen > 0.5 * core_period))
          fail($sformatf("export of frame %0d began %0.0f cycles after that of frame %0d, expected %0.0f",
                         frame, seen / core_period, m, expected / core_period));
        break;
      end
  endfunction

  function automatic void frame_left(epoch_info e, int frame);
    if (frame < 0 || frame >= e.closes)
      return;
    if (!e.done[frame] && !e.truncated[frame]) begin
      e.truncated[frame] = 1'b1;
      if (ready_low_cycles == e.ready_low_at_close[frame])
        fail($sformatf("frame %0d records cut although trg_ready stayed high", frame));
    end
  endfunction

  function automatic void record_start(int kind, int frame, bit [31:0] word);
    epoch_info e;

    if (epochs.size() == 0) begin
      fail($sformatf("record 0x%08h before any enable", word));
      return;
    end

    // a newer enable is only accepted once the old one has sent everything
    if (stream_epoch < epochs.size() - 1) begin
      if (stream_epoch >= 0) begin
        e = epochs[stream_epoch];
        if (!e.killed)
          for (int k = (stream_frame < 0) ? 0 : stream_frame; k < e.closes; k++)
            frame_left(e, k);
      end
      stream_epoch = epochs.size() - 1;
      stream_frame = -1;
      frame_stage = 3;
    end
    e = epochs[stream_epoch];

    if (frame != stream_frame) begin
      if (frame < stream_frame) begin
        fail($sformatf("record of frame %0d after frame %0d", frame, stream_frame));
        return;
      end
      if (frame >= e.closes) begin
        fail($sformatf("record of frame %0d before its window closed", frame));
        return;
      end
      for (int k = (stream_frame < 0) ? 0 : stream_frame; k < frame; k++)
        frame_left(e, k);
      stream_frame = frame;
      frame_stage  = e.export_taken[frame] ? 0 : 1;
      trigger_next = 0;
      e.started[frame] = 1'b1;
    end

    if (frame_stage >= 3) begin
      fail($sformatf("record type %0d of frame %0d after its frame record or cut", kind, frame));
      return;
    end

    // records not started by the next close are dropped
    if (overrun_passed(e, frame, offer_time))
      fail($sformatf("record type %0d of frame %0d started after the next window closed", kind, frame));

    case (kind)
      REC_EXPORT: begin
        if (frame_stage != 0)
          fail($sformatf("export record in frame %0d, which has none", frame));
        if (word !== header(REC_EXPORT, 0, frame))
          fail($sformatf("export header 0x%08h", word));
        e.exports[frame].words.delete();
        export_timing(e, frame);
      end
      REC_TRIGGER: begin
        if (frame_stage == 0)
          fail($sformatf("trigger record of frame %0d before its export", frame));
        frame_stage = 1;
        frame_compute(e, frame);
        if (trigger_next >= triggers_reported(e, frame))
          fail($sformatf("frame %0d: trigger record %0d beyond the %0d expected (header 0x%08h)",
                         frame, trigger_next, triggers_reported(e, frame), word));
        else if (word !== e.result[frame].trigger_words[4 * trigger_next])
          fail($sformatf("frame %0d trigger %0d header: expected 0x%08h, seen 0x%08h", frame,
                         trigger_next, e.result[frame].trigger_words[4 * trigger_next], word));
      end
      REC_FRAME: begin
        if (frame_stage == 0)
          fail($sformatf("frame record of frame %0d before its export", frame));
        frame_stage = 2;
        frame_compute(e, frame);
        if (trigger_next != triggers_reported(e, frame))
          fail($sformatf("frame %0d: frame record after %0d of %0d trigger records", frame,
                         trigger_next, triggers_reported(e, frame)));
        if (word !== e.result[frame].frame_words[0])
          fail($sformatf("frame %0d header: expected 0x%08h, seen 0x%08h", frame,
                         e.result[frame].frame_words[0], word));
      end
      default: ;
    endcase
  endfunction

  function automatic void record_word(int kind, int index, bit [31:0] word);
    epoch_info e = stream_owner();
    int frame = stream_frame;
    if (e == null || frame < 0 || frame_stage >= 3)
      return;
    case (kind)
      REC_EXPORT: begin
        if (index <= 2 * PIXELS)
          e.exports[frame].words.push_back(word);
        else if (word !== header(REC_EXPORT_END, 0, frame))
          fail($sformatf("export end word of frame %0d: 0x%08h", frame, word));
      end
      REC_TRIGGER: begin
        if (trigger_next < triggers_reported(e, frame)) begin
          bit [31:0] expected = e.result[frame].trigger_words[4 * trigger_next + index];
          if (word !== expected)
            fail($sformatf("frame %0d trigger %0d word %0d: expected 0x%08h, seen 0x%08h", frame,
                           trigger_next, index, expected, word));
        end
      end
      REC_FRAME: begin
        frame_result result = e.result[frame];
        if (index == 1 && word !== result.frame_words[1])
          fail($sformatf("frame %0d counts: expected 0x%08h, seen 0x%08h", frame,
                         result.frame_words[1], word));
        if (index == 2) begin
          bit [1:0] previous;
          bit [1:0] previous_free;
          bit [31:0] expected;
          bit [31:0] free;
          previous_status(e, frame, previous, previous_free);
          expected = result.frame_words[2] | {30'b0, previous};
          free = result.status_free | {30'b0, previous_free};
          if (((word ^ expected) & ~free) != 0)
            fail($sformatf("frame %0d status: expected 0x%08h (free 0x%08h), seen 0x%08h", frame,
                           expected, free, word));
        end
        if (index == 3) begin
          longint low = e.dropped_min[frame];
          longint high = e.dropped_max[frame];
          if (low > 64'hFFFF_FFFF)
            low = 64'hFFFF_FFFF;
          if (high > 64'hFFFF_FFFF)
            high = 64'hFFFF_FFFF;
          if (longint'(word) < low || longint'(word) > high)
            fail($sformatf("frame %0d dropped: expected %0d..%0d, seen %0d", frame, low, high, word));
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void record_end(int kind);
    epoch_info e = stream_owner();
    int frame = stream_frame;
    if (e == null || frame < 0 || frame_stage >= 3)
      return;
    case (kind)
      REC_EXPORT: begin
        e.export_complete[frame] = 1'b1;
        e.export_end[frame] = $realtime;
        count_exports++;
        frame_stage = 1;
        frame_compute(e, frame);
      end
      REC_TRIGGER: begin
        trigger_next++;
        count_triggers++;
      end
      REC_FRAME: begin
        // measured from the earliest possible close, so never below the true figure
        realtime latency = $realtime - e.close_lo[frame];
        frame_stage = 3;
        count_frames++;
        e.done[frame] = 1'b1;
        e.done_time[frame] = $realtime;
        if (ready_low_cycles == e.ready_low_at_close[frame]) begin
          if (latency > latency_max)
            latency_max = latency;
          latency_frames++;
          if ($realtime - e.close_hi[frame] >= REPORT_LATENCY_MAX * core_period)
            fail($sformatf("frame %0d record ended %0.0f cycles after its close", frame,
                           ($realtime - e.close_hi[frame]) / core_period));
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void record_abort(int kind);
    epoch_info e = stream_owner();
    int frame = stream_frame;
    count_aborts++;
    if (e == null || frame < 0 || frame_stage >= 3)
      return;
    if (kind == REC_EXPORT) begin
      if ($realtime < e.close_lo[frame] + passes_min())
        fail($sformatf("export of frame %0d cut before the last pass could end", frame));
      e.export_cut[frame] = 1'b1;
      frame_stage = 1;
      if (e.result.size() > frame)
        fail($sformatf("export of frame %0d cut after its frame was computed", frame));
    end else begin
      if (frame + 1 >= e.closes)
        fail($sformatf("record of frame %0d cut with no close since", frame));
      frame_left(e, frame);
      frame_stage = 4;
    end
  endfunction

  function automatic void check_stall();
    if (stall_armed && stream_frame == stall_frame && stall_kinds[record_kind] &&
        record_index >= stall_after) begin
      ready_mode  = READY_LOW;
      stall_armed = 1'b0;
      stall_hit   = 1'b1;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Framing of each word taken
  // ---------------------------------------------------------------------------
  bit stream_trace = 1'b0;


  initial
    stream_trace = $test$plusargs("stream_trace");

  function automatic void take_word(bit [31:0] word, bit last);
    words_taken++;
    if (stream_trace && (record_kind != REC_EXPORT || record_index < 3 || last))
      $display("TRG %0.1f 0x%08h%s", $realtime, word, last ? " last" : "");
    if (record_kind == 0) begin
      int kind = word[31:28];
      if (kind != REC_TRIGGER && kind != REC_FRAME && kind != REC_EXPORT) begin
        fail($sformatf("record starts with word 0x%08h", word));
        return;
      end
      if (word[25:24] != 2'b00 || (kind != REC_TRIGGER && word[27:26] != 2'b00))
        fail($sformatf("header 0x%08h has bits set that must be 0", word));
      if (last)
        fail($sformatf("header 0x%08h carries trg_last", word));
      record_kind   = kind;
      record_index  = 1;
      record_length = (kind == REC_EXPORT) ? EXPORT_WORDS : TRIGGER_WORDS;
      record_frame  = word[23:0];
      record_start(kind, record_frame, word);
      record_timing(word);
      check_stall();
      return;
    end
    begin
      bit abort = last && word[31:24] == {REC_ABORT, 4'b0} && word[23:0] == record_frame[23:0];
      if (abort)
        record_abort(record_kind);
      else begin
        if (last && record_index != record_length - 1)
          fail($sformatf("trg_last on word %0d of a %0d-word record (0x%08h)", record_index,
                         record_length, word));
        if (!last && record_index == record_length - 1)
          fail($sformatf("trg_last missing on the last word of a record (0x%08h)", word));
        record_word(record_kind, record_index, word);
        // after an overrun only the word already offered may still go out
        if (record_kind != REC_EXPORT && stream_epoch >= 0 &&
            overrun_passed(epochs[stream_epoch], stream_frame, offer_time))
          fail($sformatf("record of frame %0d goes on after the next close without an abort (word %0d, 0x%08h)",
                         stream_frame, record_index, word));
      end
      record_index++;
      check_stall();
      if (last || record_index >= record_length) begin
        if (!abort)
          record_end(record_kind);
        record_kind = 0;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Port checks in every core cycle
  // ---------------------------------------------------------------------------
  always @(posedge core_clk) begin
    core_cycle++;
    if (core_cycle == 0)
      first_edge = $realtime;
    ready_log.push_back(trg_ready === 1'b1);
    if (timing_live != null && (timing_live.killed || timing_live.timing_off))
      timing_live = null;
    if (timing_live != null)
      void'(schedule_follow(timing_live, core_cycle - 1));
    begin
      longint keep = core_cycle;
      if (word_waiting)
        keep = offer_cycle;
      if (timing_live != null && timing_live.origin + timing_live.schedule.cycle < keep)
        keep = timing_live.origin + timing_live.schedule.cycle;
      while (ready_base < keep) begin
        void'(ready_log.pop_front());
        ready_base++;
      end
    end
    if (reset_done) begin
      if (core_rst_n !== 1'b1) begin
        if (trg_valid !== 1'b0)
          fail($sformatf("trg_valid %b in core reset", trg_valid));
        stream_reset();
      end else if (trg_valid === 1'b1) begin
        if ($isunknown(trg_data) || $isunknown(trg_last))
          fail("trg_data or trg_last unknown while valid");
        if (!word_waiting) begin
          offer_time = $realtime;
          offer_cycle = core_cycle;
        end
        if (word_waiting && (trg_data !== waiting_data || trg_last !== waiting_last))
          fail($sformatf("trg word changed from 0x%08h to 0x%08h before it was taken",
                         waiting_data, trg_data));
        if (trg_ready === 1'b1) begin
          word_waiting = 1'b0;
          take_word(trg_data, trg_last);
        end else begin
          word_waiting = 1'b1;
          waiting_data = trg_data;
          waiting_last = trg_last;
        end
      end else if (trg_valid === 1'b0) begin
        if (word_waiting)
          fail($sformatf("trg_valid fell before word 0x%08h was taken", waiting_data));
        else if (record_kind != 0)
          fail($sformatf("trg_valid fell inside a record after word %0d", record_index));
        word_waiting = 1'b0;
      end else
        fail("trg_valid unknown");
    end
  end
