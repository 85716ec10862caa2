// -----------------------------------------------------------------------------
// tb_bist.svh               memory test runs against the March C- model
// -----------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Test registers against the model
  // ---------------------------------------------------------------------------
  memory_test_reference memory_model = new();
  memory_test_result    test_result;
  ahb_transfer          test_start;

  function automatic bit [31:0] test_ctrl_word(bit [BANKS-1:0] banks, bit check, bit start);
    return {6'b0, banks, 14'b0, check, start};
  endfunction

  function automatic bit [31:0] test_check_word(int bank, int address, int element, bit background);
    return {8'b0, background, 3'(element), 4'(bank), 7'b0, 9'(address)};
  endfunction

  function automatic string check_name(bit [31:0] word);
    return $sformatf("%s word %0d element %0d background %0d", bank_name(word[19:16]), word[8:0],
                     word[22:20], word[23]);
  endfunction

  // every test register after the test of test_result, or after a reset
  task automatic check_test_registers(string what);
    bit [31:0] status = (test_result == null) ? 32'h0 : test_result.status();
    word_t     bits = (test_result == null) ? '0 : test_result.bits;
    bit [31:0] fails = (test_result == null) ? 32'h0 : 32'(test_result.fails);
    bit [31:0] cycles = (test_result == null) ? 32'h0 : 32'(test_result.cycles);
    reg_check(A_MBIST_CTRL, test_ctrl, 32'hFFFF_FFFF, {"MBIST_CTRL ", what});
    reg_check(A_MBIST_CHECK, test_check, 32'hFFFF_FFFF, {"MBIST_CHECK ", what});
    reg_check(A_MBIST_STAT, status, 32'hFFFF_FFFF, {"MBIST_STAT ", what});
    reg_check(A_MBIST_FAILS, fails, 32'hFFFF_FFFF, {"MBIST_FAILS ", what});
    reg_check(A_MBIST_BITS0, bits[31:0], 32'hFFFF_FFFF, {"MBIST_BITS0 ", what});
    reg_check(A_MBIST_BITS1, bits[63:32], 32'hFFFF_FFFF, {"MBIST_BITS1 ", what});
    reg_check(A_MBIST_CYC, cycles, 32'hFFFF_FFFF, {"MBIST_CYC ", what});
  endtask

  task automatic start_test(bit [BANKS-1:0] banks, bit check = 1'b0);
    access(1'b1, A_MBIST_CTRL, test_ctrl_word(banks, check, 1'b1), test_start, EXPECT_OKAY);
    test_result = memory_model.run(banks, check, test_check);
    note($sformatf("test of banks 0x%03h%s: the model gives %s", banks,
                   check ? {", check of ", check_name(test_check)} : "", test_result.describe()));
  endtask

  // The counter is read between the start's and the read's address and data
  // phases, a few cycles either way for the bridge's core cycle.
  task automatic check_test_running(string what);
    ahb_transfer t;
    bit [31:0]   status;
    longint      low;
    longint      high;
    access(1'b0, A_MBIST_STAT, '0, t, EXPECT_OKAY);
    status = t.rdata;
    if (status[1:0] !== 2'b01 || (!status[2] && status[24:4] !== '0) || status[31:25] !== '0 ||
        status[15:12] !== '0 || status[3] !== 1'b0)
      fail($sformatf("MBIST_STAT %s: 0x%08h, expected RUNNING alone or with a failure", what, status));
    access(1'b0, A_MBIST_CYC, '0, t, EXPECT_OKAY);
    low = longint'($floor((t.t_addr - test_start.t_done) / core_period)) - 2;
    high = longint'($ceil((t.t_done - test_start.t_addr) / core_period)) + 2;
    if (high > test_result.cycles)
      high = test_result.cycles;
    if (longint'(t.rdata) < low || longint'(t.rdata) > high)
      fail($sformatf("MBIST_CYC %s: %0d, expected %0d to %0d", what, t.rdata, low, high));
  endtask

  // RUNNING lasts the model's cycle count from the start, so DONE can be seen
  // no earlier and must be seen a few cycles later.
  task automatic wait_test(string what);
    realtime earliest = test_start.t_addr + real'(test_result.cycles) * core_period;
    realtime latest = test_start.t_done + real'(test_result.cycles + 8) * core_period;
    ahb_transfer t;
    wait_until(earliest - 400.0 * core_period);
    forever begin
      access(1'b0, A_MBIST_STAT, '0, t, EXPECT_OKAY);
      if (t.rdata[1] === 1'b1) begin
        if (t.t_done < earliest)
          fail($sformatf("DONE %s %0.0f cycles before the model's end", what,
                         (earliest - t.t_done) / core_period));
        break;
      end
      if (t.rdata[0] !== 1'b1)
        fail($sformatf("MBIST_STAT %s: 0x%08h, neither RUNNING nor DONE", what, t.rdata));
      if (t.t_addr > latest) begin
        fail($sformatf("no DONE %s %0.0f cycles after the model's end", what,
                       (t.t_addr - earliest) / core_period));
        break;
      end
      wait_ns(8.0 * core_period);
    end
    test_running = 1'b0;
  endtask

  // the core's refusals come after at least one wait state
  task automatic core_refuses(bit [11:0] addr, bit [31:0] value, string what);
    ahb_transfer t;
    access(1'b1, addr, value, t, EXPECT_ERROR);
    if (!t.cut && t.error && t.wait_states == 0)
      fail($sformatf("write of 0x%08h to 0x%03h %s: ERROR with no wait state", value, addr, what));
  endtask

  task automatic run_test(bit [BANKS-1:0] banks, bit check, string what);
    start_test(banks, check);
    wait_test(what);
    check_test_registers(what);
  endtask

  // ---------------------------------------------------------------------------
  // Run: the memory test and the requests that meet it
  // ---------------------------------------------------------------------------
  task automatic run_bist();
    ahb_transfer t;
    epoch_info   e;
    model_config c = base_config(65536, 2, 2, 4'h7);
    c.m2     = {12'd200, 12'd300, 12'd400};
    c.floor  = {16'h0080, 16'h0060, 16'h0040};
    c.thresh = {32'd23040, 32'd17280, 32'd8640};
    watchdog_ns = 3.0e6;
    power_up();

    // reset values, and writes that the slave refuses at once
    check_test_registers("at reset");
    prompt_error(1'b1, A_MBIST_STAT, 32'h0000_0002);
    prompt_error(1'b1, A_MBIST_FAILS, 32'h0000_03FF);
    prompt_error(1'b1, A_MBIST_BITS0, 32'hFFFF_FFFF);
    prompt_error(1'b1, A_MBIST_BITS1, 32'hFFFF_FFFF);
    prompt_error(1'b1, A_MBIST_CYC, 32'h0001_0000);
    prompt_error(1'b1, A_MBIST_CTRL, 32'h03FF_0001, 3'd1);
    prompt_error(1'b0, A_MBIST_CHECK, '0, 3'd0);
    check_test_registers("after refused writes");

    // check test of the last word of the last bank
    reg_write(A_MBIST_CHECK, test_check_word(9, 511, 1, 0) | 32'hFF00_FE00, EXPECT_OKAY);
    start_test(10'h200, 1'b1);
    if (!test_result.failed || test_result.bank != 9 || test_result.address != 511 ||
        test_result.element != 1 || test_result.background != 0 || test_result.bits != '1)
      fail($sformatf("model: the check of sky2_1 word 511 gives %s", test_result.describe()));
    reg_check(A_MBIST_CTRL, test_ctrl_word(10'h200, 1'b1, 1'b0), 32'hFFFF_FFFF, "MBIST_CTRL running");

    // refused while the test runs, accepted as usual
    core_refuses(A_MBIST_CTRL, test_ctrl_word(10'h3FF, 1'b0, 1'b1), "in the test");
    core_refuses(A_MBIST_CTRL, test_ctrl_word(10'h001, 1'b0, 1'b0), "in the test");
    core_refuses(A_MBIST_CHECK, test_check_word(0, 5, 2, 1), "in the test");
    core_refuses(A_CTRL, 32'h1, "in the test");
    core_refuses(A_CTRL, 32'h3, "in the test");
    check_test_running("after refused writes");
    access(1'b1, A_CTRL, 32'h2, t, EXPECT_OKAY);
    reg_check(A_CTRL, 32'h2, 32'hFFFF_FFFF, "CTRL armed in the test");
    access(1'b1, A_CTRL, 32'h0, t, EXPECT_OKAY);
    access(1'b1, A_THRESH_1, 32'h0000_4321, t, EXPECT_OKAY);
    access(1'b1, A_WINDOW, 32'd65535, t, EXPECT_ERROR);
    access(1'b1, A_MASK, $urandom, t, EXPECT_OKAY);
    reg_check(A_MASKPTR, mask_ptr, 32'hFFFF_FFFF, "MASKPTR in the test");
    reg_check(A_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS in the test");
    reg_check(A_THRESH_1, 32'h0000_4321, 32'hFFFF_FFFF, "THRESH_1 written in the test");
    reg_check(A_MBIST_CHECK, test_check_word(9, 511, 1, 0), 32'hFFFF_FFFF, "MBIST_CHECK running");
    check_test_running("after accepted writes");
    wait_test("of the check");
    check_test_registers("after the check");
    reg_check(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after the check");

    // a core reset clears the result of a test that has ended
    apply_resets(1'b1, 1'b0, 1'b0);
    wait_ns(300.0);
    test_result = null;
    check_test_registers("after a core reset");

    // a start with no bank, then new banks without a start
    run_test(10'h000, 1'b0, "of no bank");
    reg_write(A_MBIST_CTRL, test_ctrl_word(10'h3FF, 1'b0, 1'b0), EXPECT_OKAY);
    check_test_registers("after BANKS alone");

    // every bank, with a fabric reset and a read it cuts in the middle
    start_test(10'h3FF);
    wait_ns(20000.0 * core_period);
    check_test_running("in bank 1");
    inject_resets(1'b0, 1'b0, 1'b1, 3.0 * ahb_period, 1'b1);
    access(1'b0, A_MBIST_STAT, '0, t, EXPECT_EITHER);
    wait_injected();
    wait_ns(50000.0 * core_period);
    check_test_running("after a fabric reset");
    wait_test("of every bank");
    if (test_result.failed || test_result.cycles != 102404)
      fail($sformatf("model: every good bank gives %s", test_result.describe()));
    check_test_registers("after every bank");

    // the workload after the test, whose enable clears the test data
    load_config(c);
    plan_exports('{0});
    planned_closes = 1;
    harmless_band = 3;
    dropped_share = 15;
    band_weight = '{3, 3, 2, 1};
    random_sources(3);
    source_share = 180;
    traffic_rate = 1000;
    enable_block();
    e = current_epoch();
    core_refuses(A_MBIST_CTRL, test_ctrl | 32'h1, "in the clear sweeps");
    check_sweep_status();
    wait_in_window(0, 0.01);
    traffic_on = 1'b1;
    wait_in_window(0, 0.4);
    core_refuses(A_MBIST_CTRL, test_ctrl | 32'h1, "while enabled");
    reg_write(A_MBIST_CTRL, test_ctrl_word(10'h021, 1'b1, 1'b0), EXPECT_OKAY);
    reg_write(A_MBIST_CHECK, test_check_word(0, 17, 1, 0), EXPECT_OKAY);
    check_test_registers("while enabled");
    reg_write(A_MBIST_CTRL, test_ctrl_word(10'h3FF, 1'b0, 1'b0), EXPECT_OKAY);
    check_running(0);

    // stopped in pass 9 of frame 0, so busy holds for the rest of the frame
    wait_until(close_hi_of(e, 0) + (PASS_START_DELAY + 9 * PASS_CYCLES + 300) * core_period);
    traffic_on = 1'b0;
    disable_block();
    core_refuses(A_MBIST_CTRL, test_ctrl | 32'h1, "while busy after a stop");
    wait_frame(0);
    wait_idle();
    check_frames_complete();
    check_idle();
    check_test_registers("after the enable");

    // a core reset in mid-test, with a failure already recorded
    start_test(10'h021, 1'b1);
    wait_ns(3000.0 * core_period);
    check_test_running("before a core reset");
    apply_resets(1'b1, 1'b0, 1'b0, $urandom_range(40));
    wait_ns(300.0);
    test_result = null;
    check_test_registers("after a core reset in the test");
    reg_check(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a core reset in the test");
    reg_check(A_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a core reset in the test");

    // a test at once after the reset, whose check names element 6 and so
    // no read
    reg_write(A_MBIST_CHECK, test_check_word(7, 5, 6, 0), EXPECT_OKAY);
    run_test(10'h088, 1'b1, "after a core reset");
    if (test_result.failed)
      fail($sformatf("model: a check of element 6 gives %s", test_result.describe()));

    // a start cut by a fabric reset, and a second start that tells whether
    // the first one runs
    reg_write(A_MBIST_CHECK, test_check_word(6, 300, 4, 1), EXPECT_OKAY);
    cut_start(10'h044, 1'b1);
    wait_test("of a start cut by a fabric reset");
    check_test_registers("after a start cut by a fabric reset");
  endtask

  // ERROR to the second start means that the cut one took effect before the
  // reset, so that test runs from within the cut write.
  task automatic cut_start(bit [BANKS-1:0] banks, bit check);
    ahb_transfer first;
    ahb_transfer second;
    bit [31:0]   word = test_ctrl_word(banks, check, 1'b1);
    inject_resets(1'b0, 1'b0, 1'b1, real'($urandom_range(2, 12)) * ahb_period / 2.0 + 0.3, 1'b1);
    access(1'b1, A_MBIST_CTRL, word, first, EXPECT_EITHER);
    wait_injected();
    access(1'b1, A_MBIST_CTRL, word, second, (first.cut || first.error) ? EXPECT_EITHER : EXPECT_ERROR);
    if (second.error) begin
      if (first.error && !first.cut)
        fail("a refused start and a refused second start");
      test_start = first;
      if (first.cut)
        test_start.t_done = second.t_done;
      test_ctrl = word & 32'h03FF_0002;
      test_running = 1'b1;
    end else
      test_start = second;
    test_result = memory_model.run(banks, check, test_check);
    if (second.error)
      note($sformatf("the start cut by a fabric reset runs: the model gives %s", test_result.describe()));
    else
      note($sformatf("a second start after a fabric reset: the model gives %s", test_result.describe()));
  endtask

  // ---------------------------------------------------------------------------
  // Run outside the regression: faults planted in the macro model
  // ---------------------------------------------------------------------------
  // A copy of the kit's model with tb/bist_fault_hook.svh reads the same
  // plusargs: +bist_stuck=BANK,WORD,BIT,VALUE, +bist_transition=BANK,WORD,BIT,
  // RISE, +bist_decoder=BANK,ADDRESS,WORD and +bist_coupling=BANK,WORD,BIT,
  // VICTIM WORD,VICTIM BIT,VALUE. +bist_capture=BANK,BIT,VALUE names the
  // capture flop that make bist-faults forces.
  function automatic void split_fields(string text, ref string fields [$]);
    string field = "";
    fields.delete();
    for (int i = 0; i < text.len(); i++)
      if (text.getc(i) == ",") begin
        fields.push_back(field);
        field = "";
      end else
        field = {field, text.substr(i, i)};
    fields.push_back(field);
  endfunction

  function automatic memory_fault parse_fault(string name, string text, fault_kind_e kind);
    memory_fault f = new();
    string fields [$];
    int count;
    case (kind)
      FAULT_STUCK, FAULT_TRANSITION: count = 4;
      FAULT_COUPLING:                count = 6;
      default:                       count = 3;
    endcase
    split_fields(text, fields);
    if (fields.size() != count) begin
      fail($sformatf("+%s=%s: %0d fields, expected %0d", name, text, fields.size(), count));
      return null;
    end
    f.kind = kind;
    f.bank = bank_index(fields[0]);
    if (f.bank < 0) begin
      fail($sformatf("+%s=%s names no bank", name, text));
      return null;
    end
    case (kind)
      FAULT_DECODER: begin
        f.word       = fields[1].atoi();
        f.other_word = fields[2].atoi();
      end
      FAULT_CAPTURE: begin
        f.bit_index = fields[1].atoi();
        f.value     = fields[2].atoi() != 0;
      end
      default: begin
        f.word      = fields[1].atoi();
        f.bit_index = fields[2].atoi();
        f.value     = fields[count - 1].atoi() != 0;
        if (kind == FAULT_COUPLING) begin
          f.other_word = fields[3].atoi();
          f.other_bit  = fields[4].atoi();
        end
      end
    endcase
    return f;
  endfunction

  task automatic run_bist_fault();
    memory_fault    faults [$];
    memory_fault    f;
    bit [BANKS-1:0] faulty = '0;
    string          text;
    watchdog_ns = 2.0e6;
    if ($value$plusargs("bist_stuck=%s", text))
      faults.push_back(parse_fault("bist_stuck", text, FAULT_STUCK));
    if ($value$plusargs("bist_transition=%s", text))
      faults.push_back(parse_fault("bist_transition", text, FAULT_TRANSITION));
    if ($value$plusargs("bist_decoder=%s", text))
      faults.push_back(parse_fault("bist_decoder", text, FAULT_DECODER));
    if ($value$plusargs("bist_coupling=%s", text))
      faults.push_back(parse_fault("bist_coupling", text, FAULT_COUPLING));
    if ($value$plusargs("bist_capture=%s", text))
      faults.push_back(parse_fault("bist_capture", text, FAULT_CAPTURE));
    if (faults.size() == 0)
      fail("no fault plusarg given");
    foreach (faults[i]) begin
      if (faults[i] == null)
        return;
      if (faulty[faults[i].bank])
        fail($sformatf("a second fault in bank %s", bank_name(faults[i].bank)));
      faulty[faults[i].bank] = 1'b1;
      memory_model.add_fault(faults[i]);
    end
    power_up();

    // each faulty bank alone, then every bank, where the earliest failure
    // gives the record
    foreach (faults[i]) begin
      f = faults[i];
      note($sformatf("fault: %s", f.describe()));
      run_test(BANKS'(1) << f.bank, 1'b0, $sformatf("of %s", bank_name(f.bank)));
      if (!test_result.failed)
        fail($sformatf("model: no failure for %s", f.describe()));
    end
    run_test(10'h3FF, 1'b0, "of every bank");
  endtask
