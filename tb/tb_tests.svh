// -----------------------------------------------------------------------------
// tb_tests.svh              the runs selected by +test
// -----------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Set-up
  // ---------------------------------------------------------------------------
  // Loop counts held in variables keep the compiled bench from unrolling
  // loops whose bodies hold whole access sequences.
  int  sweep_steps = 28;
  int  episodes    = 12;
  real replay_offset = 0.0;

  task automatic power_up();
    apply_resets(1'b1, 1'b1, 1'b1);
    repeat (4) @(posedge ahb_clk);
    reset_done = 1'b1;
    repeat (20) @(posedge ahb_clk);
  endtask

  function automatic model_config base_config(int unsigned window, int f1, int f2, bit [3:0] band_sel);
    model_config c = new();
    c.window   = window;
    c.f1       = f1;
    c.f2       = f2;
    c.band_sel = band_sel;
    c.edges    = {12'd3072, 12'd2048, 12'd1024, 12'd64};
    random_mask(c);
    return c;
  endfunction

  // balanced mask: 512 open elements
  function automatic void random_mask(model_config c);
    int order [1024];
    for (int i = 0; i < 1024; i++)
      order[i] = i;
    for (int i = 1023; i > 0; i--) begin
      int j = $urandom_range(i);
      int swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int w = 0; w < 32; w++)
      c.mask_word[w] = '0;
    for (int i = 0; i < 512; i++)
      c.mask_word[order[i] / 32][order[i] % 32] = 1'b1;
  endfunction

  task automatic load_config(model_config c);
    reg_write(A_WINDOW, c.window, EXPECT_OKAY);
    reg_write(A_STACK, {16'b0, 8'(c.f2), 8'(c.f1)}, EXPECT_OKAY);
    reg_write(A_BANDSEL, {28'b0, c.band_sel}, EXPECT_OKAY);
    for (int b = 0; b < 4; b++)
      reg_write(A_EDGE0 + 12'(4 * b), {20'b0, c.edges[b]}, EXPECT_OKAY);
    for (int t = 0; t < 3; t++) begin
      reg_write(A_M2_0 + 12'(4 * t), {20'b0, c.m2[t]}, EXPECT_OKAY);
      reg_write(A_VFLOOR_0 + 12'(4 * t), {16'b0, c.floor[t]}, EXPECT_OKAY);
      reg_write(A_THRESH_0 + 12'(4 * t), c.thresh[t], EXPECT_OKAY);
    end
    load_mask(c);
  endtask

  task automatic load_mask(model_config c);
    for (int i = 0; i < 32; i++)
      reg_write(A_MASK, c.mask_word[mask_ptr], EXPECT_OKAY);
  endtask

  task automatic plan_exports(int frames [$]);
    export_plan.delete();
    foreach (frames[i])
      export_plan[frames[i]] = 1'b1;
  endtask

  function automatic void random_sources(int count);
    sources.delete();
    for (int i = 0; i < count; i++)
      sources.push_back($urandom_range(1023));
  endfunction

  // The bench cannot see a close, so each is placed at its earliest possible
  // time: the enable write's address phase plus the clear sweep plus whole
  // windows. The latency figure is therefore an upper bound, above the true
  // one by at most that write's bridge time plus OPEN_SLACK cycles (about 45).
  task automatic print_figures();
    realtime per_event = (measure_taken > 0) ? real'(measure_offered) / real'(measure_taken) : 0.0;
    $display("FIGURE fe_cycles_per_event %0.3f", per_event);
    $display("FIGURE report_latency_cycles %0d", int'($ceil(latency_max / core_period)));
    note($sformatf("%0d events accepted, %0d frame latencies measured", measure_taken, latency_frames));
  endtask

  // ends an enable after frame `last` and checks the idle registers
  task automatic finish_enable(int last);
    wait_frame(last);
    wait_in_window(last + 1, 0.62);
    traffic_on = 1'b0;
    disable_block();
    wait_idle();
    check_frames_complete();
    check_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Designed skies for the peak finder. With a mask of all ones but element z,
  // sky(s) = N - 2 D((z - s) mod 1024), so counts per sky pixel paint the sky.
  // ---------------------------------------------------------------------------
  task automatic paint_sky(int counts [1024], int z);
    bit [21:0] list [$];
    for (int s = 0; s < 1024; s++)
      for (int n = 0; n < counts[s]; n++) begin
        int band = $urandom_range(1);
        list.push_back({channel_of_band(band), 10'((z - s + 1024) % 1024)});
      end
    list.shuffle();
    foreach (list[i])
      directed.push_back(list[i]);
  endtask

  // ---------------------------------------------------------------------------
  // Run: sustained workload and figures
  // ---------------------------------------------------------------------------
  task automatic run_workload();
    model_config c = base_config(65536, 2, 2, 4'h7);
    c.m2     = {12'd200, 12'd300, 12'd400};
    c.floor  = {16'h0080, 16'h0060, 16'h0040};
    c.thresh = {32'd23040, 32'd17280, 32'd8640};
    watchdog_ns = 4.6e6;
    power_up();
    load_config(c);
    plan_exports('{1, 3, 4});
    planned_closes = 6;
    harmless_band = 3;
    dropped_share = 15;
    band_weight = '{3, 3, 2, 1};
    random_sources(3);
    source_share = 180;
    traffic_rate = 1000;
    enable_block();
    check_sweep_status();

    // valid stays high from the first window to after the last close
    wait_in_window(0, 0.01);
    traffic_on = 1'b1;
    measuring = 1'b1;
    for (int k = 0; k < 5; k++) begin
      wait_in_window(k, 0.5);
      if (k == 2)
        check_running(k);
      random_sources(2 + k % 3);
    end
    wait_close(4);
    wait_ns(2000.0);
    measuring = 1'b0;
    finish_enable(4);
    print_figures();
  endtask

  // ---------------------------------------------------------------------------
  // Run: events around closes (bypass across the swap, pass 0, bank spacing)
  // ---------------------------------------------------------------------------
  task automatic hammer(int k, int pixels [$], int gap, realtime span);
    epoch_info e = current_epoch();
    wait_until(close_lo_of(e, k) - span);
    pixel_set = pixels;
    gap_max = gap;
    traffic_rate = 1000;
    wait_until(close_hi_of(e, k) + span);
    pixel_set.delete();
    gap_max = 0;
    traffic_rate = 500;
  endtask

  task automatic run_closes();
    model_config c = base_config(65536, 1, 3, 4'hF);
    c.m2     = {12'd400, 12'd100, 12'd900};
    c.thresh = {32'd10000, 32'd0, 32'hFFFF_F000};
    watchdog_ns = 3.8e6;
    power_up();
    load_config(c);
    plan_exports('{0, 1, 2, 3, 4});
    planned_closes = 5;
    harmless_band = -1;
    dropped_share = 10;
    random_sources(2);
    source_share = 150;
    traffic_rate = 500;
    enable_block();
    wait_in_window(0, 0.01);
    traffic_on = 1'b1;
    hammer(0, '{5}, 0, 20000.0);
    hammer(1, '{5, 6}, 0, 20000.0);
    hammer(2, '{4, 6, 8, 10}, 3, 20000.0);
    hammer(3, '{1, 2, 5, 6, 517}, 1, 20000.0);
    finish_enable(3);
  endtask

  // ---------------------------------------------------------------------------
  // Run: sky changing row to row, every timescale, mean and variance
  // ---------------------------------------------------------------------------
  task automatic run_pipeline();
    model_config c = base_config(65536, 1, 2, 4'hB);
    c.m2     = {12'd400, 12'd256, 12'd100};
    c.floor  = {16'h0040, 16'h0100, 16'h0830};
    c.thresh = {32'd0, 32'd1000, 32'hFFFF_EC78};
    watchdog_ns = 4.6e6;
    power_up();
    load_config(c);
    plan_exports('{0, 3});
    planned_closes = 6;
    harmless_band = 2;
    dropped_share = 20;
    band_weight = '{2, 1, 1, 2};
    traffic_rate = 700;
    source_share = 250;
    random_sources(3);
    enable_block();
    wait_in_window(0, 0.01);
    traffic_on = 1'b1;
    for (int k = 0; k < 5; k++) begin
      wait_in_window(k, 0.02);
      random_sources(1 + k);
      source_share = 100 + 80 * k;
      traffic_rate = 400 + 120 * k;
    end
    finish_enable(4);
  endtask

  // ---------------------------------------------------------------------------
  // Run: peak finder on painted skies (cap, ties, borders, thresholds)
  // ---------------------------------------------------------------------------
  task automatic run_peaks();
    model_config c = base_config(65536, 1, 1, 4'h3);
    int z = $urandom_range(1023);
    int counts [1024];
    c.m2     = {12'd400, 12'd0, 12'd4095};
    c.floor  = {16'h0040, 16'h0000, 16'h1040};
    c.thresh = {32'd0, 32'd20000, 32'hFFFF_FC18};
    for (int w = 0; w < 32; w++)
      c.mask_word[w] = 32'hFFFF_FFFF;
    c.mask_word[z / 32][z % 32] = 1'b0;
    watchdog_ns = 3.2e6;
    power_up();
    load_config(c);
    plan_exports('{1});
    planned_closes = 4;
    quiet_closes = 1'b1;
    enable_block();

    // frame 0: strict maxima on a 2-pixel grid, more than the cap
    wait_in_window(0, 0.05);
    for (int r = 0; r < 32; r++)
      for (int col = 0; col < 32; col++)
        counts[r * 32 + col] = ((r % 2) ? 2 : 1) * ((col % 2) ? 2 : 1);
    paint_sky(counts, z);

    // frame 1: flat 2x2 blocks of random height, many ties
    wait_in_window(1, 0.05);
    for (int r = 0; r < 32; r += 2)
      for (int col = 0; col < 32; col += 2) begin
        int level = $urandom_range(3);
        for (int dr = 0; dr < 2; dr++)
          for (int dc = 0; dc < 2; dc++)
            counts[(r + dr) * 32 + col + dc] = level;
      end
    paint_sky(counts, z);

    // frame 2: holes in a flat sky, some on the interior border
    wait_in_window(2, 0.05);
    for (int s = 0; s < 1024; s++)
      counts[s] = 3;
    for (int i = 0; i < 24; i++)
      counts[$urandom_range(1023)] = 0;
    counts[1 * 32 + 1] = 0;
    counts[1 * 32 + 17] = 0;
    counts[1 * 32 + 18] = 0;
    counts[30 * 32 + 30] = 0;
    counts[0] = 0;
    paint_sky(counts, z);
    finish_enable(2);
  endtask

  // ---------------------------------------------------------------------------
  // Run: trg_ready stalls across closes, cut exports and cut records
  // ---------------------------------------------------------------------------
  task automatic wait_stall();
    realtime start = $realtime;
    while (!stall_hit) begin
      if ($realtime - start > 1.0e6) begin
        fail($sformatf("stream never reached word %0d of frame %0d", stall_after, stall_frame));
        stall_armed = 1'b0;
        return;
      end
      #(16.0 * core_period);
    end
  endtask

  task automatic run_stall();
    model_config c = base_config(65536, 2, 2, 4'hF);
    epoch_info e;
    c.thresh = {32'd8000, 32'd4000, 32'd0};
    watchdog_ns = 5.8e6;
    power_up();
    load_config(c);
    plan_exports('{0, 2, 4});
    planned_closes = 8;
    quiet_closes = 1'b1;
    dropped_share = 10;
    traffic_rate = 600;
    random_sources(3);
    source_share = 200;
    enable_block();
    e = current_epoch();
    wait_in_window(0, 0.01);
    traffic_on = 1'b1;

    // frame 0: stalled from before its close to after the next one
    wait_in_window(0, 0.5);
    ready_mode = READY_LOW;
    wait_close(1);
    wait_ns(2000.0 * core_period);
    ready_percent = 30;
    ready_mode = READY_RANDOM;

    // frame 2: export cut after 100 words
    wait_in_window(2, 0.02);
    ready_mode = READY_HIGH;
    stall_at(2, 1 << REC_EXPORT, 100);
    wait_stall();
    wait_until(close_lo_of(e, 2) + 50000.0 * core_period);
    ready_mode = READY_HIGH;

    // frame 3: a record held across the next close
    stall_at(3, (1 << REC_TRIGGER) | (1 << REC_FRAME), 2);
    wait_stall();
    wait_close(4);
    wait_ns(3000.0 * core_period);

    // frame 4: export held at words 2036 and 2038, so that the reads running
    // ahead of the port reach the last pixel while the words before it wait
    ready_percent = 50;
    ready_mode = READY_RANDOM;
    stall_at(4, 1 << REC_EXPORT, 2036);
    wait_stall();
    wait_ns(60.0 * core_period);
    stall_at(4, 1 << REC_EXPORT, 2038);
    ready_mode = READY_HIGH;
    wait_stall();
    wait_ns(60.0 * core_period);
    ready_mode = READY_RANDOM;

    // frame 5: its frame record held across the next close
    wait_in_window(5, 0.1);
    ready_mode = READY_HIGH;
    stall_at(5, 1 << REC_FRAME, 2);
    wait_stall();
    wait_close(6);
    wait_ns(3000.0 * core_period);
    ready_mode = READY_HIGH;
    finish_enable(6);
  endtask

  // ---------------------------------------------------------------------------
  // Run: enable cleared mid-frame, writes while busy, restart, MASK reads
  // ---------------------------------------------------------------------------
  task automatic run_config();
    model_config c = base_config(65536, 2, 2, 4'hF);
    epoch_info e;
    ahb_transfer t;
    c.edges  = {12'd3072, 12'd2048, 12'd1024, 12'd100};
    c.thresh = {32'd6000, 32'd3000, 32'd0};
    watchdog_ns = 5.2e6;
    power_up();
    load_config(c);

    // a single MASK read while idle, then enable
    reg_check(A_MASK, c.mask_word[mask_ptr], 32'hFFFF_FFFF, "MASK idle");
    reg_check(A_MASKPTR, 32'd1, 32'hFFFF_FFFF, "MASKPTR after read");

    // events while disabled are drained and not counted
    dropped_share = 300;
    traffic_rate = 800;
    traffic_on = 1'b1;
    wait_ns(15000.0);
    traffic_on = 1'b0;
    reg_check(A_DROPPED, 32'd0, 32'hFFFF_FFFF, "DROPPED while disabled");
    wait_ns(2000.0);

    plan_exports('{1});
    planned_closes = 4;
    quiet_closes = 1'b1;
    dropped_share = 30;
    traffic_rate = 600;
    random_sources(2);
    source_share = 200;
    enable_block();
    e = current_epoch();
    check_sweep_status();
    wait_in_window(0, 0.01);
    traffic_on = 1'b1;

    // accesses refused while enabled
    wait_in_window(1, 0.55);
    check_running(1);
    access(1'b0, A_MASK, '0, t, EXPECT_ERROR);
    access(1'b1, A_MASK, 32'h1234_5678, t, EXPECT_ERROR);
    access(1'b1, A_THRESH_0, 32'h55, t, EXPECT_ERROR);
    access(1'b1, A_WINDOW, 32'd70000, t, EXPECT_ERROR);
    access(1'b1, A_STATUS, 32'h0, t, EXPECT_ERROR);
    access(1'b0, 12'h07C, '0, t, EXPECT_ERROR);
    access(1'b0, A_CTRL, '0, t, EXPECT_ERROR, 3'd1);
    access(1'b1, A_CTRL, 32'h3, t, EXPECT_OKAY);
    check_running(1);

    // enable cleared in pass 9 of frame 2
    wait_until(close_hi_of(e, 2) + (PASS_START_DELAY + 9 * PASS_CYCLES + 300) * core_period);
    disable_block();
    access(1'b1, A_THRESH_1, 32'h77, t, EXPECT_ERROR);
    access(1'b1, A_CTRL, 32'h1, t, EXPECT_ERROR);
    access(1'b0, A_MASK, '0, t, EXPECT_ERROR);
    access(1'b1, A_MASK, 32'h0, t, EXPECT_ERROR);
    wait_frame(2);
    wait_idle();
    check_frames_complete();
    check_idle();

    // events after the enable are still drained and not counted
    traffic_on = 1'b1;
    dropped_share = 300;
    wait_ns(20000.0);
    traffic_on = 1'b0;
    wait_ns(2000.0);
    check_idle();

    // new settings, a MASK read, and a fresh start of every stack
    c.thresh = {32'd3000, 32'd2000, 32'd1000};
    c.m2 = {12'd300, 12'd200, 12'd100};
    for (int k = 0; k < 3; k++) begin
      reg_write(A_M2_0 + 12'(4 * k), {20'b0, c.m2[k]}, EXPECT_OKAY);
      reg_write(A_THRESH_0 + 12'(4 * k), c.thresh[k], EXPECT_OKAY);
    end
    check_config_registers("after restart settings");
    reg_check(A_MASK, c.mask_word[mask_ptr], 32'hFFFF_FFFF, "MASK second read");
    plan_exports('{0});
    planned_closes = 3;
    dropped_share = 30;
    enable_block();
    wait_in_window(0, 0.01);
    traffic_on = 1'b1;
    finish_enable(1);
  endtask

  // ---------------------------------------------------------------------------
  // Run: registers and resets around register accesses
  // ---------------------------------------------------------------------------
  task automatic check_reset_values();
    model_config fresh = new();
    reg_check(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reset");
    reg_check(A_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS reset");
    reg_check(A_FRAME, 32'h0, 32'hFFFF_FFFF, "FRAME reset");
    reg_check(A_DROPPED, 32'h0, 32'hFFFF_FFFF, "DROPPED reset");
    reg_check(A_OVERRUN, 32'h0, 32'hFFFF_FFFF, "OVERRUN reset");
    reg_check(A_MASKPTR, 32'h0, 32'hFFFF_FFFF, "MASKPTR reset");
    check_config_registers("reset value");
  endtask

  task automatic check_registers();
    ahb_transfer list [$];
    bit [11:0] unmapped [$] = '{12'h018, 12'h01C, 12'h02C, 12'h04C, 12'h05C, 12'h06C, 12'h070,
                               12'h07C, 12'h084, 12'h0FC, 12'h400, 12'hFFC};
    bit [11:0] config_addresses [$] = '{A_WINDOW, A_STACK, A_BANDSEL, 12'h030, 12'h034, 12'h038,
                                       12'h03C, 12'h040, 12'h044, 12'h048, 12'h050, 12'h054,
                                       12'h058, 12'h060, 12'h064, 12'h068};
    bit [11:0] mapped [$] = '{A_CTRL, A_STATUS, A_FRAME, A_DROPPED, A_OVERRUN, A_MASKPTR, A_MASK,
                              A_MBIST_CTRL, A_MBIST_CHECK, A_MBIST_STAT, A_MBIST_FAILS, A_MBIST_BITS0,
                              A_MBIST_BITS1, A_MBIST_CYC};

    // every configuration register, with junk above its fields
    foreach (config_addresses[i]) begin
      bit [31:0] value = $urandom;
      if (config_addresses[i] == A_WINDOW)
        value = $urandom_range(524288, 65536);
      if (config_addresses[i] == A_STACK)
        value = {16'b0, 8'($urandom_range(255, 1)), 8'($urandom_range(255, 1))};
      reg_write(config_addresses[i], value, EXPECT_OKAY);
    end
    check_config_registers("written");

    // ranges
    reg_write(A_WINDOW, 32'd65535, EXPECT_ERROR);
    reg_write(A_WINDOW, 32'd524289, EXPECT_ERROR);
    reg_write(A_WINDOW, 32'h0010_0000, EXPECT_ERROR);
    reg_write(A_WINDOW, 32'd65536, EXPECT_OKAY);
    reg_write(A_WINDOW, 32'd524288, EXPECT_OKAY);
    reg_write(A_STACK, 32'h0000_0001, EXPECT_ERROR);
    reg_write(A_STACK, 32'h0000_0100, EXPECT_ERROR);
    reg_write(A_STACK, 32'h0000_FFFF, EXPECT_OKAY);
    reg_write(A_STACK, 32'h0000_0101, EXPECT_OKAY);

    // read-only, unmapped and sizes
    foreach (unmapped[i]) begin
      prompt_error(1'b1, unmapped[i], $urandom);
      prompt_error(1'b0, unmapped[i], '0);
    end
    prompt_error(1'b1, A_STATUS, 32'hFFFF_FFFF);
    prompt_error(1'b1, A_FRAME, 32'hFFFF_FFFF);
    prompt_error(1'b1, A_DROPPED, 32'hFFFF_FFFF);
    prompt_error(1'b1, A_OVERRUN, 32'hFFFF_FFFF);
    prompt_error(1'b1, A_MASKPTR, 32'h1F);
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        prompt_error(1'b1, A_THRESH_1, $urandom, 3'(size));
        prompt_error(1'b0, A_THRESH_2, '0, 3'(size));
        prompt_error(1'b1, A_MASK, $urandom, 3'(size));
        prompt_error(1'b1, A_CTRL, 32'h1, 3'(size));
      end

    // every address one bit away from a register, unless it is one too
    mapped = {mapped, config_addresses};
    foreach (mapped[i])
      for (int b = 0; b < 12; b++) begin
        bit [11:0] near = mapped[i] ^ 12'(1 << b);
        if (register_class(near) == R_UNMAPPED) begin
          prompt_error(1'b1, near, $urandom);
          prompt_error(1'b0, near, '0);
        end
      end

    check_config_registers("after refused writes");
    reg_check(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after refused writes");
    reg_write(A_CTRL, 32'h2, EXPECT_OKAY);
    reg_check(A_CTRL, 32'h2, 32'hFFFF_FFFF, "CTRL arm alone");
    reg_write(A_CTRL, 32'hFFFF_FFFC, EXPECT_OKAY);
    reg_check(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL disarm");

    // mask ring: a full turn and one more, then read back
    for (int i = 0; i < 33; i++)
      reg_write(A_MASK, $urandom, EXPECT_OKAY);
    reg_check(A_MASKPTR, mask_ptr, 32'hFFFF_FFFF, "MASKPTR after 33 writes");
    for (int i = 0; i < 32; i++) begin
      bit [31:0] word;
      reg_read(A_MASK, word, EXPECT_OKAY);
    end
    reg_check(A_MASKPTR, mask_ptr, 32'hFFFF_FFFF, "MASKPTR after 32 reads");

    // back-to-back transfers with overlapping phases
    for (int round = 0; round < 4; round++) begin
      bit [31:0] value = $urandom;
      bit [11:0] addresses [6] = '{A_THRESH_0, A_THRESH_0, A_M2_1, A_STATUS, 12'h0F0, A_M2_1};
      bit        writes [6] = '{1, 0, 1, 0, 0, 0};
      list.delete();
      foreach (addresses[i]) begin
        ahb_transfer x = new();
        x.write = writes[i];
        x.addr = addresses[i];
        x.wdata = (i == 0) ? value : value ^ 32'h0000_0A5A;
        list.push_back(x);
      end
      ahb_lock();
      ahb_run(list);
      ahb_unlock();
      check_response(list[0], EXPECT_OKAY, "pipelined write");
      apply_access(list[0]);
      check_response(list[1], EXPECT_OKAY, "pipelined read");
      if (list[1].rdata !== value)
        fail($sformatf("pipelined read-after-write: expected 0x%08h, seen 0x%08h", value,
                       list[1].rdata));
      check_response(list[2], EXPECT_OKAY, "pipelined write");
      apply_access(list[2]);
      check_response(list[3], EXPECT_OKAY, "pipelined read");
      if (list[3].rdata !== 32'h0)
        fail($sformatf("pipelined STATUS read 0x%08h", list[3].rdata));
      check_response(list[4], EXPECT_ERROR, "pipelined unmapped read");
      check_response(list[5], EXPECT_OKAY, "pipelined read");
      if (list[5].rdata !== {20'b0, mirror.m2[1]})
        fail($sformatf("pipelined M2_1 read: expected 0x%08h, seen 0x%08h", mirror.m2[1],
                       list[5].rdata));
    end

    // an address phase while another slave holds hready low is not taken
    ahb_lock();
    @(negedge ahb_clk);
    hready_hold = 1'b1;
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize  = 3'd2;
    haddr  = A_THRESH_2;
    repeat (3) @(negedge ahb_clk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = 32'hDEAD_BEEF;
    hready_hold = 1'b0;
    repeat (2) @(negedge ahb_clk);

    // idle and busy transfers get a zero-wait OKAY
    hsel   = 1'b1;
    htrans = 2'b00;
    haddr  = A_THRESH_2;
    @(negedge ahb_clk);
    htrans = 2'b01;
    @(negedge ahb_clk);
    hsel   = 1'b0;
    htrans = 2'b00;
    repeat (2) @(posedge ahb_clk);
    ahb_unlock();
    check_config_registers("after hready held and idle transfers");
  endtask

  // One write to THRESH_2 with a reset asserted `offset` after its address
  // phase starts. Each reset alone must leave the register old or new and no
  // other register touched; a core reset leaves the reset values.
  task automatic reset_in_access(bit core, bit fe, bit ahb, realtime offset, bit use_mask);
    ahb_transfer t;
    bit [31:0] old_value = mirror.thresh[2];
    bit [31:0] new_value = $urandom;
    bit [11:0] target = use_mask ? A_MASK : A_THRESH_2;
    int old_ptr = mask_ptr;
    bit [31:0] seen;
    bit [31:0] other = mirror.thresh[0];

    if (ahb_trace)
      note($sformatf("resets core %b fe %b fabric %b at %0.2f ns into a write of 0x%03h", core, fe, ahb,
                     offset, target));
    inject_resets(core, fe, ahb, offset, 1'b1);
    access(1'b1, target, new_value, t, core ? EXPECT_EITHER : EXPECT_OKAY);
    wait_injected();

    // an access in the first cycle after the last reset ends
    if (core) begin
      access(1'b0, A_CTRL, '0, t, EXPECT_EITHER);
      if (!t.error && t.rdata !== 32'h0)
        fail($sformatf("CTRL just after core reset: 0x%08h", t.rdata));
      wait_ns(300.0);
      check_reset_values();
      load_mask(mirror);
      return;
    end
    if (use_mask) begin
      reg_read(A_MASKPTR, seen, EXPECT_OKAY);
      if (!ahb || t.done) begin
        if (seen != (old_ptr + 1) % 32)
          fail($sformatf("MASKPTR after a MASK write: %0d, expected %0d", seen, (old_ptr + 1) % 32));
      end else if (seen != old_ptr && seen != (old_ptr + 1) % 32)
        fail($sformatf("MASKPTR after a MASK write cut by reset: %0d from %0d", seen, old_ptr));
      if (ahb && seen == (old_ptr + 1) % 32) begin
        mirror.mask_word[old_ptr] = new_value;
        mask_known[old_ptr] = 1'b1;
      end
      mask_ptr = seen;

      // walk the ring round to the written word and read it back
      while (mask_ptr != old_ptr)
        reg_read(A_MASK, seen, EXPECT_OKAY);
      reg_check(A_MASK, mirror.mask_word[old_ptr], 32'hFFFF_FFFF, "MASK word after reset");
      return;
    end
    reg_read(A_THRESH_2, seen, EXPECT_OKAY);
    if (!ahb || t.done) begin
      if (seen !== new_value)
        fail($sformatf("THRESH_2 after write: 0x%08h, expected 0x%08h", seen, new_value));
    end else if (seen !== old_value && seen !== new_value)
      fail($sformatf("THRESH_2 after a write cut by reset: 0x%08h, neither 0x%08h nor 0x%08h", seen,
                     old_value, new_value));
    mirror.thresh[2] = seen;
    reg_check(A_THRESH_0, other, 32'hFFFF_FFFF, "THRESH_0 untouched");
    reg_check(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL untouched");
  endtask

  task automatic run_bridge();
    watchdog_ns = 2.0e6;
    power_up();
    check_reset_values();
    check_registers();
    for (int i = 0; i < 32; i++) begin
      mirror.mask_word[i] = $urandom;
      mask_known[i] = 1'b0;
    end
    load_mask(mirror);

    // a fabric reset into a MASK write at an offset given on the command line
    if ($value$plusargs("reset_offset=%f", replay_offset))
      reset_in_access(1'b0, 1'b0, 1'b1, replay_offset, 1'b1);

    // every half cycle of an access, each reset alone and all together
    for (int half = 0; half < sweep_steps; half++) begin
      realtime offset = half * ahb_period / 2.0 + 0.3 + $urandom_range(900) / 100.0;
      reset_in_access(1'b0, 1'b0, 1'b1, offset, half % 4 == 3);
      reset_in_access(1'b0, 1'b1, 1'b0, offset, 1'b0);
      reset_in_access(1'b1, 1'b0, 1'b0, offset, 1'b0);
      reset_in_access(1'b1, 1'b1, 1'b1, offset, 1'b0);
    end
    check_registers();

    // test mode takes the reset pins past the synchronizers
    test_mode = 1'b1;
    apply_resets(1'b1, 1'b1, 1'b1);
    wait_ns(200.0);
    check_reset_values();
    load_mask(mirror);
    check_registers();
    test_mode = 1'b0;
    apply_resets(1'b1, 1'b1, 1'b1);
    wait_ns(200.0);
    check_reset_values();
  endtask

  // ---------------------------------------------------------------------------
  // Run: resets in event traffic
  // ---------------------------------------------------------------------------
  int tag_next = 0;

  // tagged events use pixels from 768 up, one key each, so the export shows
  // exactly which of them were counted
  task automatic tagged_burst(int count);
    for (int i = 0; i < count; i++) begin
      int key = tag_next++;
      directed.push_back({channel_of_band(key % 4), 10'(768 + (key / 4) % 256)});
    end
  endtask

  task automatic fe_reset_episode(int taken_before);
    longint start = accepted_total;
    traffic_on = 1'b0;
    wait_ns(1500.0);
    start = accepted_total;
    tagged_burst(24);
    while (accepted_total - start < taken_before)
      @(posedge fe_clk);
    #($urandom_range(2400) / 100.0);
    apply_resets(1'b0, 1'b1, 1'b0);
    while (directed.size() > 0)
      @(posedge fe_clk);
    wait_ns(500.0);
    traffic_on = 1'b1;
  endtask

  task automatic restart_after_reset(int frames [$]);
    model_config c = base_config(65536, 1, 1, 4'hF);
    c.thresh = {32'd5000, 32'd2500, 32'd0};
    traffic_on = 1'b0;
    wait_ns(500.0);
    check_reset_values();
    load_config(c);
    plan_exports(frames);
    enable_block();
    wait_in_window(0, 0.01);
    traffic_on = 1'b1;
  endtask

  task automatic run_fifo();
    model_config c = base_config(65536, 1, 1, 4'hF);
    epoch_info e;
    ahb_transfer t;
    c.thresh = {32'd5000, 32'd2500, 32'd0};
    watchdog_ns = 4.2e6;
    power_up();
    load_config(c);
    plan_exports('{0});
    planned_closes = 3;
    quiet_closes = 1'b1;
    pixel_limit = 768;
    traffic_rate = 300;
    random_sources(2);
    source_share = 150;
    enable_block();
    wait_in_window(0, 0.01);
    traffic_on = 1'b1;

    // front-end reset at each event of a burst, then the fabric reset alone
    for (int i = 0; i < episodes; i++)
      fe_reset_episode(i);
    for (int i = 0; i < 3; i++) begin
      inject_resets(1'b0, 1'b0, 1'b1, 0.0, 1'b0, $urandom_range(50));
      access(1'b0, A_FRAME, '0, t, EXPECT_EITHER);
      wait_injected();
      wait_ns(5000.0);
    end
    check_running(0);

    // core reset alone in full traffic once frame 0's export is in
    e = current_epoch();
    traffic_rate = 1000;
    while (!(e.closes > 0 && e.export_complete[0]))
      #(100.0 * core_period);
    wait_ns(5000.0 * core_period);
    inject_resets(1'b1, 1'b0, 1'b0, 0.0, 1'b0, $urandom_range(40));
    wait_ns(4.0 * ahb_period + 1.0);
    access(1'b0, A_STATUS, '0, t, EXPECT_ERROR);
    wait_injected();
    access(1'b0, A_CTRL, '0, t, EXPECT_EITHER);
    restart_after_reset('{0});

    // all three together in traffic, while frame 0 is in its passes
    e = current_epoch();
    wait_until(close_hi_of(e, 0) + 25000.0 * core_period);
    apply_resets(1'b1, 1'b1, 1'b1, $urandom_range(40));
    restart_after_reset('{0});
    finish_enable(0);
  endtask

  // ---------------------------------------------------------------------------
  // Run: a count driven past 65535 in one long window
  // ---------------------------------------------------------------------------
  // The window must hold 65,600 fe_clk cycles after the start offset at either
  // grade, which is 213,209 cycles at 7.692 ns. 240,000 leaves 12% to spare.
  task automatic run_saturation();
    model_config c = base_config(240000, 255, 255, 4'hF);
    epoch_info e;
    longint start;
    c.thresh = {32'd20000, 32'd20000, 32'd20000};
    watchdog_ns = 7.0e6;
    power_up();
    load_config(c);
    plan_exports('{0});
    planned_closes = 2;
    quiet_closes = 1'b1;
    enable_block();
    wait_in_window(0, 0.002);
    pixel_set = '{7};
    band_weight = '{0, 1, 0, 0};
    traffic_rate = 1000;
    traffic_on = 1'b1;
    start = accepted_total;
    while (accepted_total - start < 65600)
      #(1000.0);
    pixel_set.delete();
    band_weight = '{1, 1, 1, 1};
    traffic_rate = 300;
    reg_check(A_STATUS, 32'h0000_0015, 32'h0000_001F, "STATUS after saturation");
    finish_enable(0);

    // the stickies clear at the next enable, whose first window drops more
    // events than 15 bits can count
    export_plan.delete();
    reg_write(A_WINDOW, 32'd110000, EXPECT_OKAY);
    dropped_share = 1000;
    traffic_rate = 1000;
    enable_block();
    reg_check(A_STATUS, 32'h0000_0003, 32'h0000_001F, "STATUS after enable");
    wait_in_window(0, 0.002);
    traffic_on = 1'b1;
    wait_close(0);
    traffic_on = 1'b0;
    wait_frame(0);
    e = current_epoch();
    if (e.dropped_min.size() == 0 || e.dropped_min[0] < 32768)
      fail("bench: window 0 of the second enable dropped fewer than 32768 events");
    disable_block();
    wait_idle();
    check_frames_complete();
    check_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Run: random settings, edges in any order, a random mask, trg_ready random
  // ---------------------------------------------------------------------------
  task automatic run_random();
    model_config c = base_config(65536, $urandom_range(3, 1), $urandom_range(2, 1),
                                 4'($urandom_range(15, 1)));
    int frames [$];
    watchdog_ns = 3.8e6;

    // fe_clk at 105 MHz here, faster than the core can take same-bank
    // events, so the FIFO fills, evt_ready falls and pops wait on the banks
    fe_period = 9.5;
    evt_ready_strict = 1'b0;
    for (int b = 0; b < 4; b++)
      c.edges[b] = 12'($urandom_range(3500));
    for (int t = 0; t < 3; t++) begin
      c.m2[t]     = 12'($urandom_range(600));
      c.floor[t]  = {5'($urandom_range(8)), 11'($urandom)};
      c.thresh[t] = 32'($urandom_range(40000)) - 32'd20000;
    end
    for (int w = 0; w < 32; w++)
      c.mask_word[w] = $urandom;
    power_up();
    load_config(c);
    // frame 1 carries the same-bank burst, so its export is always taken
    for (int k = 0; k < 4; k++)
      if (k == 1 || $urandom_range(1))
        frames.push_back(k);
    plan_exports(frames);
    planned_closes = 5;
    any_channel = 1'b1;
    harmless_band = -1;
    for (int b = 0; b < 4; b++)
      if (!c.band_sel[b] && channel_with_band(b) >= 0)
        harmless_band = b;
    traffic_rate = 750;
    random_sources(3);
    source_share = 200;
    ready_percent = 85;
    ready_mode = READY_RANDOM;
    note($sformatf("F1 %0d F2 %0d BANDSEL %h edges %h exports %p", c.f1, c.f2, c.band_sel, c.edges,
                   frames));
    enable_block();
    wait_in_window(0, 0.01);
    traffic_on = 1'b1;
    for (int k = 1; k < 4; k++) begin
      wait_in_window(k, 0.05);
      random_sources($urandom_range(4));
      if (k == 1)
        same_bank_burst(1, 3000);
    end
    finish_enable(3);
  endtask

  // Mostly even pixels, so that most events wait for their bank, with fe_clk
  // above the core clock, so that the FIFO stays full and is refilled as soon
  // as the front end sees a pop. The window must be exported, so that an
  // event lost or counted twice shows.
  task automatic same_bank_burst(int k, int count);
    int refused = 0;
    wait_in_window(k, 0.3);
    fe_period = 6.0;
    for (int i = 0; i < count; i++) begin
      int channel = channel_with_band(-2);
      int pixel = 2 * $urandom_range(511) + ($urandom_range(9) == 0);
      if (channel >= 0)
        directed.push_back({12'(channel), 10'(pixel)});
    end
    while (directed.size() > 0) begin
      @(posedge fe_clk);
      if (evt_valid === 1'b1 && evt_ready === 1'b0)
        refused++;
    end
    fe_period = 9.5;
    if (refused == 0)
      fail("bench: the same-bank burst never found the FIFO full");
  endtask

  // ---------------------------------------------------------------------------
  // Run outside the regression: default stack factors of 16 and 16
  // ---------------------------------------------------------------------------
  task automatic run_long();
    model_config c = base_config(65536, 16, 16, 4'hF);
    watchdog_ns = 2.0e8;
    power_up();
    load_config(c);
    plan_exports('{0, 255, 256});
    planned_closes = 260;
    quiet_closes = 1'b1;
    traffic_rate = 40;
    random_sources(2);
    source_share = 300;
    enable_block();
    wait_in_window(0, 0.01);
    traffic_on = 1'b1;
    for (int k = 0; k < 257; k += 16) begin
      wait_in_window(k, 0.2);
      random_sources(1 + k % 3);
    end
    finish_enable(256);
  endtask

  // ---------------------------------------------------------------------------
  // Run outside the regression: the 1.024 s stack at its negative floor
  // ---------------------------------------------------------------------------
  // Every event falls on a shadowgram pixel whose mask element is closed for
  // sky pixel `low`, so sky(low) = -N for a window of N events. The longest
  // window at one event per fe_clk cycle holds about 182,300 events outside
  // the quiet closes, so the stack passes -2^26 in frame 368. Each later frame
  // saturates again while the stack holds its floor, which the frame status
  // shows. Frame 370 closes the stack of 371 windows (F1 7, F2 53).
  int floor_windows = 371;

  task automatic run_floor();
    model_config c = base_config(524288, 7, 53, 4'hF);
    epoch_info e;
    int low = 32 * $urandom_range(30, 1) + $urandom_range(30, 1);
    int first_floor = -1;
    if ($value$plusargs("floor_windows=%d", floor_windows))
      ;
    c.thresh = {32'd20000, 32'd20000, 32'd20000};
    watchdog_ns = (real'(floor_windows) + 2.0) * 524288.0 * core_period;
    power_up();
    load_config(c);
    plan_exports('{});
    planned_closes = floor_windows;
    quiet_closes = 1'b1;
    dropped_share = 0;
    pixel_set.delete();
    for (int j = 0; j < PIXELS; j++)
      if (!c.mask_bit((j + low) % PIXELS))
        pixel_set.push_back(j);
    traffic_rate = 1000;
    note($sformatf("sky pixel %0d driven down over %0d windows", low, floor_windows));
    enable_block();
    wait_in_window(0, 0.001);
    traffic_on = 1'b1;
    wait_close(floor_windows - 1);
    finish_enable(floor_windows - 1);

    // the model must have taken the stack to its floor and held it there
    e = current_epoch();
    foreach (e.result[k]) begin
      if (first_floor < 0 && e.result[k].sky_saturated)
        first_floor = k;
      if (first_floor >= 0 && !e.result[k].sky_saturated)
        fail($sformatf("bench: frame %0d leaves the floor that frame %0d reached", k, first_floor));
    end
    note($sformatf("first frame with a saturated stack: %0d of %0d", first_floor, e.result.size()));
    if (word_stack(e.reference.sky[2][low]) != STACK_MIN)
      fail($sformatf("bench: the 1.024 s stack of pixel %0d ended at %0d, above its floor", low,
                     word_stack(e.reference.sky[2][low])));
    if (first_floor < 0 || first_floor + 2 >= e.result.size())
      fail("bench: no frame after the first saturation shows the floor held");
  endtask

  // ---------------------------------------------------------------------------
  // Run outside the regression: 4 ms windows at the fast grade
  // ---------------------------------------------------------------------------
  task automatic run_window();
    model_config c = base_config(520000, 1, 3, 4'h7);
    epoch_info e;
    c.m2     = {12'd200, 12'd300, 12'd400};
    c.floor  = {16'h0080, 16'h0060, 16'h0040};
    c.thresh = {32'd23040, 32'd17280, 32'd8640};
    watchdog_ns = 4.0 * 520000.0 * core_period + 3.0e6;
    power_up();
    load_config(c);
    plan_exports('{0, 2});
    planned_closes = 4;
    harmless_band = 3;
    dropped_share = 15;
    band_weight = '{3, 3, 2, 1};
    random_sources(3);
    source_share = 180;
    traffic_rate = 1000;
    enable_block();
    wait_in_window(0, 0.01);
    traffic_on = 1'b1;
    for (int k = 0; k < 3; k++) begin
      wait_in_window(k, 0.5);
      random_sources(2 + k % 3);
    end
    wait_close(2);
    finish_enable(2);

    e = current_epoch();
    if (e.closes < 3 || latency_frames < 3)
      fail($sformatf("bench: %0d windows closed and %0d report latencies measured, 3 of each expected",
                     e.closes, latency_frames));
    note($sformatf("%0d windows of %0d cycles closed, %0d events accepted, largest report latency %0d cycles",
                   e.closes, e.window, accepted_total, int'($ceil(latency_max / core_period))));
  endtask

  // ---------------------------------------------------------------------------
  // Selection
  // ---------------------------------------------------------------------------
  initial begin
    #0.5;
    void'($urandom(seed));
    case (test_name)
      "workload":   run_workload();
      "closes":     run_closes();
      "pipeline":   run_pipeline();
      "peaks":      run_peaks();
      "stall":      run_stall();
      "config":     run_config();
      "bridge":     run_bridge();
      "fifo":       run_fifo();
      "saturation": run_saturation();
      "random":     run_random();
      "bist":       run_bist();
      "long":       run_long();
      "floor":      run_floor();
      "window":     run_window();
      "bist_fault": run_bist_fault();
      "dropped":    run_dropped();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    wait_ns(1000.0);
    finish_run();
  end
