// -----------------------------------------------------------------------------
// cachalote_model_check.sv  hand-computed cases for the reference model
// -----------------------------------------------------------------------------
module cachalote_model_check;
  import cachalote_model::*;

  int failures = 0;

  task automatic expect_equal(string what, longint seen, longint expected);
    if (seen !== expected) begin
      $display("MODEL FAIL %s: expected 0x%0h (%0d), seen 0x%0h (%0d)", what, expected, expected,
               seen, seen);
      failures++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Float codes
  // ---------------------------------------------------------------------------
  task automatic check_codes();
    bit sat;

    sat = 0;
    expect_equal("mean 0", mean_encode(0, sat), 20'h00000);
    expect_equal("mean 5", mean_encode(5, sat), 20'h00005);
    expect_equal("mean -5", mean_encode(-5, sat), 20'h80005);
    expect_equal("mean 32767", mean_encode(32767, sat), 20'h07FFF);
    expect_equal("mean 32768", mean_encode(32768, sat), 20'h0C000);
    expect_equal("mean 65537", mean_encode(65537, sat), 20'h14000);
    expect_equal("mean -100000", mean_encode(-100000, sat), 20'h961A8);
    expect_equal("mean 2^30-1", mean_encode((64'sd1 <<< 30) - 1, sat), 20'h7FFFF);
    expect_equal("mean no saturation", sat, 0);
    expect_equal("mean 2^30", mean_encode(64'sd1 <<< 30, sat), 20'h7FFFF);
    expect_equal("mean saturation", sat, 1);
    sat = 0;
    expect_equal("mean -2^31", mean_encode(-(64'sd1 <<< 31), sat), 20'hFFFFF);
    expect_equal("mean negative saturation", sat, 1);

    expect_equal("decode 0x0C000", mean_decode(20'h0C000), 32768);
    expect_equal("decode 0x14000", mean_decode(20'h14000), 65536);
    expect_equal("decode 0x961A8", mean_decode(20'h961A8), -100000);
    expect_equal("decode 0x7FFFF", mean_decode(20'h7FFFF), 64'd1073709056);
    expect_equal("decode 0x80000", mean_decode(20'h80000), 0);

    sat = 0;
    expect_equal("variance 2047", variance_encode(2047, sat), 16'h07FF);
    expect_equal("variance 2048", variance_encode(2048, sat), 16'h0C00);
    expect_equal("variance 3000", variance_encode(3000, sat), 16'h0DDC);
    expect_equal("variance 3001", variance_encode(3001, sat), 16'h0DDC);
    expect_equal("variance 2^42-1", variance_encode((64'd1 << 42) - 1, sat), 16'hFFFF);
    expect_equal("variance no saturation", sat, 0);
    expect_equal("variance 2^42", variance_encode(64'd1 << 42, sat), 16'hFFFF);
    expect_equal("variance saturation", sat, 1);
    expect_equal("decode 0x0DDC", variance_decode(16'h0DDC), 3000);
    expect_equal("decode 0x0040", variance_decode(16'h0040), 64);
    expect_equal("decode 0xFFFF", variance_decode(16'hFFFF), 64'd2047 << 31);
  endtask

  // ---------------------------------------------------------------------------
  // Test pipe steps
  // ---------------------------------------------------------------------------
  task automatic check_test_pipe();
    word_t word;
    bit sat = 0;

    // first frame from a cleared word, flagged against the floor
    word = test_step('0, 100, 1, 1, 12'd400, 16'h0040, sat);
    expect_equal("step from clear", word, 64'h8000_0000_0000_0064);

    // second frame: mean 100/16, variance 625, no flag
    word = test_step(word, 50, 1, 1, 12'd400, 16'h0040, sat);
    expect_equal("step two", word, 64'h0138_8003_2000_0032);
    expect_equal("step two mean", mean_decode(word[46:27]), 100);
    expect_equal("step two variance", variance_decode(word[62:47]), 625);

    // floor shifts on negative differences: B16 = 5, stack -7
    word = word_pack(0, 16'd0, 20'd5, -7);
    word = test_step(word, 3, 1, 0, 12'd400, 16'h0040, sat);
    expect_equal("floor mean", mean_decode(word[46:27]), -3);
    expect_equal("floor variance", variance_decode(word[62:47]), 4);
    expect_equal("floor stack", word_stack(word), 3);
    expect_equal("floor flag", word[63], 0);

    // variance decay below: V 1000, sq 64
    word = word_pack(0, 16'd1000, 20'd0, 8);
    word = test_step(word, 0, 1, 0, 12'd400, 16'h0040, sat);
    expect_equal("variance decay", variance_decode(word[62:47]), 941);
    expect_equal("decay mean", mean_decode(word[46:27]), 8);

    // stacking keeps the codes
    word = word_pack(0, 16'h0DDC, 20'h961A8, -20);
    word = test_step(word, 5, 0, 0, 12'd400, 16'h0040, sat);
    expect_equal("stack add", word, word_pack(0, 16'h0DDC, 20'h961A8, -15));
    expect_equal("no saturation yet", sat, 0);
    word = word_pack(0, 16'h0, 20'h0, (64'sd1 <<< 26) - 10);
    word = test_step(word, 20, 0, 1, 12'd400, 16'h0040, sat);
    expect_equal("stack saturation", word_stack(word), (64'sd1 <<< 26) - 1);
    expect_equal("stack saturation flag", sat, 1);

    // e16 in 1..15 has ec = 0, so m2 = 0 still leaves the flag clear
    sat = 0;
    word = word_pack(0, 16'h0, 20'd20, 0);
    word = test_step(word, 2, 0, 1, 12'd0, 16'h0, sat);
    expect_equal("small excess", word[63], 0);
    word = word_pack(0, 16'h0, 20'd8, 0);
    word = test_step(word, 2, 0, 1, 12'd0, 16'h0, sat);
    expect_equal("unit excess", word[63], 1);
  endtask

  // ---------------------------------------------------------------------------
  // Peaks
  // ---------------------------------------------------------------------------
  function automatic cachalote_reference blank();
    cachalote_reference reference = new();
    return reference;
  endfunction

  task automatic check_peaks();
    cachalote_reference reference;
    bit [31:0] words [$];
    int found;

    // bright (5,5) on a flat sky: its 3x3 sums form a plateau with no strict maximum
    reference = blank();
    reference.sky[0][5 * 32 + 5] = word_pack(1, 0, 0, 100);
    reference.sky[0][4 * 32 + 4] = word_pack(1, 0, 0, 0);
    found = reference.find_peaks(0, words, 7);
    expect_equal("plateau count", found, 0);

    // a background of one count around (5,5) leaves it the strict maximum
    for (int dr = -1; dr <= 1; dr++)
      for (int dc = -1; dc <= 1; dc++)
        if (dr != 0 || dc != 0)
          reference.sky[0][(5 + dr) * 32 + 5 + dc][46:27] = 20'd16;
    found = reference.find_peaks(0, words, 7);
    expect_equal("maximum count", found, 1);
    expect_equal("maximum header", words[0], 32'h1000_0007);
    expect_equal("maximum pixel", words[1], 165);
    expect_equal("maximum energy", words[2], 1600);
    expect_equal("maximum stack", words[3], 100);

    // strict threshold
    words.delete();
    reference.cfg.thresh[0] = 1600;
    found = reference.find_peaks(0, words, 7);
    expect_equal("threshold equal", found, 0);

    // more background on (5,5) moves the peak to its flagged neighbour
    words.delete();
    reference.cfg.thresh[0] = 0;
    reference.sky[0][5 * 32 + 5][46:27] = 20'd32;
    reference.sky[0][5 * 32 + 6] = word_pack(1, 0, 0, 0);
    found = reference.find_peaks(0, words, 7);
    expect_equal("moved count", found, 1);
    expect_equal("moved pixel", words[1], 166);

    // interior corner next to a bright border pixel, timescale 2, its
    // interior neighbours on a background of one count
    reference = blank();
    reference.sky[2][0] = word_pack(0, 0, 0, -1000);
    reference.sky[2][33] = word_pack(1, 0, 0, 0);
    reference.sky[2][34] = word_pack(0, 0, 20'd16, 0);
    reference.sky[2][65] = word_pack(0, 0, 20'd16, 0);
    reference.sky[2][66] = word_pack(0, 0, 20'd16, 0);
    reference.cfg.thresh[2] = 32'hFFFF_FFFF;
    found = reference.find_peaks(2, words, 24'hABCDEF);
    expect_equal("corner below threshold", found, 0);
    words.delete();
    reference.sky[2][0] = word_pack(0, 0, 0, 0);
    found = reference.find_peaks(2, words, 24'hABCDEF);
    expect_equal("corner count", found, 1);
    expect_equal("corner header", words[0], 32'h18AB_CDEF);
    expect_equal("corner pixel", words[1], 33);
    expect_equal("corner energy", words[2], 0);

    // negative energy saturates to 32 bits in the record
    words.delete();
    reference = blank();
    reference.sky[1][2 * 32 + 2] = word_pack(1, 0, 20'h7FFFF, 5);
    reference.cfg.thresh[1] = 32'h8000_0000;
    for (int s = 0; s < 1024; s++)
      reference.sky[1][s][46:27] = 20'h7FFFF;
    found = reference.find_peaks(1, words, 1);
    expect_equal("saturated count", found, 0);

    // checkerboard of 225 strict maxima: 160 reported
    words.delete();
    reference = blank();
    for (int r = 0; r < 32; r++)
      for (int c = 0; c < 32; c++) begin
        int level = ((r % 2) ? 2 : 1) * ((c % 2) ? 2 : 1);
        reference.sky[0][r * 32 + c] = word_pack(1, 0, 0, 10 * level);
      end
    found = reference.find_peaks(0, words, 3);
    expect_equal("cap found", found, 225);
    expect_equal("cap words", words.size(), 160 * 4);
    expect_equal("cap first pixel", words[1], 66);
    expect_equal("cap first energy", words[2], 16 * 10 * 25);

    // energy beyond 32 bits saturates in the record
    words.delete();
    reference = blank();
    for (int dr = -1; dr <= 1; dr++)
      for (int dc = -1; dc <= 1; dc++)
        reference.sky[0][(10 + dr) * 32 + 10 + dc] = word_pack(dr == 0 && dc == 0, 0, 0, STACK_MAX);
    found = reference.find_peaks(0, words, 3);
    expect_equal("large count", found, 1);
    expect_equal("large pixel", words[1], 330);
    expect_equal("large energy", words[2], 32'h7FFF_FFFF);
    expect_equal("large stack", words[3], 32'h03FF_FFFF);
  endtask

  // ---------------------------------------------------------------------------
  // Whole frames
  // ---------------------------------------------------------------------------
  task automatic check_frames();
    cachalote_reference reference = new();
    frame_result result;
    bit overflow = 0;

    // mask all ones but bit 0, so sky(s) = N - 2 D(-s mod 1024)
    for (int i = 0; i < 32; i++)
      reference.cfg.mask_word[i] = 32'hFFFF_FFFF;
    reference.cfg.mask_word[0][0] = 1'b0;
    reference.cfg.f1 = 2;
    reference.cfg.f2 = 2;
    for (int j = 0; j < 1024; j++)
      reference.shadow[j] = '0;
    for (int k = 0; k < 100; k++)
      reference.shadow[0] = shadow_add(reference.shadow[0], 0, overflow);
    for (int k = 0; k < 30; k++)
      reference.shadow[1] = shadow_add(reference.shadow[1], 2, overflow);
    expect_equal("shadow word", reference.shadow[1], 64'h0000_001E_0000_0000);
    // dips at (0,4) and (3,2) leave (1,2) above its later neighbours
    for (int k = 0; k < 10; k++) begin
      reference.shadow[1020] = shadow_add(reference.shadow[1020], 0, overflow);
      reference.shadow[926]  = shadow_add(reference.shadow[926], 0, overflow);
    end

    result = reference.run_frame(1, 0, 1, 17, 0, 0);
    expect_equal("sky 0", reference.sky_value[0], -50);
    expect_equal("sky 1023", reference.sky_value[1023], 90);
    expect_equal("sky 4", reference.sky_value[4], 130);
    expect_equal("sky 5", reference.sky_value[5], 150);
    expect_equal("export size", result.export_words.size(), 2050);
    expect_equal("export pixel 1 high", result.export_words[4], 30);
    expect_equal("export end", result.export_words[2049], 32'h4000_0000);
    expect_equal("frame header", result.frame_words[0], 32'h2000_0000);
    expect_equal("frame status", result.frame_words[2], 32'h0000_0062);
    expect_equal("frame dropped", result.frame_words[3], 17);
    // flat sky of 150 with dips at (0,0), (0,4) and (3,2): (1,2) is the only strict maximum
    expect_equal("frame triggers", result.found[0], 1);
    expect_equal("frame counts", result.frame_words[1], 1);
    expect_equal("frame trigger pixel", result.trigger_words[1], 34);
    expect_equal("frame trigger energy", result.trigger_words[2], 16 * 9 * 150);
    expect_equal("frame trigger stack", result.trigger_words[3], 150);

    // second frame closes timescale 1
    result = reference.run_frame(0, 0, 0, 0, 0, 0);
    expect_equal("second status", result.frame_words[2] & 32'h1C0, 32'h0C0);
    expect_equal("second header", result.frame_words[0], 32'h2000_0001);
  endtask


  // ---------------------------------------------------------------------------
  // Memory test
  // ---------------------------------------------------------------------------
  function automatic memory_fault fault(fault_kind_e kind, int bank, int word, int bit_index, bit value,
                                        int other_word = 0, int other_bit = 0);
    memory_fault f = new();
    f.kind       = kind;
    f.bank       = bank;
    f.word       = word;
    f.bit_index  = bit_index;
    f.value      = value;
    f.other_word = other_word;
    f.other_bit  = other_bit;
    return f;
  endfunction

  task automatic expect_failure(string what, memory_test_result result, int bank, int address,
                                int element, bit background, word_t bits);
    expect_equal({what, " failed"}, result.failed, 1);
    expect_equal({what, " bank"}, result.bank, bank);
    expect_equal({what, " address"}, result.address, address);
    expect_equal({what, " element"}, result.element, element);
    expect_equal({what, " background"}, result.background, background);
    expect_equal({what, " bits"}, result.bits, bits);
    expect_equal({what, " fails"}, result.fails, 1 << bank);
  endtask

  task automatic check_memory_test();
    memory_test_reference reference = new();
    memory_test_result result;

    expect_equal("cycles of ten banks", memory_test_cycles(10'h3FF), 102404);
    expect_equal("cycles of one bank", memory_test_cycles(10'h200), 10244);
    expect_equal("cycles of none", memory_test_cycles(10'h000), 4);
    expect_equal("solid one", march_word(1, 0), 64'hFFFF_FFFF_FFFF_FFFF);
    expect_equal("alternating zero", march_word(0, 1), 64'hAAAA_AAAA_AAAA_AAAA);
    expect_equal("alternating one", march_word(1, 1), 64'h5555_5555_5555_5555);

    // good banks, then checks: the read of element 1 at address 511 comes
    // after 512 writes and 511 read-write pairs, and that of element 4 in
    // the alternating background at address 3 after 5,120 + 3,584 cycles
    // and 508 pairs
    result = reference.run(10'h3FF);
    expect_equal("good banks", result.failed, 0);
    expect_equal("good status", result.status(), 32'h0000_0002);
    result = reference.run(10'h200, 1, 32'h0019_01FF);
    expect_failure("check", result, 9, 511, 1, 0, '1);
    expect_equal("check cycle", result.cycle, 512 + 2 * 511);
    expect_equal("check status", result.status(), 32'h01FF_0916);
    result = reference.run(10'h200, 1, 32'h00C9_0003);
    expect_failure("late check", result, 9, 3, 4, 1, '1);
    expect_equal("late check cycle", result.cycle, 5120 + 3584 + 2 * 508);
    expect_equal("late check status", result.status(), 32'h0003_09C6);
    result = reference.run(10'h201, 1, 32'h001A_01FF);
    expect_equal("check of no bank", result.failed, 0);
    result = reference.run(10'h200, 1, 32'h0009_01FF);
    expect_equal("check of element 0", result.failed, 0);
    result = reference.run(10'h200, 1, 32'h0069_01FF);
    expect_equal("check of element 6", result.failed, 0);

    // the first failing bank in bit order holds the record
    result = reference.run(10'h003, 1, 32'h0011_0007);
    expect_equal("second bank cycle", result.cycle, 10240 + 512 + 14);
    expect_equal("second bank status", result.status(), 32'h0007_0116);

    // stuck-at 0 shows at the first read of a 1, in element 2
    reference = new();
    reference.add_fault(fault(FAULT_STUCK, 9, 511, 45, 0));
    expect_failure("stuck-at 0", reference.run(10'h200), 9, 511, 2, 0, 64'h1 << 45);
    reference = new();
    reference.add_fault(fault(FAULT_STUCK, 9, 511, 45, 1));
    expect_failure("stuck-at 1", reference.run(10'h200), 9, 511, 1, 0, 64'h1 << 45);

    // a cell that fails to rise keeps the 0 of element 0
    reference = new();
    reference.add_fault(fault(FAULT_TRANSITION, 4, 200, 3, 1));
    expect_failure("no rise", reference.run(10'h010), 4, 200, 2, 0, 64'h8);

    // address 300 writes and reads word 44, whose 1 of element 1 it reads;
    // the other way round word 300 is read at its own address
    reference = new();
    reference.add_fault(fault(FAULT_DECODER, 1, 300, 0, 0, 44));
    expect_failure("decoder down", reference.run(10'h002), 1, 300, 1, 0, '1);
    reference = new();
    reference.add_fault(fault(FAULT_DECODER, 1, 44, 0, 0, 300));
    expect_failure("decoder up", reference.run(10'h002), 1, 300, 1, 0, '1);

    // An aggressor above its victim sets it after the victim's write in the
    // up elements, so only element 3, running down, sees it; an aggressor
    // below is seen in element 1.
    reference = new();
    reference.add_fault(fault(FAULT_COUPLING, 6, 400, 7, 1, 100, 7));
    expect_failure("coupling from above", reference.run(10'h040), 6, 100, 3, 0, 64'h80);
    reference = new();
    reference.add_fault(fault(FAULT_COUPLING, 6, 100, 7, 1, 400, 7));
    expect_failure("coupling from below", reference.run(10'h040), 6, 400, 1, 0, 64'h80);

    // a rise that clears a victim below it is seen by the next read of a 1
    reference = new();
    reference.add_fault(fault(FAULT_COUPLING, 6, 400, 7, 0, 100, 7));
    expect_failure("clearing coupling", reference.run(10'h040), 6, 100, 2, 0, 64'h80);

    // a capture bit stuck at 0 fails the first read of a 1, at address 0
    reference = new();
    reference.add_fault(fault(FAULT_CAPTURE, 3, 0, 12, 0));
    expect_failure("capture", reference.run(10'h008), 3, 0, 2, 0, 64'h1000);

    // the cells keep their content into the next test
    reference = new();
    reference.add_fault(fault(FAULT_TRANSITION, 4, 200, 3, 0));
    expect_failure("no fall", reference.run(10'h010), 4, 200, 3, 0, 64'h8);
    expect_failure("no fall again", reference.run(10'h010), 4, 200, 1, 0, 64'h8);
  endtask

  initial begin
    check_codes();
    check_test_pipe();
    check_peaks();
    check_frames();
    check_memory_test();
    if (failures == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL (%0d)", failures);
    $finish;
  end

endmodule
