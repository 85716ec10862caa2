// -----------------------------------------------------------------------------
// tb_dropped.svh            DROPPED driven past 2^20, outside the regression
// -----------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Run: DROPPED past 2^20
  // ---------------------------------------------------------------------------
  // Every event lies below EDGE0, one in each fe_clk cycle. Seven windows of
  // 524,288 cycles, the longest WINDOW takes, and the part of the eighth
  // before the stop hold about 1.2 million events at 7.692 ns, so bits 23:20
  // of DROPPED reach 1 at either grade, which no regression run gets near.
  // check_idle compares DROPPED and FRAME with the model.
  int dropped_windows = 7;

  task automatic run_dropped();
    model_config c = base_config(524288, 2, 2, 4'hF);
    epoch_info e;
    longint dropped_low = 0;
    longint dropped_high = 0;
    bit [31:0] value;
    word_t none [PIXELS];
    if ($value$plusargs("dropped_windows=%d", dropped_windows))
      ;
    watchdog_ns = (real'(dropped_windows) + 3.0) * 524288.0 * core_period;
    power_up();
    load_config(c);
    plan_exports('{});
    planned_closes = dropped_windows;
    quiet_closes = 1'b1;
    dropped_share = 1000;
    traffic_rate = 1000;
    enable_block();
    wait_in_window(0, 0.001);
    traffic_on = 1'b1;
    wait_close(dropped_windows - 1);
    finish_enable(dropped_windows - 1);

    // the model must pass 2^20, or bits 23:20 went unchecked
    e = current_epoch();
    foreach (e.window_uid[w]) begin
      window_content content = timeline.resolve(e.window_uid[w], 1'b0, 1'b1, none);
      if (content.valid) begin
        dropped_low += content.dropped_min;
        dropped_high += content.dropped_max;
      end
    end
    reg_read(A_DROPPED, value, EXPECT_OKAY);
    note($sformatf("DROPPED 0x%08h, the model gives %0d..%0d", value, dropped_low, dropped_high));
    if (dropped_low < 64'd1048576)
      fail($sformatf("bench: the model's DROPPED ends at %0d, below 2^20", dropped_low));
    if (longint'(value) < dropped_low || longint'(value) > dropped_high)
      fail($sformatf("DROPPED bits 23:20: expected %0h..%0h, seen %0h", dropped_low[23:20], dropped_high[23:20],
                     value[23:20]));
    reg_read(A_FRAME, value, EXPECT_OKAY);
    if (value !== 32'(e.closes))
      fail($sformatf("FRAME after DROPPED passed 2^20: expected %0d, seen 0x%08h", e.closes, value));
  endtask
