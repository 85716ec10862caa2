// -----------------------------------------------------------------------------
// cachalote_model.sv        bit-exact reference model of the datapath
// -----------------------------------------------------------------------------
package cachalote_model;

  // ---------------------------------------------------------------------------
  // Sizes and codes
  // ---------------------------------------------------------------------------
  localparam int PIXELS      = 1024;
  localparam int SIDE        = 32;
  localparam int TIMESCALES  = 3;
  localparam int TRIGGER_CAP = 160;
  localparam int COUNT_MAX   = 1023;

  localparam bit [3:0] REC_TRIGGER    = 4'd1;
  localparam bit [3:0] REC_FRAME      = 4'd2;
  localparam bit [3:0] REC_EXPORT     = 4'd3;
  localparam bit [3:0] REC_EXPORT_END = 4'd4;
  localparam bit [3:0] REC_ABORT      = 4'd15;

  localparam int TRIGGER_WORDS = 4;
  localparam int FRAME_WORDS   = 4;
  localparam int EXPORT_WORDS  = 2 * PIXELS + 2;

  // ---------------------------------------------------------------------------
  // Schedule in core cycles
  // ---------------------------------------------------------------------------
  // An event leaves the FIFO in cycle 0. The shadow bank read is presented in
  // cycle 1, the macro output is captured in cycle 2, the increment with its
  // bypass runs in cycle 3 and the write is presented to the bank by cycle 5.
  // Pass 0 starts 6 cycles after a close, after the last such write.
  localparam int SHADOW_READ_CYCLE      = 1;
  localparam int SHADOW_CAPTURE_CYCLE   = 2;
  localparam int SHADOW_INCREMENT_CYCLE = 3;
  localparam int SHADOW_WRITE_CYCLE     = 5;
  localparam int PASS_START_DELAY       = 6;
  localparam int PASS_CYCLES            = 1024;
  localparam int CLEAR_CYCLES           = 512;
  localparam int REPORT_LATENCY_MAX     = 48000;

  localparam longint STACK_MAX = (64'sd1 <<< 26) - 1;
  localparam longint STACK_MIN = -(64'sd1 <<< 26);

  typedef bit [63:0] word_t;

  // ---------------------------------------------------------------------------
  // Store ports, in core cycles at the bank pins
  // ---------------------------------------------------------------------------
  // A read presented in cycle n is valid in the capture flop in n + 2.
  localparam int BANK_READ_DELAY = 2;

  // Both clear sweeps write address a in cycle e + 3 + a, where e is the
  // cycle in which the enable takes effect. The frozen pair is cleared from
  // the cycle after the last read of the last pass.
  localparam int CLEAR_START_DELAY  = 3;
  localparam int FROZEN_CLEAR_DELAY = 1;

  // The export reads pixel j at most 2 j + 1 cycles after the first read of
  // pass 0 while trg_ready stays high.
  localparam int EXPORT_PIXEL_CYCLES = 2;
  localparam int EXPORT_LAG_MAX      = 1;

  // A sky value out of the correlator in cycle v is read from the bank of
  // timescale t in v + 2 + t, and the new word is written 11 cycles after
  // its read. The peak finder reads a row at least one cycle after the test
  // pipe wrote the row's last word, and a marker clear writes its word
  // 3 cycles after reading it.
  localparam int SKY_READ_CYCLE     = 2;
  localparam int SKY_WRITE_DELAY    = 11;
  localparam int PEAK_READ_MIN      = 1;
  localparam int MARKER_WRITE_DELAY = 3;

  // cycle after the close in which pass p presents its read number k
  function automatic longint pass_read_cycle(int pass, int step);
    return longint'(PASS_START_DELAY) + longint'(PASS_CYCLES) * longint'(pass) + longint'(step);
  endfunction

  // ---------------------------------------------------------------------------
  // Scalar arithmetic
  // ---------------------------------------------------------------------------
  function automatic int bit_length(longint unsigned value);
    int length = 0;
    while (value != 0) begin
      value = value >> 1;
      length++;
    end
    return length;
  endfunction

  // highest band whose edge the channel reaches, -1 when dropped
  function automatic int band_of(bit [11:0] channel, bit [3:0][11:0] edges);
    int band = -1;
    for (int b = 0; b < 4; b++)
      if (channel >= edges[b])
        band = b;
    return band;
  endfunction

  // one event into a shadowgram word; overflow marks a count already at 65535
  function automatic word_t shadow_add(word_t word, int band, ref bit overflow);
    bit [15:0] count = word[16*band +: 16];
    if (count == 16'hFFFF)
      overflow = 1'b1;
    else
      count = count + 16'd1;
    word[16*band +: 16] = count;
    return word;
  endfunction

  function automatic longint band_sum(word_t word, bit [3:0] band_sel);
    longint sum = 0;
    for (int b = 0; b < 4; b++)
      if (band_sel[b])
        sum += longint'(word[16*b +: 16]);
    return sum;
  endfunction

  function automatic longint saturate_stack(longint value, ref bit saturated);
    if (value > STACK_MAX) begin
      saturated = 1'b1;
      return STACK_MAX;
    end
    if (value < STACK_MIN) begin
      saturated = 1'b1;
      return STACK_MIN;
    end
    return value;
  endfunction

  function automatic bit [31:0] saturate_32(longint value);
    if (value > longint'(32'sh7FFF_FFFF))
      return 32'h7FFF_FFFF;
    if (value < -longint'(64'sh8000_0000))
      return 32'h8000_0000;
    return value[31:0];
  endfunction

  // mean code: sign, 4-bit exponent, 15-bit mantissa, value in 1/16 counts
  function automatic bit [19:0] mean_encode(longint value, ref bit saturated);
    longint unsigned magnitude = (value < 0) ? longint'(-value) : longint'(value);
    longint unsigned mantissa;
    int exponent;
    if (magnitude < (64'd1 << 15)) begin
      exponent = 0;
      mantissa = magnitude;
    end else begin
      exponent = bit_length(magnitude) - 15;
      mantissa = magnitude >> exponent;
    end
    if (exponent > 15) begin
      exponent  = 15;
      mantissa  = 64'h7FFF;
      saturated = 1'b1;
    end
    return {(value < 0), exponent[3:0], mantissa[14:0]};
  endfunction

  function automatic longint mean_decode(bit [19:0] code);
    longint magnitude = longint'(code[14:0]) <<< code[18:15];
    return code[19] ? -magnitude : magnitude;
  endfunction

  // variance code: 5-bit exponent, 11-bit mantissa, value in counts^2
  function automatic bit [15:0] variance_encode(longint unsigned value, ref bit saturated);
    longint unsigned mantissa;
    int exponent;
    if (value < (64'd1 << 11)) begin
      exponent = 0;
      mantissa = value;
    end else begin
      exponent = bit_length(value) - 11;
      mantissa = value >> exponent;
    end
    if (exponent > 31) begin
      exponent  = 31;
      mantissa  = 64'h7FF;
      saturated = 1'b1;
    end
    return {exponent[4:0], mantissa[10:0]};
  endfunction

  function automatic longint variance_decode(bit [15:0] code);
    return longint'(code[10:0]) <<< code[15:11];
  endfunction

  // sky word fields
  function automatic longint word_stack(word_t word);
    return longint'(signed'(word[26:0]));
  endfunction

  function automatic word_t word_pack(bit flag, bit [15:0] variance, bit [19:0] mean, longint stack);
    bit [26:0] stack_bits = stack[26:0];
    return {flag, variance, mean, stack_bits};
  endfunction

  // first and closing flags of frame index n since enable
  function automatic void stack_flags(longint n, int f1, int f2, output bit [2:0] first,
                                      output bit [2:0] closing);
    longint span = longint'(f1) * longint'(f2);
    first[0]   = 1'b1;
    closing[0] = 1'b1;
    first[1]   = (n % f1) == 0;
    closing[1] = (n % f1) == (f1 - 1);
    first[2]   = (n % span) == 0;
    closing[2] = (n % span) == (span - 1);
  endfunction

  // one test pipe step; returns the written word
  function automatic word_t test_step(word_t stored, longint x, bit first, bit closing,
                                      bit [11:0] m2, bit [15:0] floor_code,
                                      ref bit saturated);
    longint stack = word_stack(stored);
    bit [19:0] mean_code = stored[46:27];
    bit [15:0] variance_code = stored[62:47];
    longint new_stack;
    bit flag = 1'b0;

    // stack and background update
    if (first) begin
      longint b16 = mean_decode(mean_code);
      longint v = variance_decode(variance_code);
      longint x16 = stack <<< 4;
      longint d16 = x16 - b16;
      longint dc = d16 >>> 4;
      longint sq = dc * dc;
      longint b16_new = b16 + (d16 >>> 4);
      longint v_new = v + ((sq - v) >>> 4);
      mean_code = mean_encode(b16_new, saturated);
      variance_code = variance_encode(longint'(v_new), saturated);
      new_stack = x;
    end else begin
      new_stack = saturate_stack(stack + x, saturated);
    end

    // excess test
    if (closing) begin
      longint bt16 = mean_decode(mean_code);
      longint vt = variance_decode(variance_code);
      longint e16 = (new_stack <<< 4) - bt16;
      longint ec = e16 >>> 4;
      longint sq2 = ec * ec;
      longint floor_value = variance_decode(floor_code);
      longint vsel = (vt > floor_value) ? vt : floor_value;
      flag = (e16 > 0) && ((sq2 <<< 4) > longint'(m2) * vsel);
    end
    return word_pack(flag, variance_code, mean_code, new_stack);
  endfunction

  function automatic bit [31:0] header(bit [3:0] kind, int timescale, longint n);
    bit [1:0] t = timescale[1:0];
    bit [23:0] number = n[23:0];
    return {kind, t, 2'b00, number};
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration as the registers hold it
  // ---------------------------------------------------------------------------
  class model_config;
    int unsigned      window   = 460000;
    int               f1       = 16;
    int               f2       = 16;
    bit [3:0]         band_sel = 4'hF;
    bit [3:0][11:0]   edges    = {12'd3072, 12'd2048, 12'd1024, 12'd0};
    bit [2:0][11:0]   m2       = {12'd400, 12'd400, 12'd400};
    bit [2:0][15:0]   floor    = {16'h0040, 16'h0040, 16'h0040};
    bit [2:0][31:0]   thresh   = '0;
    bit [31:0]        mask_word [SIDE];

    function void copy_from(model_config other);
      window   = other.window;
      f1       = other.f1;
      f2       = other.f2;
      band_sel = other.band_sel;
      edges    = other.edges;
      m2       = other.m2;
      floor    = other.floor;
      thresh   = other.thresh;
      for (int i = 0; i < SIDE; i++)
        mask_word[i] = other.mask_word[i];
    endfunction

    function bit mask_bit(int i);
      return mask_word[i / 32][i % 32];
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // One frame's expected output
  // ---------------------------------------------------------------------------
  class frame_result;
    longint     number        = 0;
    bit [2:0]   first         = '0;
    bit [2:0]   closing       = '0;
    bit         has_export    = 1'b0;
    bit [31:0]  export_words [$];
    bit [31:0]  trigger_words [$];     // 4 words a record, in stream order
    bit [31:0]  frame_words [FRAME_WORDS];
    bit [31:0]  status_free   = '0;    // status bits the specification leaves open
    int         found [TIMESCALES];
    bit         sky_saturated = 1'b0;
    bit [PIXELS-1:0] flag_map [TIMESCALES];   // flag' of each pixel
    bit [PIXELS-1:0] peak_map [TIMESCALES];   // every trigger, over the cap too
  endclass

  // ---------------------------------------------------------------------------
  // Sky state and frame computation
  // ---------------------------------------------------------------------------
  class cachalote_reference;
    model_config cfg;
    word_t  shadow [PIXELS];
    word_t  sky [TIMESCALES][PIXELS];
    longint sky_value [PIXELS];
    longint energy [PIXELS];
    longint frame_index;
    bit     sky_sticky;

    function new();
      cfg = new();
      clear();
    endfunction

    // state at enable
    function void clear();
      for (int t = 0; t < TIMESCALES; t++)
        for (int s = 0; s < PIXELS; s++)
          sky[t][s] = '0;
      frame_index = 0;
      sky_sticky  = 1'b0;
    endfunction

    // correlation of the current shadowgram with the mask
    function void correlate();
      longint d [PIXELS];
      int     sign [2 * PIXELS];
      for (int j = 0; j < PIXELS; j++)
        d[j] = band_sum(shadow[j], cfg.band_sel);
      for (int i = 0; i < 2 * PIXELS; i++)
        sign[i] = cfg.mask_bit(i % PIXELS) ? 1 : -1;
      for (int s = 0; s < PIXELS; s++) begin
        longint sum = 0;
        for (int j = 0; j < PIXELS; j++)
          sum += (sign[j + s] > 0) ? d[j] : -d[j];
        sky_value[s] = sum;
      end
    endfunction

    // Kept in a variable so that simulators do not unroll the raster loops.
    int     last_row = SIDE - 2;

    bit [PIXELS-1:0] peak_bits;

    // triggers of one closing timescale, in raster order
    function int find_peaks(int t, ref bit [31:0] words [$], input longint n);
      int found = 0;
      peak_bits = '0;
      for (int r = 1; r <= last_row; r++)
        for (int c = 1; c <= last_row; c++) begin
          longint s9 = 0;
          for (int dr = -1; dr <= 1; dr++)
            for (int dc = -1; dc <= 1; dc++)
              s9 += word_stack(sky[t][(r + dr) * SIDE + c + dc]);
          energy[r * SIDE + c] = (s9 <<< 4) - 9 * mean_decode(sky[t][r * SIDE + c][46:27]);
        end
      for (int r = 1; r <= last_row; r++)
        for (int c = 1; c <= last_row; c++) begin
          int s = r * SIDE + c;
          bit peak = sky[t][s][63] && (energy[s] > longint'(signed'(cfg.thresh[t])));
          for (int dr = -1; dr <= 1; dr++)
            for (int dc = -1; dc <= 1; dc++) begin
              int rn = r + dr;
              int cn = c + dc;
              if ((dr != 0 || dc != 0) && rn >= 1 && rn <= SIDE - 2 && cn >= 1 && cn <= SIDE - 2) begin
                int sn = rn * SIDE + cn;
                if (!(energy[s] > energy[sn]))
                  peak = 1'b0;
              end
            end
          if (peak) begin
            peak_bits[s] = 1'b1;
            if (found < TRIGGER_CAP) begin
              words.push_back(header(REC_TRIGGER, t, n));
              words.push_back({22'b0, s[9:0]});
              words.push_back(saturate_32(energy[s]));
              words.push_back(32'(signed'(sky[t][s][26:0])));
            end
            found++;
          end
        end
      return found;
    endfunction

    // Runs frame frame_index from the shadowgram in `shadow` and advances the
    // index. shadow_overflow is a count that hit 65535 and was held there;
    // shadow_full alone (a count equal to 65535) leaves status bit 4 open.
    function frame_result run_frame(bit export_taken, bit previous_overrun,
                                    bit previous_export_cut, longint unsigned dropped,
                                    bit shadow_overflow, bit shadow_full);
      frame_result result = new();
      bit [31:0] status = '0;
      bit saturated = 1'b0;
      bit cap_reached = 1'b0;
      bit cap_open = 1'b0;
      longint n = frame_index;

      result.number = n;
      stack_flags(n, cfg.f1, cfg.f2, result.first, result.closing);

      // export record
      result.has_export = export_taken;
      if (export_taken) begin
        result.export_words.push_back(header(REC_EXPORT, 0, n));
        for (int j = 0; j < PIXELS; j++) begin
          result.export_words.push_back(shadow[j][31:0]);
          result.export_words.push_back(shadow[j][63:32]);
        end
        result.export_words.push_back(header(REC_EXPORT_END, 0, n));
      end

      // sky and test pipe
      correlate();
      for (int s = 0; s < PIXELS; s++) begin
        longint x = saturate_stack(sky_value[s], saturated);
        for (int t = 0; t < TIMESCALES; t++)
          sky[t][s] = test_step(sky[t][s], x, result.first[t], result.closing[t],
                                cfg.m2[t], cfg.floor[t], saturated);
      end

      // peaks
      for (int t = 0; t < TIMESCALES; t++) begin
        result.found[t] = 0;
        result.flag_map[t] = '0;
        result.peak_map[t] = '0;
        if (result.closing[t]) begin
          result.found[t] = find_peaks(t, result.trigger_words, n);
          result.peak_map[t] = peak_bits;
          for (int s = 0; s < PIXELS; s++)
            result.flag_map[t][s] = sky[t][s][63];
        end
        if (result.found[t] > TRIGGER_CAP)
          cap_reached = 1'b1;
        if (result.found[t] == TRIGGER_CAP)
          cap_open = 1'b1;
      end

      // frame record
      status[0]   = previous_overrun;
      status[1]   = previous_export_cut;
      status[2]   = cap_reached;
      status[3]   = saturated;
      status[4]   = shadow_overflow;
      status[5]   = export_taken;
      status[8:6] = result.closing;
      result.status_free = '0;
      if (cap_open && !cap_reached)
        result.status_free[2] = 1'b1;
      if (shadow_full && !shadow_overflow)
        result.status_free[4] = 1'b1;

      result.frame_words[0] = header(REC_FRAME, 0, n);
      result.frame_words[1] = {2'b00,
                               10'((result.found[2] > COUNT_MAX) ? COUNT_MAX : result.found[2]),
                               10'((result.found[1] > COUNT_MAX) ? COUNT_MAX : result.found[1]),
                               10'((result.found[0] > COUNT_MAX) ? COUNT_MAX : result.found[0])};
      result.frame_words[2] = status;
      result.frame_words[3] = (dropped > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : dropped[31:0];

      result.sky_saturated = saturated;
      if (saturated)
        sky_sticky = 1'b1;
      frame_index++;
      return result;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Record schedule
  // ---------------------------------------------------------------------------
  // The back end stepped cycle by cycle from close 0: frame sequence, passes
  // and sky values, test pipe slots, peak finder and record formatter with
  // the port register. Its arithmetic is left out, and the flags and triggers
  // that steer it come from run_frame. It gives the cycle, counted from close
  // 0, in which each record's first word is offered at the port.
  localparam int LANES  = 24;
  localparam int PASSES = (PIXELS + LANES - 1) / LANES;

  localparam int SCHEDULE_STEPPED = 0;
  localparam int SCHEDULE_CONTENT = 1;
  localparam int SCHEDULE_CLOSE   = 2;

  typedef struct {
    longint    cycle;
    bit [31:0] header;
  } record_start_t;

  class frame_marks;
    bit [PIXELS-1:0] flag [TIMESCALES];
    bit [PIXELS-1:0] peak [TIMESCALES];
  endclass

  class record_schedule;
    int unsigned   window;
    int            f1;
    int            f2;
    int            closes_known = 0;
    bit            closes_final = 1'b0;
    bit            export_of [$];
    frame_marks    marks [int];

    longint        cycle = 0;
    record_start_t starts [$];
    int            waiting_frame = -1;

    function new(int unsigned window_cycles, int stack_short, int stack_long);
      window = window_cycles;
      f1     = stack_short;
      f2     = stack_long;
    endfunction

    function void add_close(bit with_export);
      export_of.push_back(with_export);
      closes_known++;
    endfunction

    function void set_marks(int frame, frame_result result);
      frame_marks m = new();
      for (int t = 0; t < TIMESCALES; t++) begin
        m.flag[t] = result.flag_map[t];
        m.peak[t] = result.peak_map[t];
      end
      marks[frame] = m;
    endfunction

    // -------------------------------------------------------------------------
    // Frame sequence
    // -------------------------------------------------------------------------
    bit [5:0]  fc_close_d     = '0;
    bit        fc_frame_abort = 1'b0;
    bit        fc_pending     = 1'b0;
    bit        fc_next_export = 1'b0;
    bit [2:0]  fc_next_closing = '0;
    int        fc_next_index  = 0;
    bit        fc_frame_export = 1'b0;
    bit [2:0]  fc_frame_closing = '0;
    int        fc_frame_index = 0;
    int        fc_closes      = 0;

    // -------------------------------------------------------------------------
    // Passes, sky values and export reads
    // -------------------------------------------------------------------------
    bit        cc_read_active = 1'b0;
    bit [9:0]  cc_pass_cycle  = '0;
    bit [5:0]  cc_pass_index  = '0;
    bit [9:0]  cc_read_pixel  = '0;
    bit        cc_reads_done  = 1'b0;
    bit [8:1]  cc_stage_valid = '0;
    bit [8:1]  cc_stage_last  = '0;
    bit [4:1]  cc_flight_valid = '0;
    bit [4:1]  cc_flight_last = '0;
    bit        cc_export_on   = 1'b0;
    bit [10:0] cc_export_index = '0;
    bit [2:0]  cc_export_credit = '0;
    bit        cc_cut_pending = 1'b0;
    bit        cc_exp_cut     = 1'b0;
    bit [3:0]  cc_buffer_last = '0;
    bit [1:0]  cc_buffer_write = '0;
    bit [1:0]  cc_buffer_read = '0;
    bit [2:0]  cc_buffer_count = '0;
    bit        cc_cast_capture = 1'b0;
    bit        cc_emit_active = 1'b0;
    bit [1:0]  cc_emit_phase  = '0;
    bit [4:0]  cc_emit_lane   = '0;
    bit [9:0]  cc_pixel_count = '0;
    bit        cc_sky_valid   = 1'b0;
    bit [9:0]  cc_sky_pixel   = '0;

    // -------------------------------------------------------------------------
    // Test pipe slots
    // -------------------------------------------------------------------------
    bit        tp_slot_active = 1'b0;
    bit [1:0]  tp_slot_timescale = '0;
    bit [9:0]  tp_slot_pixel  = '0;
    bit        tp_tag_valid [3] = '{3{1'b0}};
    bit [1:0]  tp_tag_timescale [3] = '{3{2'b0}};
    bit        tp_tag_parity [3] = '{3{1'b0}};
    bit [8:0]  tp_tag_addr [3] = '{3{9'b0}};
    bit [7:0]  tp_valid_q     = '0;
    bit [1:0]  tp_timescale_q [8] = '{8{2'b0}};
    bit        tp_parity_q [8] = '{8{1'b0}};
    bit [8:0]  tp_addr_q [8]  = '{8{9'b0}};
    bit [5:0]  tp_rows_written [3] = '{3{6'b0}};

    // -------------------------------------------------------------------------
    // Peak finder
    // -------------------------------------------------------------------------
    int        pf_frame       = -1;
    bit        pf_frame_active = 1'b0;
    bit [2:0]  pf_closing     = '0;
    bit [4:0]  pf_next_job [3] = '{3{5'b0}};
    bit [4:0]  pf_rows_found [3] = '{3{5'b0}};
    bit [30:1] pf_row_marked [3] = '{3{30'b0}};
    bit [7:0]  pf_reported [3] = '{3{8'b0}};
    bit        pf_peak_done   = 1'b0;

    bit [11:0] pf_mark_queue [12] = '{12{12'b0}};
    bit [3:0]  pf_mark_count  = '0;
    bit [2:0]  pf_mark_flight = '0;

    bit        pf_job_active  = 1'b0;
    bit        pf_job_issuing = 1'b0;
    bit [1:0]  pf_job_timescale = '0;
    bit [4:0]  pf_job_base    = '0;
    bit        pf_slot_odd    = 1'b0;
    bit [3:0]  pf_even_column = '0;
    bit [2:0]  pf_even_row    = '0;
    bit        pf_even_done   = 1'b0;
    bit [3:0]  pf_odd_column  = '0;
    bit [2:0]  pf_odd_row     = '0;
    bit        pf_odd_done    = 1'b0;
    bit [2:0]  pf_lead        = '0;

    bit        pf_find_tag_valid [3] = '{3{1'b0}};
    bit [2:0]  pf_find_tag_row [3] = '{3{3'b0}};
    bit [4:0]  pf_find_tag_column [3] = '{3{5'b0}};
    bit        pf_word_valid  = 1'b0;
    bit [2:0]  pf_word_row    = '0;
    bit [4:0]  pf_word_column = '0;
    bit        pf_vertical_valid = 1'b0;
    bit [1:0]  pf_vertical_row = '0;
    bit [4:0]  pf_vertical_column = '0;
    bit        pf_excess_valid = 1'b0;
    bit [1:0]  pf_excess_row  = '0;
    bit [4:0]  pf_excess_column = '0;

    bit        pf_iteration_active = 1'b0;
    bit [2:0]  pf_iteration_step = '0;
    bit [4:0]  pf_iteration_column = '0;

    bit        pf_replay_active = 1'b0;
    bit [1:0]  pf_replay_timescale = '0;
    bit [4:0]  pf_replay_row  = 5'd1;
    bit        pf_replay_timescale_done = 1'b0;
    bit        pf_replay_scanning = 1'b0;
    bit [3:0]  pf_scan_pair   = '0;
    bit        pf_scan_done   = 1'b0;
    bit        pf_scan_tag [3] = '{3{1'b0}};
    bit [3:0]  pf_scan_tag_pair [3] = '{3{4'b0}};
    bit        pf_recompute_tag [3] = '{3{1'b0}};
    bit [1:0]  pf_recompute_tag_step [3] = '{3{2'b0}};
    bit        pf_prev_odd_mark = 1'b0;
    bit [1:0]  pf_marked_count = '0;
    bit [4:0]  pf_marked_queue [2] = '{2{5'b0}};
    bit        pf_recompute_active = 1'b0;
    bit [1:0]  pf_recompute_step = '0;
    bit [1:0]  pf_recompute_credit = '0;
    bit [4:0]  pf_recompute_column = '0;
    bit        pf_sum_done    = 1'b0;
    bit        pf_result_valid = 1'b0;
    bit        pf_rec_valid   = 1'b0;
    bit [1:0]  pf_rec_timescale = '0;

    // -------------------------------------------------------------------------
    // Record formatter and port register
    // -------------------------------------------------------------------------
    localparam int F_IDLE         = 0;
    localparam int F_EXPORT_HEAD  = 1;
    localparam int F_EXPORT_DATA  = 2;
    localparam int F_EXPORT_END   = 3;
    localparam int F_TRIGGERS     = 4;
    localparam int F_FRAME_RECORD = 5;

    int        to_state       = F_IDLE;
    bit        to_start_pending = 1'b0;
    bit        to_record_open = 1'b0;
    bit        to_cut_seen    = 1'b0;
    bit [1:0]  to_word_index  = '0;
    bit        to_hold_valid  = 1'b0;
    bit        to_hold_high   = 1'b0;
    bit        to_hold_last   = 1'b0;
    bit        to_frame_done  = 1'b0;
    bit        to_frame_open  = 1'b0;
    bit [23:0] to_number      = '0;
    bit        to_valid       = 1'b0;
    bit        to_last        = 1'b0;
    bit        to_first       = 1'b0;
    bit [31:0] to_header      = '0;
    bit        to_new         = 1'b0;
    bit        to_out_frame_end = 1'b0;
    bit        to_skid_valid  = 1'b0;
    bit        to_skid_last   = 1'b0;
    bit        to_skid_first  = 1'b0;
    bit [31:0] to_skid_header = '0;
    bit        to_skid_abort  = 1'b0;
    bit        to_skid_frame_end = 1'b0;

    // -------------------------------------------------------------------------
    // Helpers
    // -------------------------------------------------------------------------
    // a record's first word newly on the port in this cycle
    function bit starting();
      return to_valid && to_new && to_first;
    endfunction

    // nothing in flight, so every cycle up to the next close is alike
    function bit quiet();
      return fc_close_d == '0 && !fc_frame_abort && !fc_pending && !cc_read_active && cc_stage_valid == '0 &&
             !cc_cast_capture && !cc_emit_active && !cc_sky_valid && cc_flight_valid == '0 &&
             cc_buffer_count == '0 && !cc_export_on && !cc_cut_pending && !cc_exp_cut && !cc_reads_done &&
             !tp_slot_active && tp_valid_q == '0 && !tp_tag_valid[0] && !tp_tag_valid[1] && !tp_tag_valid[2] &&
             !pf_frame_active && !pf_replay_active && !pf_job_active && pf_mark_count == '0 &&
             pf_mark_flight == '0 && !pf_iteration_active && !pf_find_tag_valid[0] && !pf_find_tag_valid[1] &&
             !pf_find_tag_valid[2] && !pf_word_valid && !pf_vertical_valid && !pf_excess_valid &&
             !pf_scan_tag[0] && !pf_scan_tag[1] && !pf_scan_tag[2] && !pf_recompute_tag[0] &&
             !pf_recompute_tag[1] && !pf_recompute_tag[2] && !pf_recompute_active && pf_recompute_credit == '0 &&
             pf_marked_count == '0 && !pf_sum_done && !pf_result_valid && !pf_rec_valid &&
             to_state == F_IDLE && !to_start_pending && !to_valid && !to_skid_valid && !to_frame_done;
    endfunction

    // the cycle of the next close not yet taken, or of the next one to learn of
    function longint next_close();
      return longint'(fc_closes) * longint'(window);
    endfunction

    static function bit [2:0] bank_slot(bit [2:0] bank);
      return (bank <= 3'd4) ? bank : 3'd5;
    endfunction

    static function bit [1:0] timescale_slot(bit [1:0] timescale);
      return (timescale <= 2'd1) ? timescale : 2'd2;
    endfunction

    function bit marked(int t, bit [4:0] row, bit [4:0] column, bit want_peak);
      frame_marks m = marks[pf_frame];
      int s = int'(row) * SIDE + int'(column);
      return want_peak ? m.peak[t][s] : m.flag[t][s];
    endfunction

    // -------------------------------------------------------------------------
    // One core cycle with trg_ready as sampled at its end
    // -------------------------------------------------------------------------
    function int step(bit trg_ready);
      // frame sequence
      bit       close;
      bit       abort_next;
      bit       pass_start;
      bit       frame_start;
      bit       frame_reset;
      bit       ignore_done;
      // test pipe
      bit [2:0] slot_bank;
      bit       write_valid;
      bit [2:0] write_bank;
      bit       slot_issue;
      bit [5:0] pipe_use;
      bit       pipe_writing;
      // passes and export
      bit       pass_end;
      bit       last_read;
      bit       export_issue;
      bit       exp_valid;
      bit       exp_last;
      bit       buffer_push;
      bit       export_take;
      bit       shift;
      bit       emit_end;
      // formatter
      bit       push_ready;
      bit       port_take;
      bit       skid_keep;
      bit       push;
      bit [31:0] push_header;
      bit       push_first;
      bit       push_last;
      bit       push_abort;
      bit       push_frame_end;
      bit       rec_ready;
      bit       take_export;
      bit       exp_ready;
      bit       abort_open;
      bit       abort_now;
      bit       incoming;
      bit       incoming_first;
      bit [31:0] incoming_header;
      bit       incoming_last;
      bit       incoming_frame_end;
      // peak finder
      bit [2:0] mark_bank;
      bit       mark_wr_grant;
      bit       mark_cancel;
      bit       mark_pop;
      bit [5:0] mark_wr_use;
      bit [1:0] mark_in_flight;
      bit [3:0] mark_read_index;
      bit [2:0] mark_read_bank;
      bit       mark_rd_grant;
      bit [5:0] mark_rd_use;
      bit       mark_busy;
      bit       mark_on_row;
      bit       mark_push;
      bit [11:0] mark_entry;
      bit [2:0] job_ready;
      bit [2:0] job_urgent;
      bit       job_start;
      bit [1:0] start_timescale;
      bit       slot_word;
      bit [2:0] slot_row;
      bit [4:0] slot_column;
      bit       find_want;
      bit [2:0] find_bank;
      bit       find_grant;
      bit       slot_advance;
      bit       iteration_start;
      bit       use_prev;
      bit       decide;
      bit [1:0] decide_row;
      bit       decide_trigger;
      bit       decide_clear;
      bit [4:0] decide_pixel_row;
      bit [4:0] decide_pixel_column;
      bit       job_finish;
      bit       cap_reached;
      bit       row_ready;
      bit       row_end;
      bit [2:0] later_closing;
      bit [1:0] next_timescale;
      bit       scan_inflight;
      bit       mark_left;
      bit       mark_right;
      bit       marker_seen;
      bit       scan_even_mark;
      bit       scan_odd_mark;
      bit [2:0] near_bank;
      bit [2:0] far_bank;
      bit [5:0] recompute_banks;
      bit       recompute_grant;
      bit       scan_want;
      bit       scan_grant;
      bit [5:0] replay_use;
      bit       recompute_room;
      bit       recompute_free;
      bit       marked_pop;
      bit       take_direct;
      bit       recompute_begin;
      bit       marked_push;
      bit [4:0] marked_entry;
      bit       result_hold;
      bit       sum_move;
      bit       recompute_return;
      bit       need_marks;

      // -----------------------------------------------------------------------
      // Frame sequence
      // -----------------------------------------------------------------------
      close = 1'b0;
      if (cycle % longint'(window) == 0) begin
        longint k = cycle / longint'(window);
        if (k < closes_known)
          close = 1'b1;
        else if (!closes_final)
          return SCHEDULE_CLOSE;
      end
      abort_next  = fc_close_d[0] && fc_pending && !to_frame_done;
      pass_start  = fc_close_d[2];
      frame_start = fc_close_d[5];
      ignore_done = |fc_close_d[4:1];
      frame_reset = frame_start || fc_frame_abort;

      // -----------------------------------------------------------------------
      // Test pipe slots
      // -----------------------------------------------------------------------
      slot_bank   = {tp_slot_timescale, tp_slot_pixel[0]};
      write_valid = tp_valid_q[7];
      write_bank  = {tp_timescale_q[7], tp_parity_q[7]};
      slot_issue  = tp_slot_active && !(write_valid && write_bank == slot_bank);
      pipe_use = '0;
      if (slot_issue)
        pipe_use[slot_bank] = 1'b1;
      if (write_valid)
        pipe_use[write_bank] = 1'b1;
      pipe_writing = write_valid;

      // -----------------------------------------------------------------------
      // Passes and export reads
      // -----------------------------------------------------------------------
      pass_end     = &cc_pass_cycle;
      last_read    = cc_read_active && pass_end && (cc_pass_index == 6'(PASSES - 1));
      export_issue = cc_export_on && !cc_cut_pending && !cc_export_index[10] &&
                     (cc_export_credit != 3'd4) && cc_read_active &&
                     (cc_export_index[0] != cc_read_pixel[0]);
      exp_valid    = (cc_buffer_count != 3'd0);
      exp_last     = cc_buffer_last[cc_buffer_read];
      buffer_push  = cc_flight_valid[4];
      shift        = cc_emit_active && (cc_emit_phase == 2'd0);
      emit_end     = (cc_emit_lane == 5'(LANES - 1)) || (&cc_pixel_count);

      // -----------------------------------------------------------------------
      // Record formatter
      // -----------------------------------------------------------------------
      push_ready = !to_skid_valid;
      port_take  = to_valid && trg_ready;
      skid_keep  = to_skid_valid && (!fc_frame_abort || to_skid_abort);

      push           = 1'b0;
      push_header    = '0;
      push_first     = 1'b0;
      push_last      = 1'b0;
      push_abort     = 1'b0;
      push_frame_end = 1'b0;
      rec_ready      = 1'b0;
      take_export    = 1'b0;
      if (push_ready) begin
        case (to_state)
          F_EXPORT_HEAD: begin
            if (!to_cut_seen && exp_valid) begin
              push        = 1'b1;
              push_first  = 1'b1;
              push_header = header(REC_EXPORT, 0, longint'(to_number));
              take_export = 1'b1;
            end
          end
          F_EXPORT_DATA: begin
            if (to_hold_valid) begin
              push        = 1'b1;
              take_export = to_hold_high && !to_hold_last;
            end else if (to_cut_seen) begin
              push       = 1'b1;
              push_last  = 1'b1;
              push_abort = 1'b1;
            end else begin
              take_export = 1'b1;
            end
          end
          F_EXPORT_END: begin
            push      = 1'b1;
            push_last = 1'b1;
          end
          F_TRIGGERS: begin
            if (to_word_index != 2'd0 || pf_rec_valid) begin
              push = 1'b1;
              if (to_word_index == 2'd0) begin
                push_first  = 1'b1;
                push_header = header(REC_TRIGGER, int'(pf_rec_timescale), longint'(to_number));
              end
              push_last = (to_word_index == 2'd3);
              rec_ready = (to_word_index == 2'd0);
            end
          end
          F_FRAME_RECORD: begin
            push = 1'b1;
            if (to_word_index == 2'd0) begin
              push_first  = 1'b1;
              push_header = header(REC_FRAME, 0, longint'(to_number));
            end
            push_last      = (to_word_index == 2'd3);
            push_frame_end = (to_word_index == 2'd3);
          end
          default: ;
        endcase
      end
      exp_ready   = take_export && (to_state == F_EXPORT_HEAD || to_state == F_EXPORT_DATA);
      export_take = exp_valid && exp_ready;

      if ((push && push_abort) || skid_keep)
        abort_open = 1'b0;
      else if (to_valid)
        abort_open = !to_last;
      else
        abort_open = to_record_open;
      abort_now          = fc_frame_abort && abort_open;
      incoming           = (push && (!fc_frame_abort || push_abort)) || abort_now;
      incoming_first     = !abort_now && push_first;
      incoming_header    = abort_now ? 32'h0 : push_header;
      incoming_last      = abort_now || push_last;
      incoming_frame_end = !fc_frame_abort && push_frame_end;

      // -----------------------------------------------------------------------
      // Peak finder: marker clear writes
      // -----------------------------------------------------------------------
      mark_bank     = pf_mark_queue[0][11:9];
      mark_wr_grant = pf_mark_flight[2] && !pipe_use[bank_slot(mark_bank)] && !pipe_writing;
      mark_cancel   = pf_mark_flight[2] && !mark_wr_grant;
      mark_pop      = mark_wr_grant;
      mark_wr_use   = '0;
      if (mark_wr_grant)
        mark_wr_use[mark_bank] = 1'b1;

      // -----------------------------------------------------------------------
      // Peak finder: replay state
      // -----------------------------------------------------------------------
      mark_busy   = (pf_mark_count != '0);
      mark_on_row = 1'b0;
      for (int i = 0; i < 12; i++)
        if (4'(i) < pf_mark_count && pf_mark_queue[i][11:10] == pf_replay_timescale &&
            pf_mark_queue[i][8:4] == pf_replay_row)
          mark_on_row = 1'b1;

      cap_reached   = (pf_reported[timescale_slot(pf_replay_timescale)] == 8'(TRIGGER_CAP));
      row_ready     = (pf_rows_found[timescale_slot(pf_replay_timescale)] >= pf_replay_row) && !mark_on_row;
      scan_inflight = pf_scan_tag[0] || pf_scan_tag[1] || pf_scan_tag[2];

      need_marks = (pf_scan_tag[2] && pf_scan_tag_pair[2] != 4'd0) || pf_iteration_active;
      if (need_marks && !marks.exists(pf_frame)) begin
        waiting_frame = pf_frame;
        return SCHEDULE_CONTENT;
      end
      waiting_frame = -1;

      // The scan reads columns 2k and 2k + 1 of the replay row. Bit 63 is set
      // there only on triggers once the marker clears of the row are done.
      scan_even_mark = 1'b0;
      scan_odd_mark  = 1'b0;
      if (pf_scan_tag[2] && marks.exists(pf_frame)) begin
        scan_even_mark = (pf_scan_tag_pair[2] != 4'd0) &&
                         marked(pf_replay_timescale, pf_replay_row, {pf_scan_tag_pair[2], 1'b0}, 1'b1);
        scan_odd_mark  = (pf_scan_tag_pair[2] != 4'd15) &&
                         marked(pf_replay_timescale, pf_replay_row, {pf_scan_tag_pair[2], 1'b1}, 1'b1);
      end
      mark_left   = pf_scan_tag[2] && pf_scan_tag_pair[2] != 4'd0 && pf_prev_odd_mark;
      mark_right  = pf_scan_tag[2] && pf_scan_tag_pair[2] != 4'd0 && scan_even_mark;
      marker_seen = mark_left || mark_right;
      row_end     = pf_scan_done && !scan_inflight && pf_marked_count == '0 && !marker_seen;

      later_closing = '0;
      for (int t = 0; t < 3; t++)
        later_closing[t] = pf_closing[t] && (2'(t) > pf_replay_timescale);
      next_timescale = later_closing[1] ? 2'd1 : 2'd2;

      // -----------------------------------------------------------------------
      // Peak finder: replay requests and recompute
      // -----------------------------------------------------------------------
      near_bank = {pf_replay_timescale, pf_recompute_column[0]};
      far_bank  = {pf_replay_timescale, !pf_recompute_column[0]};
      recompute_banks = '0;
      recompute_banks[far_bank] = 1'b1;
      if (pf_recompute_step != 2'd3)
        recompute_banks[near_bank] = 1'b1;
      recompute_grant = pf_recompute_active && (recompute_banks & (pipe_use | mark_wr_use)) == '0;

      recompute_room = (pf_recompute_credit != 2'd3);
      scan_want  = pf_replay_scanning && !pf_scan_done && !pf_recompute_active && pf_marked_count == '0 &&
                   !marker_seen && !cap_reached && recompute_room;
      scan_grant = scan_want && ((6'(2'b11) << {pf_replay_timescale, 1'b0}) & (pipe_use | mark_wr_use)) == '0;

      replay_use = '0;
      if (scan_grant) begin
        replay_use[{pf_replay_timescale, 1'b0}] = 1'b1;
        replay_use[{pf_replay_timescale, 1'b1}] = 1'b1;
      end
      if (recompute_grant)
        replay_use = recompute_banks;

      recompute_free  = !pf_recompute_active || (recompute_grant && pf_recompute_step == 2'd3);
      marked_pop      = recompute_free && pf_marked_count != '0 && recompute_room && !cap_reached;
      take_direct     = recompute_free && pf_marked_count == '0 && recompute_room && marker_seen && !cap_reached;
      recompute_begin = marked_pop || take_direct;
      marked_push     = marker_seen && !cap_reached && !take_direct;
      marked_entry    = mark_left ? 5'({pf_scan_tag_pair[2], 1'b0} - 5'd1) : {pf_scan_tag_pair[2], 1'b0};

      result_hold      = pf_result_valid && pf_rec_valid && !rec_ready;
      sum_move         = pf_sum_done && !result_hold;
      recompute_return = pf_rec_valid && rec_ready;

      // -----------------------------------------------------------------------
      // Peak finder: job choice and find reads
      // -----------------------------------------------------------------------
      for (int t = 0; t < 3; t++) begin
        job_ready[t]  = pf_closing[t] && pf_next_job[t] <= 5'd27 &&
                        tp_rows_written[t] >= 6'(pf_next_job[t]) + 6'd5;
        job_urgent[t] = job_ready[t] && (!pf_replay_active || 2'(t) != pf_replay_timescale ||
                                         pf_replay_row > pf_rows_found[t]);
      end
      job_start       = 1'b0;
      start_timescale = '0;
      for (int t = 2; t >= 0; t--)
        if (job_ready[t]) begin
          job_start       = 1'b1;
          start_timescale = 2'(t);
        end
      for (int t = 2; t >= 0; t--)
        if (job_urgent[t])
          start_timescale = 2'(t);
      job_start = job_start && pf_frame_active && !pf_job_active;

      if (pf_slot_odd) begin
        slot_word   = !pf_odd_done && (pf_even_done || pf_lead >= 3'd3);
        slot_row    = pf_odd_row;
        slot_column = {pf_odd_column, 1'b1};
      end else begin
        slot_word   = !pf_even_done;
        slot_row    = pf_even_row;
        slot_column = {pf_even_column, 1'b0};
      end
      find_want = pf_job_issuing && slot_word && (pf_mark_count < 4'd4);
      find_bank = {pf_job_timescale, slot_column[0]};

      mark_in_flight  = mark_cancel ? 2'd0 : 2'(pf_mark_flight[0]) + 2'(pf_mark_flight[1]);
      mark_read_index = 4'(mark_in_flight) + 4'(mark_pop);
      mark_read_bank  = (mark_read_index < 4'd12) ? pf_mark_queue[mark_read_index][11:9] : 3'd0;
      mark_rd_grant   = (pf_mark_count > mark_read_index) && !pipe_use[bank_slot(mark_read_bank)] &&
                        !(mark_wr_grant && mark_read_bank == mark_bank) &&
                        !replay_use[bank_slot(mark_read_bank)] &&
                        !(find_want && find_bank == mark_read_bank);
      mark_rd_use = '0;
      if (mark_rd_grant)
        mark_rd_use[mark_read_bank] = 1'b1;

      find_grant   = find_want && !pipe_use[bank_slot(find_bank)] && !mark_wr_use[bank_slot(find_bank)] &&
                     !mark_rd_use[bank_slot(find_bank)] && !replay_use[bank_slot(find_bank)];
      slot_advance = pf_job_issuing && (find_grant || !slot_word);

      // -----------------------------------------------------------------------
      // Peak finder: decisions
      // -----------------------------------------------------------------------
      iteration_start = pf_excess_valid && pf_excess_row == 2'd2;
      use_prev = (pf_iteration_column >= 5'd2);
      decide     = 1'b0;
      decide_row = '0;
      case (pf_iteration_step)
        3'd1: begin
          decide     = use_prev && pf_job_base == 5'd0;
          decide_row = 2'd0;
        end
        3'd3: begin
          decide     = use_prev;
          decide_row = 2'd1;
        end
        3'd4: begin
          decide     = use_prev && pf_job_base == 5'd27;
          decide_row = 2'd2;
        end
        default: ;
      endcase
      decide = decide && pf_iteration_active;
      decide_pixel_row    = pf_job_base + 5'd1 + 5'(decide_row);
      decide_pixel_column = pf_iteration_column - 5'd1;
      decide_trigger = decide && marked(pf_job_timescale, decide_pixel_row, decide_pixel_column, 1'b1);
      decide_clear   = decide && marked(pf_job_timescale, decide_pixel_row, decide_pixel_column, 1'b0) &&
                       !decide_trigger;
      mark_push  = decide_clear;
      mark_entry = {pf_job_timescale, decide_pixel_column[0], decide_pixel_row, decide_pixel_column[4:1]};
      job_finish = pf_iteration_active && pf_iteration_column == 5'd31 && pf_iteration_step == 3'd5;

      // -----------------------------------------------------------------------
      // A record's first word newly on the port
      // -----------------------------------------------------------------------
      if (to_valid && to_new && to_first)
        starts.push_back('{cycle: cycle, header: to_header});

      // -----------------------------------------------------------------------
      // Registers: every right-hand side below reads the state of this cycle
      // -----------------------------------------------------------------------
      begin
        // frame sequence
        bit [5:0]  n_fc_close_d      = {fc_close_d[4:0], close};
        bit        n_fc_frame_abort  = abort_next;
        bit        n_fc_pending      = fc_pending;
        bit        n_fc_next_export  = fc_next_export;
        bit [2:0]  n_fc_next_closing = fc_next_closing;
        int        n_fc_next_index   = fc_next_index;
        bit        n_fc_frame_export = fc_frame_export;
        bit [2:0]  n_fc_frame_closing = fc_frame_closing;
        int        n_fc_frame_index  = fc_frame_index;
        int        n_fc_closes       = fc_closes;

        // passes, sky values and export reads
        bit        n_cc_read_active  = cc_read_active;
        bit [9:0]  n_cc_pass_cycle   = cc_pass_cycle;
        bit [5:0]  n_cc_pass_index   = cc_pass_index;
        bit [9:0]  n_cc_read_pixel   = cc_read_pixel;
        bit        n_cc_reads_done   = last_read;
        bit [8:1]  n_cc_stage_valid  = {cc_stage_valid[7:1], cc_read_active};
        bit [8:1]  n_cc_stage_last   = {cc_stage_last[7:1], cc_read_active && pass_end};
        bit [4:1]  n_cc_flight_valid = {cc_flight_valid[3:1], export_issue};
        bit [4:1]  n_cc_flight_last  = {cc_flight_last[3:1], cc_export_index[9:0] == 10'd1023};
        bit        n_cc_export_on    = cc_export_on;
        bit [10:0] n_cc_export_index = cc_export_index;
        bit [2:0]  n_cc_export_credit = cc_export_credit + 3'(export_issue) - 3'(export_take);
        bit        n_cc_cut_pending  = cc_cut_pending;
        bit        n_cc_exp_cut      = 1'b0;
        bit [3:0]  n_cc_buffer_last  = cc_buffer_last;
        bit [1:0]  n_cc_buffer_write = cc_buffer_write;
        bit [1:0]  n_cc_buffer_read  = cc_buffer_read;
        bit [2:0]  n_cc_buffer_count = cc_buffer_count + 3'(buffer_push) - 3'(export_take);
        bit        n_cc_cast_capture = cc_stage_valid[7] && cc_stage_last[7];
        bit        n_cc_emit_active  = cc_emit_active;
        bit [1:0]  n_cc_emit_phase   = cc_emit_phase + 2'd1;
        bit [4:0]  n_cc_emit_lane    = cc_emit_lane;
        bit [9:0]  n_cc_pixel_count  = cc_pixel_count;
        bit        n_cc_sky_valid    = shift;
        bit [9:0]  n_cc_sky_pixel    = shift ? cc_pixel_count : cc_sky_pixel;

        // test pipe slots
        bit        n_tp_slot_active  = tp_slot_active;
        bit [1:0]  n_tp_slot_timescale = tp_slot_timescale;
        bit [9:0]  n_tp_slot_pixel   = cc_sky_valid ? cc_sky_pixel : tp_slot_pixel;
        bit [7:0]  n_tp_valid_q      = {tp_valid_q[6:0], tp_tag_valid[2]};
        bit [5:0]  n_tp_rows_written [3] = tp_rows_written;

        // formatter and port
        int        n_to_state        = to_state;
        bit        n_to_start_pending = to_start_pending;
        bit        n_to_record_open  = to_record_open;
        bit        n_to_cut_seen     = to_cut_seen;
        bit [1:0]  n_to_word_index   = to_word_index;
        bit        n_to_hold_valid   = to_hold_valid;
        bit        n_to_hold_high    = to_hold_high;
        bit        n_to_hold_last    = (exp_ready && exp_valid) ? exp_last : to_hold_last;
        bit        n_to_frame_done   = (port_take && to_out_frame_end) || (fc_frame_abort && to_frame_open);
        bit        n_to_frame_open   = to_frame_open;
        bit [23:0] n_to_number       = frame_start ? 24'(fc_frame_index) : to_number;
        bit        n_to_valid        = to_valid;
        bit        n_to_last         = to_last;
        bit        n_to_first        = to_first;
        bit [31:0] n_to_header       = to_header;
        bit        n_to_new          = 1'b0;
        bit        n_to_out_frame_end = to_out_frame_end;
        bit        n_to_skid_valid   = to_skid_valid;
        bit        n_to_skid_last    = to_skid_last;
        bit        n_to_skid_first   = to_skid_first;
        bit [31:0] n_to_skid_header  = to_skid_header;
        bit        n_to_skid_abort   = to_skid_abort;
        bit        n_to_skid_frame_end = to_skid_frame_end;

        // peak finder
        int        n_pf_frame        = frame_start ? fc_frame_index : pf_frame;
        bit        n_pf_frame_active = pf_frame_active;
        bit [2:0]  n_pf_closing      = pf_closing;
        bit [4:0]  n_pf_next_job [3] = pf_next_job;
        bit [4:0]  n_pf_rows_found [3] = pf_rows_found;
        bit [30:1] n_pf_row_marked [3] = pf_row_marked;
        bit [7:0]  n_pf_reported [3] = pf_reported;
        bit        n_pf_peak_done    = pf_peak_done;
        bit [11:0] n_pf_mark_queue [12] = pf_mark_queue;
        bit [3:0]  n_pf_mark_count   = pf_mark_count;
        bit [2:0]  n_pf_mark_flight  = pf_mark_flight;
        bit        n_pf_job_active   = pf_job_active;
        bit        n_pf_job_issuing  = pf_job_issuing;
        bit [1:0]  n_pf_job_timescale = pf_job_timescale;
        bit [4:0]  n_pf_job_base     = pf_job_base;
        bit        n_pf_slot_odd     = pf_slot_odd;
        bit [3:0]  n_pf_even_column  = pf_even_column;
        bit [2:0]  n_pf_even_row     = pf_even_row;
        bit        n_pf_even_done    = pf_even_done;
        bit [3:0]  n_pf_odd_column   = pf_odd_column;
        bit [2:0]  n_pf_odd_row      = pf_odd_row;
        bit        n_pf_odd_done     = pf_odd_done;
        bit [2:0]  n_pf_lead         = pf_lead;
        bit        n_pf_word_valid   = pf_find_tag_valid[2] && !frame_reset;
        bit        n_pf_vertical_valid = pf_word_valid && pf_word_row >= 3'd2 && !frame_reset;
        bit        n_pf_excess_valid = pf_vertical_valid && pf_vertical_column >= 5'd2 && !frame_reset;
        bit        n_pf_iteration_active = pf_iteration_active;
        bit [2:0]  n_pf_iteration_step = pf_iteration_step;
        bit [4:0]  n_pf_iteration_column = pf_iteration_column;
        bit        n_pf_replay_active = pf_replay_active;
        bit [1:0]  n_pf_replay_timescale = pf_replay_timescale;
        bit [4:0]  n_pf_replay_row   = pf_replay_row;
        bit        n_pf_replay_timescale_done = pf_replay_timescale_done;
        bit        n_pf_replay_scanning = pf_replay_scanning;
        bit [3:0]  n_pf_scan_pair    = pf_scan_pair;
        bit        n_pf_scan_done    = pf_scan_done;
        bit        n_pf_prev_odd_mark = pf_scan_tag[2] ? scan_odd_mark : pf_prev_odd_mark;
        bit [1:0]  n_pf_marked_count = pf_marked_count;
        bit [4:0]  n_pf_marked_queue [2] = pf_marked_queue;
        bit        n_pf_recompute_active = pf_recompute_active;
        bit [1:0]  n_pf_recompute_step = pf_recompute_step;
        bit [1:0]  n_pf_recompute_credit = pf_recompute_credit;
        bit [4:0]  n_pf_recompute_column = pf_recompute_column;
        bit        n_pf_sum_done     = pf_sum_done;
        bit        n_pf_result_valid = pf_result_valid;
        bit        n_pf_rec_valid    = pf_rec_valid;
        bit [1:0]  n_pf_rec_timescale = pf_rec_timescale;

        // ---------------------------------------------------------------------
        // Frame sequence
        // ---------------------------------------------------------------------
        if (close) begin
          bit [2:0] first;
          bit [2:0] closing;
          stack_flags(longint'(fc_closes), f1, f2, first, closing);
          n_fc_next_index   = fc_closes;
          n_fc_next_export  = export_of[fc_closes];
          n_fc_next_closing = closing;
          n_fc_closes       = fc_closes + 1;
        end
        if (frame_start)
          n_fc_pending = 1'b1;
        else if (fc_close_d[0] || (to_frame_done && !ignore_done))
          n_fc_pending = 1'b0;
        if (fc_close_d[4]) begin
          n_fc_frame_index   = fc_next_index;
          n_fc_frame_closing = fc_next_closing;
          n_fc_frame_export  = fc_next_export;
        end

        // ---------------------------------------------------------------------
        // Passes and sky values
        // ---------------------------------------------------------------------
        if (pass_start) begin
          n_cc_read_active = 1'b1;
          n_cc_pass_cycle  = '0;
          n_cc_pass_index  = '0;
          n_cc_read_pixel  = '0;
        end else if (cc_read_active) begin
          n_cc_pass_cycle = cc_pass_cycle + 10'd1;
          if (pass_end) begin
            n_cc_pass_index = cc_pass_index + 6'd1;
            n_cc_read_pixel = cc_read_pixel + 10'(1 - LANES);
            if (last_read)
              n_cc_read_active = 1'b0;
          end else
            n_cc_read_pixel = cc_read_pixel + 10'd1;
        end
        if (pass_start)
          n_cc_pixel_count = '0;
        else if (shift)
          n_cc_pixel_count = cc_pixel_count + 10'd1;
        if (cc_cast_capture) begin
          n_cc_emit_active = 1'b1;
          n_cc_emit_phase  = '0;
          n_cc_emit_lane   = '0;
        end else if (shift) begin
          n_cc_emit_lane = cc_emit_lane + 5'd1;
          if (emit_end)
            n_cc_emit_active = 1'b0;
        end

        // ---------------------------------------------------------------------
        // Export reads
        // ---------------------------------------------------------------------
        if (buffer_push)
          n_cc_buffer_last[cc_buffer_write] = cc_flight_last[4];
        if (fc_frame_abort) begin
          n_cc_flight_valid  = '0;
          n_cc_export_on     = 1'b0;
          n_cc_export_index  = '0;
          n_cc_export_credit = '0;
          n_cc_cut_pending   = 1'b0;
          n_cc_buffer_write  = '0;
          n_cc_buffer_read   = '0;
          n_cc_buffer_count  = '0;
        end else begin
          if (pass_start) begin
            n_cc_export_on    = fc_next_export;
            n_cc_export_index = '0;
          end else if (export_issue)
            n_cc_export_index = cc_export_index + 11'd1;
          if (buffer_push)
            n_cc_buffer_write = cc_buffer_write + 2'd1;
          if (export_take)
            n_cc_buffer_read = cc_buffer_read + 2'd1;
          if (cc_reads_done && cc_export_on && !cc_export_index[10])
            n_cc_cut_pending = 1'b1;
          if (cc_cut_pending && (cc_export_credit == 3'd0)) begin
            n_cc_cut_pending = 1'b0;
            n_cc_export_on   = 1'b0;
            n_cc_exp_cut     = 1'b1;
          end else if (export_take && exp_last)
            n_cc_export_on = 1'b0;
        end

        // ---------------------------------------------------------------------
        // Test pipe slots
        // ---------------------------------------------------------------------
        if (cc_sky_valid) begin
          n_tp_slot_active    = 1'b1;
          n_tp_slot_timescale = '0;
        end else if (slot_issue) begin
          n_tp_slot_active    = (tp_slot_timescale != 2'd2);
          n_tp_slot_timescale = tp_slot_timescale + 2'd1;
        end
        if (frame_start)
          n_tp_rows_written = '{3{6'b0}};
        else if (write_valid && tp_addr_q[7][3:0] == 4'hf && tp_parity_q[7])
          n_tp_rows_written[tp_timescale_q[7]] = 6'(tp_addr_q[7][8:4]) + 6'd1;

        // ---------------------------------------------------------------------
        // Formatter and port
        // ---------------------------------------------------------------------
        if (!to_valid || trg_ready) begin
          n_to_valid         = skid_keep || incoming;
          n_to_new           = skid_keep || incoming;
          n_to_out_frame_end = skid_keep ? to_skid_frame_end : incoming && incoming_frame_end;
          n_to_skid_valid    = 1'b0;
          n_to_first         = skid_keep ? to_skid_first : incoming_first;
          n_to_header        = skid_keep ? to_skid_header : incoming_header;
          n_to_last          = skid_keep ? to_skid_last : incoming_last;
        end else begin
          n_to_skid_valid = skid_keep || incoming;
          if (incoming) begin
            n_to_skid_frame_end = incoming_frame_end;
            n_to_skid_first     = incoming_first;
            n_to_skid_header    = incoming_header;
            n_to_skid_last      = incoming_last;
            n_to_skid_abort     = abort_now || push_abort;
          end
        end
        if (fc_frame_abort) begin
          n_to_out_frame_end  = 1'b0;
          n_to_skid_frame_end = 1'b0;
        end

        if (push)
          n_to_record_open = !push_last;
        if (cc_exp_cut)
          n_to_cut_seen = 1'b1;
        case (to_state)
          F_IDLE: begin
            if (to_start_pending) begin
              n_to_start_pending = 1'b0;
              n_to_state         = fc_frame_export ? F_EXPORT_HEAD : F_TRIGGERS;
              n_to_word_index    = '0;
            end
          end
          F_EXPORT_HEAD: begin
            if (to_cut_seen)
              n_to_state = F_TRIGGERS;
            else if (push) begin
              n_to_state      = F_EXPORT_DATA;
              n_to_hold_valid = 1'b1;
              n_to_hold_high  = 1'b0;
            end
          end
          F_EXPORT_DATA: begin
            if (push && to_hold_valid) begin
              n_to_hold_high = !to_hold_high;
              if (to_hold_high) begin
                n_to_hold_valid = exp_ready && exp_valid;
                if (to_hold_last)
                  n_to_state = F_EXPORT_END;
              end
            end else if (push)
              n_to_state = F_TRIGGERS;
            else if (exp_ready && exp_valid) begin
              n_to_hold_valid = 1'b1;
              n_to_hold_high  = 1'b0;
            end
          end
          F_EXPORT_END: begin
            if (push)
              n_to_state = F_TRIGGERS;
          end
          F_TRIGGERS: begin
            if (push)
              n_to_word_index = to_word_index + 2'd1;
            else if (to_word_index == 2'd0 && !pf_rec_valid && pf_peak_done) begin
              n_to_state      = F_FRAME_RECORD;
              n_to_word_index = '0;
            end
          end
          F_FRAME_RECORD: begin
            if (push) begin
              n_to_word_index = to_word_index + 2'd1;
              if (to_word_index == 2'd3)
                n_to_state = F_IDLE;
            end
          end
          default:
            n_to_state = F_IDLE;
        endcase
        if (fc_frame_abort) begin
          n_to_state       = F_IDLE;
          n_to_record_open = 1'b0;
          n_to_hold_valid  = 1'b0;
        end
        if (frame_start) begin
          n_to_start_pending = 1'b1;
          n_to_cut_seen      = 1'b0;
        end
        if (frame_start)
          n_to_frame_open = 1'b1;
        else if (fc_frame_abort || (port_take && to_out_frame_end))
          n_to_frame_open = 1'b0;

        // ---------------------------------------------------------------------
        // Peak finder: marker clears
        // ---------------------------------------------------------------------
        if (frame_reset) begin
          n_pf_mark_flight = '0;
          n_pf_mark_count  = '0;
        end else begin
          n_pf_mark_flight = {pf_mark_flight[1] && !mark_cancel, pf_mark_flight[0] && !mark_cancel, mark_rd_grant};
          n_pf_mark_count  = pf_mark_count + 4'(mark_push) - 4'(mark_pop);
        end
        if (mark_pop)
          for (int i = 0; i < 11; i++)
            n_pf_mark_queue[i] = pf_mark_queue[i + 1];
        if (mark_push)
          n_pf_mark_queue[pf_mark_count - 4'(mark_pop)] = mark_entry;

        // ---------------------------------------------------------------------
        // Peak finder: find jobs
        // ---------------------------------------------------------------------
        if (frame_reset) begin
          n_pf_job_active  = 1'b0;
          n_pf_job_issuing = 1'b0;
        end else if (job_start) begin
          n_pf_job_active    = 1'b1;
          n_pf_job_issuing   = 1'b1;
          n_pf_job_timescale = start_timescale;
          n_pf_job_base      = pf_next_job[timescale_slot(start_timescale)];
          n_pf_slot_odd      = 1'b0;
          n_pf_even_column   = '0;
          n_pf_even_row      = '0;
          n_pf_even_done     = 1'b0;
          n_pf_odd_column    = '0;
          n_pf_odd_row       = '0;
          n_pf_odd_done      = 1'b0;
          n_pf_lead          = '0;
        end else begin
          if (slot_advance) begin
            n_pf_slot_odd = !pf_slot_odd;
            if (find_grant && !pf_slot_odd) begin
              n_pf_even_row = (pf_even_row == 3'd4) ? 3'd0 : pf_even_row + 3'd1;
              if (pf_even_row == 3'd4) begin
                n_pf_even_column = pf_even_column + 4'd1;
                n_pf_even_done   = (pf_even_column == 4'd15);
              end
            end
            if (find_grant && pf_slot_odd) begin
              n_pf_odd_row = (pf_odd_row == 3'd4) ? 3'd0 : pf_odd_row + 3'd1;
              if (pf_odd_row == 3'd4) begin
                n_pf_odd_column = pf_odd_column + 4'd1;
                n_pf_odd_done   = (pf_odd_column == 4'd15);
                if (pf_odd_column == 4'd15)
                  n_pf_job_issuing = 1'b0;
              end
            end
            if (find_grant)
              n_pf_lead = pf_slot_odd ? pf_lead - 3'd1 : pf_lead + 3'd1;
          end
          if (job_finish)
            n_pf_job_active = 1'b0;
        end

        // ---------------------------------------------------------------------
        // Peak finder: columns tested
        // ---------------------------------------------------------------------
        if (frame_reset)
          n_pf_iteration_active = 1'b0;
        else if (pf_iteration_active && pf_iteration_step != 3'd5)
          n_pf_iteration_step = pf_iteration_step + 3'd1;
        else if (pf_iteration_active && pf_iteration_column == 5'd30) begin
          n_pf_iteration_column = 5'd31;
          n_pf_iteration_step   = 3'd1;
        end else if (iteration_start) begin
          n_pf_iteration_active = 1'b1;
          n_pf_iteration_step   = 3'd1;
          n_pf_iteration_column = pf_excess_column;
        end else
          n_pf_iteration_active = 1'b0;

        // ---------------------------------------------------------------------
        // Peak finder: replay
        // ---------------------------------------------------------------------
        if (frame_start) begin
          n_pf_replay_active         = (fc_frame_closing != '0);
          n_pf_replay_timescale      = fc_frame_closing[0] ? 2'd0 : fc_frame_closing[1] ? 2'd1 : 2'd2;
          n_pf_replay_row            = 5'd1;
          n_pf_replay_timescale_done = 1'b0;
          n_pf_replay_scanning       = 1'b0;
        end else if (fc_frame_abort) begin
          n_pf_replay_active   = 1'b0;
          n_pf_replay_scanning = 1'b0;
        end else if (pf_replay_active) begin
          if (pf_replay_scanning) begin
            if (scan_grant) begin
              n_pf_scan_pair = pf_scan_pair + 4'd1;
              n_pf_scan_done = (pf_scan_pair == 4'd15);
            end
            if (row_end || (cap_reached && !scan_inflight)) begin
              n_pf_replay_scanning       = 1'b0;
              n_pf_replay_row            = pf_replay_row + 5'd1;
              n_pf_replay_timescale_done = (pf_replay_row == 5'd30) || cap_reached;
            end
          end else if (pf_replay_timescale_done || cap_reached) begin
            n_pf_replay_timescale_done = 1'b1;
            if (!pf_recompute_active && pf_recompute_credit == '0) begin
              n_pf_replay_row            = 5'd1;
              n_pf_replay_timescale_done = 1'b0;
              if (later_closing != '0)
                n_pf_replay_timescale = next_timescale;
              else
                n_pf_replay_active = 1'b0;
            end
          end else if (row_ready) begin
            if (pf_row_marked[timescale_slot(pf_replay_timescale)][pf_replay_row]) begin
              n_pf_replay_scanning = 1'b1;
              n_pf_scan_pair       = '0;
              n_pf_scan_done       = 1'b0;
            end else begin
              n_pf_replay_row            = pf_replay_row + 5'd1;
              n_pf_replay_timescale_done = (pf_replay_row == 5'd30);
            end
          end
        end

        if (frame_reset || cap_reached)
          n_pf_marked_count = '0;
        else
          n_pf_marked_count = pf_marked_count + 2'(marked_push) - 2'(marked_pop);
        if (marked_pop)
          n_pf_marked_queue[0] = pf_marked_queue[1];
        if (marked_push)
          n_pf_marked_queue[1'(pf_marked_count - 2'(marked_pop))] = marked_entry;

        // ---------------------------------------------------------------------
        // Peak finder: recompute and record register
        // ---------------------------------------------------------------------
        if (frame_reset) begin
          n_pf_recompute_active = 1'b0;
          n_pf_recompute_credit = '0;
        end else begin
          if (recompute_begin) begin
            n_pf_recompute_active = 1'b1;
            n_pf_recompute_step   = '0;
          end else if (recompute_grant) begin
            n_pf_recompute_step = pf_recompute_step + 2'd1;
            if (pf_recompute_step == 2'd3)
              n_pf_recompute_active = 1'b0;
          end
          n_pf_recompute_credit = pf_recompute_credit + 2'(recompute_begin) - 2'(recompute_return);
        end
        if (recompute_begin)
          n_pf_recompute_column = take_direct ? marked_entry : pf_marked_queue[0];

        if (frame_reset)
          n_pf_sum_done = 1'b0;
        else if (pf_recompute_tag[2] && pf_recompute_tag_step[2] == 2'd3)
          n_pf_sum_done = 1'b1;
        else if (sum_move)
          n_pf_sum_done = 1'b0;

        if (frame_reset) begin
          n_pf_result_valid = 1'b0;
          n_pf_rec_valid    = 1'b0;
        end else begin
          if (!result_hold)
            n_pf_result_valid = pf_sum_done;
          if (pf_result_valid && !result_hold)
            n_pf_rec_valid = 1'b1;
          else if (rec_ready)
            n_pf_rec_valid = 1'b0;
        end
        if (pf_result_valid && !result_hold)
          n_pf_rec_timescale = pf_replay_timescale;

        // ---------------------------------------------------------------------
        // Peak finder: frame bookkeeping
        // ---------------------------------------------------------------------
        if (frame_start) begin
          n_pf_frame_active = 1'b1;
          n_pf_closing      = fc_frame_closing;
          n_pf_peak_done    = 1'b0;
          for (int t = 0; t < 3; t++) begin
            n_pf_next_job[t]   = fc_frame_closing[t] ? 5'd0 : 5'd28;
            n_pf_rows_found[t] = fc_frame_closing[t] ? 5'd0 : 5'd30;
            n_pf_row_marked[t] = '0;
            n_pf_reported[t]   = '0;
          end
        end else if (fc_frame_abort) begin
          n_pf_frame_active = 1'b0;
          n_pf_peak_done    = 1'b1;
        end else begin
          if (job_start)
            n_pf_next_job[start_timescale] = pf_next_job[timescale_slot(start_timescale)] + 5'd1;
          if (job_finish)
            n_pf_rows_found[pf_job_timescale] = (pf_job_base == 5'd27) ? 5'd30 : pf_job_base + 5'd2;
          if (decide_trigger)
            n_pf_row_marked[pf_job_timescale][decide_pixel_row] = 1'b1;
          if (recompute_begin)
            n_pf_reported[pf_replay_timescale] = pf_reported[timescale_slot(pf_replay_timescale)] + 8'd1;
          if (pf_frame_active && !pf_replay_active && !pf_job_active && !mark_busy &&
              pf_recompute_credit == '0 && !pf_rec_valid && !frame_reset &&
              pf_rows_found[0] == 5'd30 && pf_rows_found[1] == 5'd30 && pf_rows_found[2] == 5'd30) begin
            n_pf_frame_active = 1'b0;
            n_pf_peak_done    = 1'b1;
          end
        end

        // ---------------------------------------------------------------------
        // Commit
        // ---------------------------------------------------------------------
        // pipelines first, as they read registers committed below
        for (int i = 7; i > 0; i--) begin
          tp_timescale_q[i] = tp_timescale_q[i - 1];
          tp_parity_q[i]    = tp_parity_q[i - 1];
          tp_addr_q[i]      = tp_addr_q[i - 1];
        end
        tp_timescale_q[0] = tp_tag_timescale[2];
        tp_parity_q[0]    = tp_tag_parity[2];
        tp_addr_q[0]      = tp_tag_addr[2];
        for (int i = 2; i > 0; i--) begin
          tp_tag_valid[i]     = tp_tag_valid[i - 1];
          tp_tag_timescale[i] = tp_tag_timescale[i - 1];
          tp_tag_parity[i]    = tp_tag_parity[i - 1];
          tp_tag_addr[i]      = tp_tag_addr[i - 1];
        end
        tp_tag_valid[0]     = slot_issue;
        tp_tag_timescale[0] = tp_slot_timescale;
        tp_tag_parity[0]    = tp_slot_pixel[0];
        tp_tag_addr[0]      = tp_slot_pixel[9:1];
        pf_excess_row         = pf_vertical_row;
        pf_excess_column      = pf_vertical_column - 5'd1;
        pf_excess_valid       = n_pf_excess_valid;
        pf_vertical_row       = 2'(pf_word_row - 3'd2);
        pf_vertical_column    = pf_word_column;
        pf_vertical_valid     = n_pf_vertical_valid;
        pf_word_row           = pf_find_tag_row[2];
        pf_word_column        = pf_find_tag_column[2];
        pf_word_valid         = n_pf_word_valid;
        for (int i = 2; i > 0; i--) begin
          pf_find_tag_valid[i]  = pf_find_tag_valid[i - 1] && !frame_reset;
          pf_find_tag_row[i]    = pf_find_tag_row[i - 1];
          pf_find_tag_column[i] = pf_find_tag_column[i - 1];
        end
        pf_find_tag_valid[0]  = find_grant && !frame_reset;
        pf_find_tag_row[0]    = slot_row;
        pf_find_tag_column[0] = slot_column;
        for (int i = 2; i > 0; i--) begin
          pf_scan_tag[i]           = pf_scan_tag[i - 1] && !frame_reset;
          pf_scan_tag_pair[i]      = pf_scan_tag_pair[i - 1];
          pf_recompute_tag[i]      = pf_recompute_tag[i - 1] && !frame_reset;
          pf_recompute_tag_step[i] = pf_recompute_tag_step[i - 1];
        end
        pf_scan_tag[0]           = scan_grant && !frame_reset;
        pf_scan_tag_pair[0]      = pf_scan_pair;
        pf_recompute_tag[0]      = recompute_grant && !frame_reset;
        pf_recompute_tag_step[0] = pf_recompute_step;

        fc_close_d       = n_fc_close_d;
        fc_frame_abort   = n_fc_frame_abort;
        fc_pending       = n_fc_pending;
        fc_next_export   = n_fc_next_export;
        fc_next_closing  = n_fc_next_closing;
        fc_next_index    = n_fc_next_index;
        fc_frame_export  = n_fc_frame_export;
        fc_frame_closing = n_fc_frame_closing;
        fc_frame_index   = n_fc_frame_index;
        fc_closes        = n_fc_closes;

        cc_read_active   = n_cc_read_active;
        cc_pass_cycle    = n_cc_pass_cycle;
        cc_pass_index    = n_cc_pass_index;
        cc_read_pixel    = n_cc_read_pixel;
        cc_reads_done    = n_cc_reads_done;
        cc_stage_valid   = n_cc_stage_valid;
        cc_stage_last    = n_cc_stage_last;
        cc_flight_valid  = n_cc_flight_valid;
        cc_flight_last   = n_cc_flight_last;
        cc_export_on     = n_cc_export_on;
        cc_export_index  = n_cc_export_index;
        cc_export_credit = n_cc_export_credit;
        cc_cut_pending   = n_cc_cut_pending;
        cc_exp_cut       = n_cc_exp_cut;
        cc_buffer_last   = n_cc_buffer_last;
        cc_buffer_write  = n_cc_buffer_write;
        cc_buffer_read   = n_cc_buffer_read;
        cc_buffer_count  = n_cc_buffer_count;
        cc_cast_capture  = n_cc_cast_capture;
        cc_emit_active   = n_cc_emit_active;
        cc_emit_phase    = n_cc_emit_phase;
        cc_emit_lane     = n_cc_emit_lane;
        cc_pixel_count   = n_cc_pixel_count;
        cc_sky_valid     = n_cc_sky_valid;
        cc_sky_pixel     = n_cc_sky_pixel;

        tp_slot_active    = n_tp_slot_active;
        tp_slot_timescale = n_tp_slot_timescale;
        tp_slot_pixel       = n_tp_slot_pixel;
        tp_valid_q          = n_tp_valid_q;
        tp_rows_written     = n_tp_rows_written;

        to_state          = n_to_state;
        to_start_pending  = n_to_start_pending;
        to_record_open    = n_to_record_open;
        to_cut_seen       = n_to_cut_seen;
        to_word_index     = n_to_word_index;
        to_hold_valid     = n_to_hold_valid;
        to_hold_high      = n_to_hold_high;
        to_hold_last      = n_to_hold_last;
        to_frame_done     = n_to_frame_done;
        to_frame_open     = n_to_frame_open;
        to_number         = n_to_number;
        to_valid          = n_to_valid;
        to_last           = n_to_last;
        to_first          = n_to_first;
        to_header         = n_to_header;
        to_new            = n_to_new;
        to_out_frame_end  = n_to_out_frame_end;
        to_skid_valid     = n_to_skid_valid;
        to_skid_last      = n_to_skid_last;
        to_skid_first     = n_to_skid_first;
        to_skid_header    = n_to_skid_header;
        to_skid_abort     = n_to_skid_abort;
        to_skid_frame_end = n_to_skid_frame_end;

        pf_frame          = n_pf_frame;
        pf_frame_active   = n_pf_frame_active;
        pf_closing        = n_pf_closing;
        pf_next_job       = n_pf_next_job;
        pf_rows_found     = n_pf_rows_found;
        pf_row_marked     = n_pf_row_marked;
        pf_reported       = n_pf_reported;
        pf_peak_done      = n_pf_peak_done;
        pf_mark_queue     = n_pf_mark_queue;
        pf_mark_count     = n_pf_mark_count;
        pf_mark_flight    = n_pf_mark_flight;
        pf_job_active     = n_pf_job_active;
        pf_job_issuing    = n_pf_job_issuing;
        pf_job_timescale  = n_pf_job_timescale;
        pf_job_base       = n_pf_job_base;
        pf_slot_odd       = n_pf_slot_odd;
        pf_even_column    = n_pf_even_column;
        pf_even_row       = n_pf_even_row;
        pf_even_done      = n_pf_even_done;
        pf_odd_column     = n_pf_odd_column;
        pf_odd_row        = n_pf_odd_row;
        pf_odd_done       = n_pf_odd_done;
        pf_lead           = n_pf_lead;
        pf_iteration_active   = n_pf_iteration_active;
        pf_iteration_step     = n_pf_iteration_step;
        pf_iteration_column   = n_pf_iteration_column;
        pf_replay_active      = n_pf_replay_active;
        pf_replay_timescale   = n_pf_replay_timescale;
        pf_replay_row         = n_pf_replay_row;
        pf_replay_timescale_done = n_pf_replay_timescale_done;
        pf_replay_scanning    = n_pf_replay_scanning;
        pf_scan_pair          = n_pf_scan_pair;
        pf_scan_done          = n_pf_scan_done;
        pf_prev_odd_mark      = n_pf_prev_odd_mark;
        pf_marked_count       = n_pf_marked_count;
        pf_marked_queue       = n_pf_marked_queue;
        pf_recompute_active   = n_pf_recompute_active;
        pf_recompute_step     = n_pf_recompute_step;
        pf_recompute_credit   = n_pf_recompute_credit;
        pf_recompute_column   = n_pf_recompute_column;
        pf_sum_done           = n_pf_sum_done;
        pf_result_valid       = n_pf_result_valid;
        pf_rec_valid          = n_pf_rec_valid;
        pf_rec_timescale      = n_pf_rec_timescale;
      end
      cycle++;
      return SCHEDULE_STEPPED;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Memory test
  // ---------------------------------------------------------------------------
  // March C- over one bank, one operation a cycle, solid background and then
  // alternating. The test of a selection ends with a drain of 4 cycles.
  localparam int BANKS             = 10;
  localparam int BANK_WORDS        = 512;
  localparam int MARCH_ELEMENTS    = 6;
  localparam int MARCH_OPERATIONS  = 10;
  localparam int BANK_TEST_CYCLES  = 2 * MARCH_OPERATIONS * BANK_WORDS;
  localparam int TEST_DRAIN_CYCLES = 4;

  function automatic string bank_name(int bank);
    case (bank)
      0:       return "sg_a0";
      1:       return "sg_a1";
      2:       return "sg_b0";
      3:       return "sg_b1";
      4:       return "sky0_0";
      5:       return "sky0_1";
      6:       return "sky1_0";
      7:       return "sky1_1";
      8:       return "sky2_0";
      9:       return "sky2_1";
      default: return "none";
    endcase
  endfunction

  function automatic int bank_index(string name);
    for (int k = 0; k < BANKS; k++)
      if (bank_name(k) == name)
        return k;
    return -1;
  endfunction

  function automatic longint memory_test_cycles(bit [BANKS-1:0] banks);
    return longint'(BANK_TEST_CYCLES) * longint'($countones(banks)) + longint'(TEST_DRAIN_CYCLES);
  endfunction

  // Elements 3 and 4 run down. An element reads its value, or -1 for none,
  // before it writes.
  function automatic bit march_down(int element);
    return element == 3 || element == 4;
  endfunction

  function automatic int march_read(int element);
    case (element)
      1, 3, 5: return 0;
      2, 4:    return 1;
      default: return -1;
    endcase
  endfunction

  function automatic int march_write(int element);
    case (element)
      0, 2, 4: return 0;
      1, 3:    return 1;
      default: return -1;
    endcase
  endfunction

  // D(v, b): bit i is v XOR (b AND i[0])
  function automatic word_t march_word(bit value, bit background);
    word_t pattern = background ? 64'hAAAA_AAAA_AAAA_AAAA : 64'h0;
    return value ? ~pattern : pattern;
  endfunction

  typedef enum int {FAULT_STUCK, FAULT_TRANSITION, FAULT_DECODER, FAULT_COUPLING, FAULT_CAPTURE} fault_kind_e;

  // A cell is a word and a bit of the array. value is the stuck value, 1 for
  // a cell that fails to rise and 0 for one that fails to fall, or the value
  // that a rising aggressor writes into its victim. A capture fault holds
  // one bit of the bank's read capture register, whatever the word.
  class memory_fault;
    fault_kind_e kind;
    int          bank;
    int          word;
    int          bit_index;
    bit          value;
    int          other_word;         // word that the address reaches, or the victim
    int          other_bit;

    function string describe();
      case (kind)
        FAULT_STUCK:
          return $sformatf("%s word %0d bit %0d stuck at %0d", bank_name(bank), word, bit_index, value);
        FAULT_TRANSITION:
          return $sformatf("%s word %0d bit %0d fails to %s", bank_name(bank), word, bit_index,
                           value ? "rise" : "fall");
        FAULT_DECODER:
          return $sformatf("%s address %0d reaches word %0d", bank_name(bank), word, other_word);
        FAULT_CAPTURE:
          return $sformatf("%s capture bit %0d stuck at %0d", bank_name(bank), bit_index, value);
        default:
          return $sformatf("%s word %0d bit %0d rising sets word %0d bit %0d to %0d", bank_name(bank),
                           word, bit_index, other_word, other_bit, value);
      endcase
    endfunction
  endclass

  // The cells of one bank with its faults. They start unknown and keep their
  // content from one test to the next, as the macro does.
  class march_bank;
    logic [63:0] cells [BANK_WORDS];
    memory_fault faults [$];

    function new();
      for (int a = 0; a < BANK_WORDS; a++)
        cells[a] = 'x;
    endfunction

    function int word_of(int address);
      foreach (faults[i])
        if (faults[i].kind == FAULT_DECODER && faults[i].word == address)
          return faults[i].other_word;
      return address;
    endfunction

    function void write(int address, word_t value);
      int          word = word_of(address);
      logic [63:0] old = cells[word];
      logic [63:0] stored = value;
      foreach (faults[i]) begin
        memory_fault f = faults[i];
        if (f.word != word)
          continue;
        if (f.kind == FAULT_STUCK)
          stored[f.bit_index] = f.value;
        if (f.kind == FAULT_TRANSITION && old[f.bit_index] === !f.value && stored[f.bit_index] === f.value)
          stored[f.bit_index] = old[f.bit_index];
      end
      cells[word] = stored;
      foreach (faults[i]) begin
        memory_fault f = faults[i];
        if (f.kind == FAULT_COUPLING && f.word == word && old[f.bit_index] === 1'b0 &&
            stored[f.bit_index] === 1'b1)
          cells[f.other_word][f.other_bit] = f.value;
      end
    endfunction

    function logic [63:0] read(int address);
      int          word = word_of(address);
      logic [63:0] value = cells[word];
      foreach (faults[i])
        if ((faults[i].kind == FAULT_STUCK && faults[i].word == word) || faults[i].kind == FAULT_CAPTURE)
          value[faults[i].bit_index] = faults[i].value;
      return value;
    endfunction
  endclass

  // The outcome of a test as its registers read after DONE. cycle is the
  // test's cycle of the first failing read, counted from the start.
  class memory_test_result;
    bit [BANKS-1:0] banks;
    bit [BANKS-1:0] fails = '0;
    bit             failed = 1'b0;
    int             element = 0;
    bit             background = 1'b0;
    int             bank = 0;
    int             address = 0;
    word_t          bits = '0;
    longint         cycle = -1;
    longint         cycles;

    function bit [31:0] status();
      bit [31:0] word = 32'h0000_0002;
      if (failed) begin
        word[2]     = 1'b1;
        word[6:4]   = 3'(element);
        word[7]     = background;
        word[11:8]  = 4'(bank);
        word[24:16] = 9'(address);
      end
      return word;
    endfunction

    function string describe();
      if (!failed)
        return $sformatf("pass in %0d cycles", cycles);
      return $sformatf("first failure %s address %0d element %0d background %0d bits 0x%016h, fails 0x%03h",
                       bank_name(bank), address, element, background, bits, fails);
    endfunction
  endclass

  class memory_test_reference;
    march_bank bank [BANKS];

    function new();
      for (int k = 0; k < BANKS; k++)
        bank[k] = new();
    endfunction

    function void add_fault(memory_fault f);
      bank[f.bank].faults.push_back(f);
    endfunction

    // The compare sees every bit of the read word against the expected one,
    // so an unknown bit counts as failing. With check set, the one read that
    // check_word names as MBIST_CHECK does (address, bank, element and
    // background) expects the complement.
    function memory_test_result run(bit [BANKS-1:0] banks, bit check = 1'b0, bit [31:0] check_word = '0);
      memory_test_result result = new();
      longint cycle = 0;
      result.banks = banks;
      result.cycles = memory_test_cycles(banks);
      for (int k = 0; k < BANKS; k++) begin
        if (!banks[k])
          continue;
        for (int b = 0; b < 2; b++)
          for (int e = 0; e < MARCH_ELEMENTS; e++)
            for (int step = 0; step < BANK_WORDS; step++) begin
              int address = march_down(e) ? BANK_WORDS - 1 - step : step;
              if (march_read(e) >= 0) begin
                logic [63:0] seen = bank[k].read(address);
                word_t expected = march_word(1'(march_read(e)), 1'(b));
                word_t differs;
                if (check && check_word[19:16] == k && check_word[8:0] == address &&
                    check_word[22:20] == e && check_word[23] == b)
                  expected = ~expected;
                for (int i = 0; i < 64; i++)
                  differs[i] = (seen[i] !== expected[i]);
                if (differs != 0) begin
                  result.fails[k] = 1'b1;
                  if (!result.failed) begin
                    result.failed     = 1'b1;
                    result.element    = e;
                    result.background = 1'(b);
                    result.bank       = k;
                    result.address    = address;
                    result.bits       = differs;
                    result.cycle      = cycle;
                  end
                end
                cycle++;
              end
              if (march_write(e) >= 0) begin
                bank[k].write(address, march_word(1'(march_write(e)), 1'(b)));
                cycle++;
              end
            end
      end
      return result;
    endfunction
  endclass

endpackage
