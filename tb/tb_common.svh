// -----------------------------------------------------------------------------
// tb_common.svh             run control, failures and resets
// -----------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------
  string   test_name = "workload";
  int      seed = 1;
  int      errors = 0;
  bit      finishing = 1'b0;
  realtime watchdog_ns = 4.0e6;

  // An event may wait in the FIFO behind a full backlog before it is popped.
  // 64 core cycles covers eight queued events at the slowest bank rate plus
  // both synchronizers, so any close or reset within that time of an event's
  // acceptance leaves its window open to either side.
  localparam int DELAY_CYCLES = 64;
  localparam int OPEN_SLACK   = 32;
  localparam int ZONE_GUARD   = 24;

  event_timeline timeline = new();

  function automatic realtime delay_max();
    return DELAY_CYCLES * core_period;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 25)
      $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE  %0.3f ns [%s] %s", $realtime, test_name, text);
  endfunction

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    note($sformatf("%0d frame records, %0d trigger records, %0d exports, %0d aborts, %0d events, %0d AHB transfers",
                   count_frames, count_triggers, count_exports, count_aborts, accepted_total, ahb_transfers));
    note($sformatf("%0d records offered in the cycle the model gives", records_timed));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    string text;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if ($value$plusargs("seed=%d", seed))
      ;
  end

  // too many failures end the run early
  initial begin
    wait (errors >= 25);
    #100;
    finish_run();
  end

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: run did not end within %0.0f ns", watchdog_ns));
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  realtime core_fall = 0.0;
  realtime core_rise = -1.0;
  realtime fe_fall   = 0.0;
  realtime fe_rise   = -1.0;
  realtime ahb_fall  = 0.0;
  realtime ahb_rise  = -1.0;
  bit      reset_done = 1'b0;

  function automatic realtime core_reset_min();
    return 8.0 * core_period + 4.0 * fe_period + 4.0 * ahb_period;
  endfunction

  function automatic realtime fe_reset_min();
    return 4.0 * fe_period + 8.0 * core_period;
  endfunction

  function automatic realtime ahb_reset_min();
    return 4.0 * ahb_period + 8.0 * core_period;
  endfunction

  // hooks the other parts provide
  function automatic void on_core_reset();
    core_reset_bench();
  endfunction

  // Asserts the chosen resets together, now, each for its minimum length plus
  // `extra`. Core and front-end resets release asynchronously; the fabric
  // reset releases just after an ahb_clk edge as the fabric does.
  task automatic pulse_resets(bit core, bit fe, bit ahb, realtime extra = 0.0);
    realtime start;
    realtime due [3];
    bit      pending [3];
    #0.013;
    start = $realtime;
    if (core) begin
      core_rst_n = 1'b0;
      core_fall = start;
      core_rise = -1.0;
      on_core_reset();
    end
    if (fe) begin
      fe_rst_n = 1'b0;
      fe_fall = start;
      fe_rise = -1.0;
      fe_reset_bench();
    end
    if (ahb) begin
      ahb_rst_n = 1'b0;
      ahb_fall = start;
      ahb_rise = -1.0;
    end
    pending = '{core, fe, ahb};
    // One assignment an element: Verilator 5.046 returned 0 from the function
    // calls after the first in an assignment pattern, which cut the resets short.
    due[0] = start + core_reset_min() + extra + 0.01;
    due[1] = start + fe_reset_min() + extra + 0.01;
    due[2] = start + ahb_reset_min() + extra;

    // releases in order of their due times
    repeat (3) begin
      int pick = -1;
      for (int i = 0; i < 3; i++)
        if (pending[i] && (pick < 0 || due[i] < due[pick]))
          pick = i;
      if (pick < 0)
        break;
      if (due[pick] > $realtime)
        #(due[pick] - $realtime);
      case (pick)
        0: begin
          core_rst_n = 1'b1;
          core_rise = $realtime;
        end
        1: begin
          fe_rst_n = 1'b1;
          fe_rise = $realtime;
        end
        default: begin
          @(posedge ahb_clk);
          #0.5;
          ahb_rst_n = 1'b1;
          ahb_rise = $realtime;
        end
      endcase
      pending[pick] = 1'b0;
    end

    // each reset held at least its minimum length
    if (core && core_rise - core_fall < core_reset_min())
      fail($sformatf("core reset lasted %0.3f ns, under its minimum", core_rise - core_fall));
    if (fe && fe_rise - fe_fall < fe_reset_min())
      fail($sformatf("front-end reset lasted %0.3f ns, under its minimum", fe_rise - fe_fall));
    if (ahb && ahb_rise - ahb_fall < ahb_reset_min())
      fail($sformatf("fabric reset lasted %0.3f ns, under its minimum", ahb_rise - ahb_fall));
  endtask

  // Resets asserted by a process of their own while a test thread goes on,
  // `delay` after the call or after the next ahb_clk edge.
  bit      inject_pending = 1'b0;
  event    inject_request;
  event    inject_done;
  bit      inject_core    = 1'b0;
  bit      inject_fe      = 1'b0;
  bit      inject_ahb     = 1'b0;
  bit      inject_at_edge = 1'b0;
  realtime inject_delay   = 0.0;
  realtime inject_extra   = 0.0;

  task automatic inject_resets(bit core, bit fe, bit ahb, realtime delay, bit at_edge = 1'b0,
                               realtime extra = 0.0);
    inject_core    = core;
    inject_fe      = fe;
    inject_ahb     = ahb;
    inject_delay   = delay;
    inject_at_edge = at_edge;
    inject_extra   = extra;
    inject_pending = 1'b1;
    -> inject_request;
  endtask

  task automatic wait_injected();
    while (inject_pending)
      @(inject_done);
  endtask

  // resets now, returning when the last is released
  task automatic apply_resets(bit core, bit fe, bit ahb, realtime extra = 0.0);
    inject_resets(core, fe, ahb, 0.0, 1'b0, extra);
    wait_injected();
  endtask

  initial
    forever begin
      while (!inject_pending)
        @(inject_request);
      if (inject_at_edge)
        @(posedge ahb_clk);
      #(inject_delay);
      pulse_resets(inject_core, inject_fe, inject_ahb, inject_extra);
      inject_pending = 1'b0;
      -> inject_done;
    end
