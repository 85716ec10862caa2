// -----------------------------------------------------------------------------
// tb_control.svh            enables, window schedule, waits and idle checks
// -----------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Plan of the next enable
  // ---------------------------------------------------------------------------
  bit  export_plan [int];          // frames whose export the bench arms
  int  planned_closes = 8;
  bit  quiet_closes   = 1'b0;      // no events at all near closes
  bit  arm_pending    = 1'b0;
  int  next_window    = 0;

  function automatic bit planned_export(int frame);
    return export_plan.exists(frame) && export_plan[frame];
  endfunction

  function automatic epoch_info current_epoch();
    return (epochs.size() > 0) ? epochs[epochs.size() - 1] : null;
  endfunction

  function automatic bit epoch_running(epoch_info e);
    return e != null && !e.ended;
  endfunction

  function automatic realtime close_lo_of(epoch_info e, int k);
    return e.open_lo + real'(k + 1) * real'(e.window) * core_period;
  endfunction

  function automatic realtime close_hi_of(epoch_info e, int k);
    return e.open_hi + real'(k + 1) * real'(e.window) * core_period;
  endfunction

  function automatic void add_boundary(boundary_kind_e kind, realtime t_lo, realtime t_hi,
                                       realtime delay, int destination);
    boundary b;
    if (timeline.bounds.size() > 0 && timeline.bounds[timeline.bounds.size() - 1].t_lo > t_lo)
      fail($sformatf("bench: boundary %s at %0.1f ns is out of order", kind.name(), t_lo));
    b = timeline.add(kind, t_lo, t_hi, delay, destination);
  endfunction

  // events near a boundary must not change what the bench can check
  function automatic int zone_for(bit exported_before, bit exported_after);
    if (quiet_closes)
      return Z_QUIET;
    if (exported_before && exported_after)
      return Z_NODROP;
    return (harmless_band >= 0) ? Z_HARMLESS : Z_QUIET;
  endfunction

  // ---------------------------------------------------------------------------
  // CTRL writes that took effect
  // ---------------------------------------------------------------------------
  task automatic control_write_done(ahb_transfer t);
    if (t.wdata[0] && !ctrl_enable)
      start_epoch(t);
    else if (!t.wdata[0] && ctrl_enable)
      stop_epoch(t);
    arm_pending = t.wdata[1];
  endtask

  task automatic start_epoch(ahb_transfer t);
    epoch_info e = new(epochs.size(), mirror);
    realtime margin = delay_max() + ZONE_GUARD * core_period;
    e.enable_addr = t.t_addr;
    e.enable_done = t.t_done;
    e.open_lo = t.t_addr + CLEAR_CYCLES * core_period;
    e.open_hi = t.t_done + (CLEAR_CYCLES + OPEN_SLACK) * core_period;
    ctrl_enable = 1'b1;
    busy_state = 1;
    mask_ptr = 0;
    timeline.edges = mirror.edges;
    timeline.band_sel = mirror.band_sel;
    e.window_uid.push_back(next_window);
    add_boundary(B_OPEN, e.open_lo, e.open_hi, delay_max(), next_window);
    next_window++;
    sweep_from = t.t_addr;
    sweep_to = e.open_hi + delay_max();
    add_zone(e.open_lo - margin, e.open_hi + margin, zone_for(1'b0, planned_export(0)) == Z_NODROP ?
             Z_NODROP : zone_for(1'b0, 1'b0));
    for (int k = 0; k < planned_closes; k++)
      add_zone(close_lo_of(e, k) - margin, close_hi_of(e, k) + margin,
               zone_for(planned_export(k), planned_export(k + 1)));
    epochs.push_back(e);
  endtask

  task automatic stop_epoch(ahb_transfer t);
    epoch_info e = current_epoch();
    ctrl_enable = 1'b0;
    busy_state = 1;
    if (e == null)
      return;
    for (int k = 0; k <= e.closes; k++)
      if (close_hi_of(e, k) > t.t_addr - 2.0 * delay_max() &&
          close_lo_of(e, k) < t.t_done + 2.0 * delay_max())
        fail("bench: enable cleared too near a close");
    e.ended = 1'b1;
    e.end_time = t.t_addr;
    add_boundary(B_DISABLE, t.t_addr, t.t_done, delay_max(), DISCARD);
  endtask

  // One process follows the closes and one the export arming of each enable
  // in turn. An enable only starts after the one before has ended, and its
  // first close is a window later, so neither falls behind.
  initial begin
    int tracked;
    tracked = 0;
    forever begin
      while (epochs.size() <= tracked)
        #(200.0);
      close_tracker(epochs[tracked]);
      tracked++;
    end
  end

  initial begin
    int armed;
    armed = 0;
    forever begin
      while (epochs.size() <= armed)
        #(200.0);
      arm_scheduler(epochs[armed]);
      armed++;
    end
  end

  // windows close every WINDOW cycles after the first opened
  task automatic close_tracker(epoch_info e);
    int k = 0;
    forever begin
      realtime lo = close_lo_of(e, k);
      realtime hi = close_hi_of(e, k);
      if (lo > $realtime)
        #(lo - $realtime);
      if (e.ended)
        return;
      e.window_uid.push_back(next_window);
      add_boundary(B_CLOSE, lo, hi, delay_max(), next_window);
      next_window++;
      e.add_frame(lo, hi, arm_pending, ready_low_cycles);
      arm_pending = 1'b0;
      k++;
    end
  endtask

  task automatic arm_scheduler(epoch_info e);
    for (int k = 1; k < planned_closes; k++) begin
      if (!planned_export(k))
        continue;
      wait_until(close_hi_of(e, k - 1) + 0.3 * real'(e.window) * core_period);
      if (e.ended)
        return;
      reg_write(A_CTRL, 32'h3, EXPECT_OKAY);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset hooks
  // ---------------------------------------------------------------------------
  function automatic void core_reset_bench();
    epoch_info e = current_epoch();
    if (e != null && !e.killed) begin
      if (!e.ended)
        void'(timeline.add(B_RESET, $realtime, $realtime, delay_max(), DISCARD));
      e.ended = 1'b1;
      e.killed = 1'b1;
      e.end_time = $realtime;
    end
    mirror_reset();
    for (int i = 0; i < 32; i++)
      mask_known[i] = 1'b0;
    arm_pending = 1'b0;
    sweep_from = -1.0;
    sweep_to = -1.0;
    stream_reset();
  endfunction

  function automatic void fe_reset_bench();
    epoch_info e = current_epoch();
    if (epoch_running(e) && $realtime > e.open_hi) begin
      add_boundary(B_LOSS, $realtime, $realtime, delay_max(), DISCARD);
      add_boundary(B_RESUME, $realtime, $realtime, 0.0, e.window_uid[e.window_uid.size() - 1]);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Waits
  // ---------------------------------------------------------------------------
  task automatic wait_until(realtime t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  task automatic wait_ns(realtime t);
    #(t);
  endtask

  // a point inside window k, fraction of the way along
  task automatic wait_in_window(int k, real fraction = 0.4);
    epoch_info e = current_epoch();
    realtime start = (k == 0) ? e.open_hi : close_hi_of(e, k - 1);
    wait_until(start + delay_max() + fraction * real'(e.window) * core_period);
  endtask

  task automatic wait_close(int k);
    epoch_info e = current_epoch();
    wait_until(close_hi_of(e, k) + delay_max() + 10.0 * core_period);
  endtask

  task automatic wait_frame(int k, realtime limit = 2.0e6);
    epoch_info e = current_epoch();
    realtime start = $realtime;
    while (!(e.closes > k && e.finished(k))) begin
      if ($realtime - start > limit) begin
        fail($sformatf("frame %0d of enable %0d never finished", k, e.id));
        return;
      end
      #(64.0 * core_period);
    end
  endtask

  task automatic wait_idle(realtime limit = 3.0e6);
    realtime start = $realtime;
    bit [31:0] status;
    forever begin
      reg_read(A_STATUS, status, EXPECT_OKAY);
      if (status[0] === 1'b0) begin
        busy_state = 0;
        return;
      end
      if ($realtime - start > limit) begin
        fail("busy never cleared");
        busy_state = 0;
        return;
      end
      wait_ns(4000.0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Enable and disable
  // ---------------------------------------------------------------------------
  task automatic enable_block();
    reg_write(A_CTRL, planned_export(0) ? 32'h3 : 32'h1, EXPECT_OKAY);
  endtask

  task automatic disable_block();
    reg_write(A_CTRL, 32'h0, EXPECT_OKAY);
  endtask

  // ---------------------------------------------------------------------------
  // Register checks
  // ---------------------------------------------------------------------------
  // during the enable sweep
  task automatic check_sweep_status();
    reg_check(A_STATUS, 32'h0000_0003, 32'h0000_0007, "STATUS in sweep");
  endtask

  // inside window k, away from both closes
  task automatic check_running(int k);
    epoch_info e = current_epoch();
    reg_check(A_STATUS, 32'h0000_0005, 32'h0000_001D, "STATUS running");
    reg_check(A_FRAME, k, 32'hFFFF_FFFF, "FRAME running");
    reg_check(A_CTRL, {30'b0, arm_pending, 1'b1}, 32'hFFFF_FFFF, "CTRL running");
  endtask

  // after wait_idle at the end of an enable
  task automatic check_idle();
    epoch_info e = current_epoch();
    longint dropped_low = 0;
    longint dropped_high = 0;
    int overrun_low = 0;
    int overrun_high = 0;
    bit sat_must = 1'b0;
    bit sat_may = 1'b0;
    bit [31:0] value;
    word_t none [PIXELS];
    if (e == null)
      return;
    timeline.settle($realtime);
    foreach (e.window_uid[w]) begin
      window_content content = timeline.resolve(e.window_uid[w], 1'b0, 1'b1, none);
      if (!content.valid) begin
        if (w < e.closes)
          fail($sformatf("window %0d: %s", w, content.problem));
        continue;
      end
      dropped_low += content.dropped_min;
      dropped_high += content.dropped_max;
      sat_must |= content.overflow_must;
      sat_may |= content.overflow_may | content.full_may;
    end
    for (int k = 0; k + 1 < e.closes; k++)
      if (e.truncated[k]) begin
        overrun_low++;
        overrun_high++;
      end else if (!(e.done[k] && e.done_time[k] < e.close_lo[k + 1]))
        overrun_high++;
    if (dropped_high > 64'hFFFF_FFFF)
      dropped_high = 64'hFFFF_FFFF;
    if (dropped_low > 64'hFFFF_FFFF)
      dropped_low = 64'hFFFF_FFFF;

    reg_read(A_STATUS, value, EXPECT_OKAY);
    if (value[2:0] !== 3'b000 || value[3] !== e.reference.sky_sticky || value[31:5] !== '0 ||
        (sat_must && value[4] !== 1'b1) || (!sat_may && value[4] !== 1'b0))
      fail($sformatf("STATUS idle: 0x%08h (sky_sat %b, shadow_sat %s)", value,
                     e.reference.sky_sticky, sat_must ? "1" : sat_may ? "either" : "0"));
    reg_check(A_FRAME, e.closes, 32'hFFFF_FFFF, "FRAME idle");
    reg_read(A_DROPPED, value, EXPECT_OKAY);
    if (longint'(value) < dropped_low || longint'(value) > dropped_high)
      fail($sformatf("DROPPED idle: expected %0d..%0d, seen %0d", dropped_low, dropped_high, value));
    reg_read(A_OVERRUN, value, EXPECT_OKAY);
    if (value[31:16] != 0 || int'(value) < overrun_low || int'(value) > overrun_high)
      fail($sformatf("OVERRUN idle: expected %0d..%0d, seen 0x%08h", overrun_low, overrun_high,
                     value));
    reg_check(A_MASKPTR, 32'h0, 32'hFFFF_FFFF, "MASKPTR idle");
    reg_check(A_CTRL, {30'b0, arm_pending, 1'b0}, 32'hFFFF_FFFF, "CTRL idle");
  endtask

  // every frame of the enable was sent whole or cut by an overrun
  task automatic check_frames_complete();
    epoch_info e = current_epoch();
    if (e == null || e.killed)
      return;
    for (int k = 0; k < e.closes; k++)
      if (!e.finished(k))
        fail($sformatf("frame %0d of enable %0d was never sent", k, e.id));
      else if (k + 1 == e.closes && e.truncated[k])
        fail($sformatf("last frame %0d of enable %0d was cut", k, e.id));
    check_timing_complete(e);
  endtask
