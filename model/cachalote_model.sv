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

    // triggers of one closing timescale, in raster order
    function int find_peaks(int t, ref bit [31:0] words [$], input longint n);
      int found = 0;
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
                if (sn < s && !(energy[s] > energy[sn]))
                  peak = 1'b0;
                if (sn > s && !(energy[s] >= energy[sn]))
                  peak = 1'b0;
              end
            end
          if (peak) begin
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
        if (result.closing[t])
          result.found[t] = find_peaks(t, result.trigger_words, n);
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

endpackage
