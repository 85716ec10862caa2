// -----------------------------------------------------------------------------
// latency_tb.sv             store port latencies against the reference model
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module latency_tb;
  import cachalote_model::*;

  // The sign-off bench drives the block, and this module watches the bank
  // pins and the causes of each access from outside it.
  cachalote_tb bench ();

  // ---------------------------------------------------------------------------
  // Banks and access classes
  // ---------------------------------------------------------------------------
  localparam int BANKS   = 10;
  localparam int WORDS   = 512;
  localparam int SLACK   = 16;
  localparam int REPORTS = 20;

  typedef enum int {
    EVENT_READ, EVENT_WRITE, PASS_READ, EXPORT_READ, FRAME_CLEAR,
    TEST_READ, TEST_WRITE, PEAK_READ, MARKER_WRITE, ENABLE_CLEAR, CAPTURE
  } class_e;

  localparam int CLASSES = 11;

  // exact figures must match on every access, bounds hold each access
  typedef enum int {EXACT, AT_MOST, AT_LEAST} rule_e;

  function automatic string bank_name(int bank);
    if (bank < 4)
      return $sformatf("sg_%s%0d", (bank < 2) ? "a" : "b", bank % 2);
    return $sformatf("sky%0d_%0d", (bank - 4) / 2, bank % 2);
  endfunction

  function automatic bit is_sky(int bank);
    return bank >= 4;
  endfunction

  function automatic bit applies(int bank, class_e kind);
    case (kind)
      EVENT_READ, EVENT_WRITE, PASS_READ, EXPORT_READ, FRAME_CLEAR: return !is_sky(bank);
      TEST_READ, TEST_WRITE, PEAK_READ, MARKER_WRITE:               return is_sky(bank);
      default:                                                       return 1'b1;
    endcase
  endfunction

  function automatic bit is_write(class_e kind);
    return kind inside {EVENT_WRITE, FRAME_CLEAR, TEST_WRITE, MARKER_WRITE, ENABLE_CLEAR};
  endfunction

  function automatic string cause_name(class_e kind);
    case (kind)
      EVENT_READ, EVENT_WRITE: return "fifo-pop";
      PASS_READ:               return "close";
      EXPORT_READ:             return "pass-start";
      FRAME_CLEAR:             return "last-pass";
      TEST_READ:               return "sky-value";
      TEST_WRITE:              return "test-read";
      PEAK_READ:               return "row-written";
      MARKER_WRITE:            return "marker-read";
      ENABLE_CLEAR:            return "enable";
      default:                 return "request";
    endcase
  endfunction

  function automatic rule_e rule_of(class_e kind);
    case (kind)
      EXPORT_READ: return AT_MOST;
      PEAK_READ:   return AT_LEAST;
      default:     return EXACT;
    endcase
  endfunction

  // +latency_fault=1 expects the event writes of sg_a1 one cycle late
  int fault = 0;

  initial
    if ($value$plusargs("latency_fault=%d", fault))
      ;

  function automatic int expected_of(int bank, class_e kind);
    int figure;
    case (kind)
      EVENT_READ:   figure = SHADOW_READ_CYCLE;
      EVENT_WRITE:  figure = SHADOW_WRITE_CYCLE;
      PASS_READ:    figure = PASS_START_DELAY;
      EXPORT_READ:  figure = EXPORT_LAG_MAX;
      FRAME_CLEAR:  figure = FROZEN_CLEAR_DELAY;
      TEST_READ:    figure = SKY_READ_CYCLE + (bank - 4) / 2;
      TEST_WRITE:   figure = SKY_WRITE_DELAY;
      PEAK_READ:    figure = PEAK_READ_MIN;
      MARKER_WRITE: figure = MARKER_WRITE_DELAY;
      ENABLE_CLEAR: figure = CLEAR_START_DELAY;
      default:      figure = BANK_READ_DELAY;
    endcase
    if (fault == 1 && bank == 1 && kind == EVENT_WRITE)
      figure++;
    return figure;
  endfunction

  // ---------------------------------------------------------------------------
  // Pins and causes
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0] pin_men;
  logic [BANKS-1:0] pin_wen;
  logic [8:0]       pin_addr  [BANKS];
  logic [63:0]      pin_din   [BANKS];
  logic [63:0]      bank_data [BANKS];

  `define LATENCY_BANK(K, NAME) \
    assign pin_men[K]   = bench.dut.NAME.u_macro.u_macro.A_MEN; \
    assign pin_wen[K]   = bench.dut.NAME.u_macro.u_macro.A_WEN; \
    assign pin_addr[K]  = bench.dut.NAME.u_macro.u_macro.A_ADDR; \
    assign pin_din[K]   = bench.dut.NAME.u_macro.u_macro.A_DIN; \
    assign bank_data[K] = bench.dut.NAME.rdata;

  `LATENCY_BANK(0, sg_a0)
  `LATENCY_BANK(1, sg_a1)
  `LATENCY_BANK(2, sg_b0)
  `LATENCY_BANK(3, sg_b1)
  `LATENCY_BANK(4, sky0_0)
  `LATENCY_BANK(5, sky0_1)
  `LATENCY_BANK(6, sky1_0)
  `LATENCY_BANK(7, sky1_1)
  `LATENCY_BANK(8, sky2_0)
  `LATENCY_BANK(9, sky2_1)

  `undef LATENCY_BANK

  // ---------------------------------------------------------------------------
  // Expected accesses, one queue for each bank and class
  // ---------------------------------------------------------------------------
  typedef struct {
    longint cause;       // cycle the latency counts from
    longint due;         // cycle the model gives
    longint offset;      // place of the access in its sweep or pass
    int     bank;
    int     addr;
    int     pixel;
    int     timescale;
    longint value;       // sky value of a test pipe read
    bit     last;        // last read of the last pass
    bit     check_data;
    word_t  data;
  } expect_t;

  // A class holds each queue, because Verilator 5.046 loses the pushes and
  // pops made through a variable index into an array of queues.
  class access_queue;
    expect_t items [$];

    function void add(expect_t entry);
      items.push_back(entry);
    endfunction

    function expect_t take();
      return items.pop_front();
    endfunction
  endclass

  access_queue pending [BANKS * CLASSES];
  expect_t     export_queue [$];

  initial
    for (int i = 0; i < BANKS * CLASSES; i++)
      pending[i] = new();

  // figures per bank and class
  longint checked   [BANKS][CLASSES];
  longint failed    [BANKS][CLASSES];
  longint low       [BANKS][CLASSES];
  longint high      [BANKS][CLASSES];
  longint unmatched [BANKS][2];
  int     reports = 0;

  // bank contents as the pins wrote them
  word_t  image      [BANKS][WORDS];
  bit     known      [BANKS][WORDS];
  longint read_cycle [BANKS][WORDS];
  longint written_in [BANKS][WORDS];      // frame of the last test pipe write

  // event counts in pixel order, as the model adds them
  word_t  logical [2][PIXELS];

  // test pipe progress for the row rule of the peak finder
  longint row_cycle [TIMESCALES][SIDE];
  longint frame_count = 0;

  // read data checks
  typedef struct {
    longint request;
    int     bank;
    bit     known;
    word_t  data;
  } capture_t;

  capture_t captures [$];
  word_t    data_history [BANKS][4];

  longint cycle = 0;
  int     lanes = 0;
  int     passes = 0;
  longint pass_begin = -1;
  bit     export_on = 1'b0;
  bit     stream_stalled = 1'b0;
  bit     enable_q = 1'b0;
  bit     export_this_cycle = 1'b0;

  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  function automatic void report(string text);
    reports++;
    if (reports <= REPORTS)
      $display("LATENCY ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void push(int bank, class_e kind, expect_t entry);
    pending[bank * CLASSES + int'(kind)].add(entry);
  endfunction

  // returns 1 when the figure breaks the model's
  function automatic bit record(int bank, class_e kind, longint figure);
    int expected = expected_of(bank, kind);
    bit good;
    checked[bank][kind]++;
    if (checked[bank][kind] == 1 || figure < low[bank][kind])
      low[bank][kind] = figure;
    if (checked[bank][kind] == 1 || figure > high[bank][kind])
      high[bank][kind] = figure;
    case (rule_of(kind))
      AT_MOST:  good = (figure <= expected);
      AT_LEAST: good = (figure >= expected);
      default:  good = (figure == expected);
    endcase
    if (!good) begin
      failed[bank][kind]++;
      report($sformatf("%s %s after %s: %0d cycles, the model gives %0d", bank_name(bank),
                       is_write(kind) ? "write" : "read", cause_name(kind), figure, expected));
    end
    return !good;
  endfunction

  // an access already failed on its cycle is counted once
  function automatic void data_error(int bank, class_e kind, word_t seen, word_t wanted, int addr,
                                     bit counted);
    if (!counted)
      failed[bank][kind]++;
    report($sformatf("%s %s after %s at address %0d wrote %h, the model gives %h", bank_name(bank),
                     is_write(kind) ? "write" : "read", cause_name(kind), addr, seen, wanted));
  endfunction

  initial
    for (int b = 0; b < BANKS; b++)
      for (int a = 0; a < WORDS; a++) begin
        known[b][a] = 1'b0;
        read_cycle[b][a] = -1;
        written_in[b][a] = -1;
      end

  // ---------------------------------------------------------------------------
  // Causes
  // ---------------------------------------------------------------------------
  function automatic void enable_taken();
    for (int b = 0; b < BANKS; b++)
      for (int a = 0; a < WORDS; a++) begin
        expect_t entry;
        entry.cause      = cycle;
        entry.offset     = a;
        entry.due        = cycle + CLEAR_START_DELAY + a;
        entry.addr       = a;
        entry.check_data = 1'b1;
        entry.data       = '0;
        push(b, ENABLE_CLEAR, entry);
      end
    for (int pair = 0; pair < 2; pair++)
      for (int j = 0; j < PIXELS; j++)
        logical[pair][j] = '0;
  endfunction

  function automatic void event_taken(bit [21:0] head, bit pair);
    int     pixel = int'(head[9:0]);
    int     band = band_of(head[21:10], bench.dut.cfg.band_edge);
    int     bank = 2 * int'(pair) + (pixel % 2);
    bit     overflow = 1'b0;
    expect_t entry;
    if (band < 0)
      return;
    logical[pair][pixel] = shadow_add(logical[pair][pixel], band, overflow);
    entry.cause      = cycle;
    entry.offset     = 0;
    entry.addr       = pixel / 2;
    entry.check_data = 1'b0;
    entry.due        = cycle + SHADOW_READ_CYCLE;
    push(bank, EVENT_READ, entry);
    entry.due        = cycle + SHADOW_WRITE_CYCLE;
    entry.check_data = 1'b1;
    entry.data       = logical[pair][pixel];
    push(bank, EVENT_WRITE, entry);
  endfunction

  // every read of every pass, and the export when it is armed
  function automatic void window_closed(bit frozen, bit export_armed);
    for (int p = 0; p < passes; p++)
      for (int k = 0; k < PASS_CYCLES; k++) begin
        int pixel = ((k - p * lanes) % PIXELS + PIXELS) % PIXELS;
        expect_t entry;
        entry.cause      = cycle;
        entry.offset     = longint'(PASS_CYCLES) * p + k;
        entry.due        = cycle + pass_read_cycle(p, k);
        entry.addr       = pixel / 2;
        entry.pixel      = pixel;
        entry.last       = (p == passes - 1) && (k == PASS_CYCLES - 1);
        entry.check_data = 1'b0;
        push(2 * int'(frozen) + (pixel % 2), PASS_READ, entry);
      end
    pass_begin = -1;
    stream_stalled = 1'b0;
    export_queue.delete();
    export_on = export_armed;
    if (export_armed)
      for (int j = 0; j < PIXELS; j++) begin
        expect_t entry;
        entry.cause      = -1;
        entry.offset     = EXPORT_PIXEL_CYCLES * j;
        entry.due        = -1;
        entry.addr       = j / 2;
        entry.bank       = 2 * int'(frozen) + (j % 2);
        entry.pixel      = j;
        entry.check_data = 1'b0;
        export_queue.push_back(entry);
      end
  endfunction

  function automatic void last_pass_read(int bank);
    int first = bank - (bank % 2);
    for (int b = first; b < first + 2; b++)
      for (int a = 0; a < WORDS; a++) begin
        expect_t entry;
        entry.cause      = cycle;
        entry.offset     = a;
        entry.due        = cycle + FROZEN_CLEAR_DELAY + a;
        entry.addr       = a;
        entry.check_data = 1'b1;
        entry.data       = '0;
        push(b, FRAME_CLEAR, entry);
      end
  endfunction

  function automatic void sky_value_out(int pixel, longint value);
    for (int t = 0; t < TIMESCALES; t++) begin
      expect_t entry;
      entry.cause      = cycle;
      entry.offset     = 0;
      entry.due        = cycle + SKY_READ_CYCLE + t;
      entry.addr       = pixel / 2;
      entry.pixel      = pixel;
      entry.timescale  = t;
      entry.value      = value;
      entry.check_data = 1'b0;
      push(4 + 2 * t + (pixel % 2), TEST_READ, entry);
    end
  endfunction

  function automatic void frame_started();
    frame_count++;
    for (int t = 0; t < TIMESCALES; t++)
      for (int r = 0; r < SIDE; r++)
        row_cycle[t][r] = -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Matching an access to its cause
  // ---------------------------------------------------------------------------
  // The head of each queue of the bank that names this address is a
  // candidate, and the one due nearest to this cycle takes the access.
  function automatic int pick(int bank, bit write, int addr);
    int     best = -1;
    longint best_distance = 0;
    for (int kind = 0; kind < CLASSES; kind++) begin
      int index = bank * CLASSES + kind;
      if (is_write(class_e'(kind)) != write || pending[index].items.size() == 0)
        continue;
      if (pending[index].items[0].addr == addr) begin
        longint distance = cycle - pending[index].items[0].due;
        if (distance < 0)
          distance = -distance;
        if (best < 0 || distance < best_distance) begin
          best = kind;
          best_distance = distance;
        end
      end
    end
    return best;
  endfunction

  function automatic bit export_fits(int bank, int addr);
    return export_on && export_queue.size() > 0 && export_queue[0].bank == bank &&
           export_queue[0].addr == addr;
  endfunction

  function automatic void bank_read(int bank, int addr, bit partner_read);
    int kind = pick(bank, 1'b0, addr);
    capture_t capture;

    capture.request = cycle;
    capture.bank    = bank;
    capture.known   = known[bank][addr];
    capture.data    = image[bank][addr];
    captures.push_back(capture);
    read_cycle[bank][addr] = cycle;

    // The correlator reads one bank of the frozen pair in every cycle of a
    // pass, so an export read is the second read of the pair in its cycle.
    if (!is_sky(bank) && pass_begin >= 0 && partner_read && !export_this_cycle &&
        export_fits(bank, addr)) begin
      expect_t entry = export_queue.pop_front();
      export_this_cycle = 1'b1;
      if (!stream_stalled)
        void'(record(bank, EXPORT_READ, cycle - pass_begin - entry.offset));
      if (export_queue.size() == 0)
        export_on = 1'b0;
      return;
    end

    if (kind < 0) begin
      if (is_sky(bank)) begin
        int timescale = (bank - 4) / 2;
        int pixel = 2 * addr + (bank % 2);
        longint done = row_cycle[timescale][pixel / SIDE];
        if (written_in[bank][addr] != frame_count || done < 0) begin
          failed[bank][PEAK_READ]++;
          checked[bank][PEAK_READ]++;
          report($sformatf("%s peak read of pixel %0d before its row was written", bank_name(bank),
                           pixel));
        end else begin
          void'(record(bank, PEAK_READ, cycle - done));
        end
      end else begin
        unmatched[bank][0]++;
        report($sformatf("%s read of address %0d has no cause", bank_name(bank), addr));
      end
      return;
    end

    begin
      int      index = bank * CLASSES + kind;
      expect_t entry = pending[index].take();
      void'(record(bank, class_e'(kind), cycle - entry.cause - entry.offset));

      if (kind == PASS_READ && entry.offset == 0)
        pass_begin = cycle;
      if (kind == PASS_READ && entry.last)
        last_pass_read(bank);

      // the test pipe writes what the model makes of the word it read
      if (kind == TEST_READ) begin
        expect_t write_entry;
        bit      saturated = 1'b0;
        int      t = entry.timescale;
        write_entry.cause      = cycle;
        write_entry.offset     = 0;
        write_entry.due        = cycle + SKY_WRITE_DELAY;
        write_entry.addr       = addr;
        write_entry.pixel      = entry.pixel;
        write_entry.timescale  = t;
        write_entry.check_data = known[bank][addr];
        write_entry.data       = test_step(image[bank][addr], entry.value,
                                           bench.dut.frame_first[t], bench.dut.frame_closing[t],
                                           bench.dut.cfg.excess_m2[t], bench.dut.cfg.var_floor[t],
                                           saturated);
        push(bank, TEST_WRITE, write_entry);
      end
    end
  endfunction

  function automatic void bank_write(int bank, int addr, word_t data);
    int kind = pick(bank, 1'b1, addr);

    if (kind < 0) begin
      if (is_sky(bank)) begin
        // a marker clear rewrites a flagged word it read, without the flag
        word_t  wanted = {1'b0, image[bank][addr][62:0]};
        longint figure = (read_cycle[bank][addr] < 0) ? -1 : cycle - read_cycle[bank][addr];
        bit     counted = record(bank, MARKER_WRITE, figure);
        if (!known[bank][addr] || image[bank][addr][63] !== 1'b1 || data !== wanted)
          data_error(bank, MARKER_WRITE, data, wanted, addr, counted);
      end else begin
        unmatched[bank][1]++;
        report($sformatf("%s write of address %0d has no cause", bank_name(bank), addr));
      end
    end else begin
      int      index = bank * CLASSES + kind;
      expect_t entry = pending[index].take();
      bit      counted = record(bank, class_e'(kind), cycle - entry.cause - entry.offset);
      if (entry.check_data && data !== entry.data)
        data_error(bank, class_e'(kind), data, entry.data, addr, counted);

      if (kind == TEST_WRITE) begin
        written_in[bank][addr] = frame_count;
        if (entry.pixel % SIDE == SIDE - 1)
          row_cycle[entry.timescale][entry.pixel / SIDE] = cycle;
      end
      if (kind == FRAME_CLEAR || (kind == ENABLE_CLEAR && !is_sky(bank)))
        logical[bank / 2][2 * addr + (bank % 2)] = '0;
    end

    image[bank][addr] = data;
    known[bank][addr] = !$isunknown(data);
  endfunction

  // Read data is valid two cycles after the request. A miss is looked for
  // one cycle either side so that a wrong figure is reported as such.
  function automatic void capture_due();
    while (captures.size() > 0 && captures[0].request + BANK_READ_DELAY + 1 <= cycle) begin
      capture_t capture = captures.pop_front();
      int       bank = capture.bank;
      int       back = int'(cycle - capture.request);
      int       figure = -1;
      if (!capture.known)
        continue;
      if (data_history[bank][back - BANK_READ_DELAY] === capture.data)
        figure = BANK_READ_DELAY;
      else if (data_history[bank][back - BANK_READ_DELAY + 1] === capture.data)
        figure = BANK_READ_DELAY - 1;
      else if (data_history[bank][back - BANK_READ_DELAY - 1] === capture.data)
        figure = BANK_READ_DELAY + 1;
      if (figure < 0) begin
        checked[bank][CAPTURE]++;
        failed[bank][CAPTURE]++;
        report($sformatf("%s read data %h, the model gives %h", bank_name(bank),
                         data_history[bank][back - BANK_READ_DELAY], capture.data));
      end else begin
        void'(record(bank, CAPTURE, figure));
      end
    end
  endfunction

  // expected accesses that never came
  function automatic void overdue();
    for (int bank = 0; bank < BANKS; bank++)
      for (int kind = 0; kind < CLASSES; kind++) begin
        int index = bank * CLASSES + kind;
        while (pending[index].items.size() > 0 && pending[index].items[0].due + SLACK < cycle) begin
          expect_t entry = pending[index].take();
          checked[bank][kind]++;
          failed[bank][kind]++;
          report($sformatf("%s %s after %s at address %0d due in cycle %0d never came", bank_name(bank),
                           is_write(class_e'(kind)) ? "write" : "read", cause_name(class_e'(kind)),
                           entry.addr, entry.due));
        end
      end
    if (export_on && pass_begin >= 0 && !stream_stalled && export_queue.size() > 0 &&
        pass_begin + export_queue[0].offset + EXPORT_LAG_MAX + SLACK < cycle) begin
      int bank = export_queue[0].bank;
      checked[bank][EXPORT_READ]++;
      failed[bank][EXPORT_READ]++;
      report($sformatf("%s export read of address %0d never came", bank_name(bank),
                       export_queue[0].addr));
      export_queue.delete();
      export_on = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Sampling, in the middle of each core cycle
  // ---------------------------------------------------------------------------
  always @(posedge bench.core_clk) begin
    cycle <= cycle + 1;
    if (bench.trg_ready !== 1'b1)
      stream_stalled <= 1'b1;
  end

  always @(negedge bench.core_clk) begin
    if (lanes == 0) begin
      lanes  = $bits(bench.dut.mask_taps);
      passes = (PIXELS + lanes - 1) / lanes;
    end

    for (int b = 0; b < BANKS; b++) begin
      for (int i = 3; i > 0; i--)
        data_history[b][i] = data_history[b][i - 1];
      data_history[b][0] = bank_data[b];
    end

    if (bench.dut.rst_n !== 1'b1) begin
      for (int i = 0; i < BANKS * CLASSES; i++)
        pending[i].items.delete();
      export_queue.delete();
      captures.delete();
      export_on = 1'b0;
      enable_q = 1'b0;
    end else begin
      // causes in this cycle
      if (bench.dut.cfg.enable === 1'b1 && !enable_q)
        enable_taken();
      enable_q = (bench.dut.cfg.enable === 1'b1);

      if (bench.dut.pop === 1'b1 && bench.dut.window_open === 1'b1)
        event_taken(bench.dut.head_data, bench.dut.acc_pair);

      if (bench.dut.window_close === 1'b1)
        window_closed(bench.dut.acc_pair, bench.dut.cfg.export_arm === 1'b1);

      if (bench.dut.exp_cut === 1'b1) begin
        export_queue.delete();
        export_on = 1'b0;
      end

      if (bench.dut.frame_start === 1'b1)
        frame_started();

      if (bench.dut.sky_valid === 1'b1)
        sky_value_out(int'(bench.dut.sky_pixel), longint'(signed'(bench.dut.sky_value)));

      // accesses in this cycle, reads first
      export_this_cycle = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        automatic bit partner = (pin_men[b ^ 1] === 1'b1) && (pin_wen[b ^ 1] === 1'b0);
        if ($isunknown(pin_men[b]) || (pin_men[b] === 1'b1 && $isunknown({pin_wen[b], pin_addr[b]})))
          report($sformatf("%s request unknown", bank_name(b)));
        else if (pin_men[b] === 1'b1 && pin_wen[b] === 1'b0)
          bank_read(b, int'(pin_addr[b]), partner);
      end
      for (int b = 0; b < BANKS; b++)
        if (pin_men[b] === 1'b1 && pin_wen[b] === 1'b1)
          bank_write(b, int'(pin_addr[b]), pin_din[b]);

      capture_due();
      overdue();
    end
  end

  // ---------------------------------------------------------------------------
  // Report at the end of the run
  // ---------------------------------------------------------------------------
  final begin
    automatic int lines_failed = 0;
    for (int b = 0; b < BANKS; b++)
      for (int kind = 0; kind < CLASSES; kind++) begin
        automatic class_e k = class_e'(kind);
        automatic string  figure;
        automatic string  expected;
        if (!applies(b, k))
          continue;
        if (checked[b][kind] == 0)
          figure = "-";
        else if (low[b][kind] == high[b][kind])
          figure = $sformatf("%0d", low[b][kind]);
        else
          figure = $sformatf("%0d..%0d", low[b][kind], high[b][kind]);
        case (rule_of(k))
          AT_MOST:  expected = $sformatf("<=%0d", expected_of(b, k));
          AT_LEAST: expected = $sformatf(">=%0d", expected_of(b, k));
          default:  expected = $sformatf("%0d", expected_of(b, k));
        endcase
        if (checked[b][kind] == 0 || failed[b][kind] != 0)
          lines_failed++;
        $display("LATENCY %s %s %s %s expected %s checked %0d failed %0d", pad(bank_name(b), 6),
                 pad(is_write(k) ? "write" : "read", 5), pad(cause_name(k), 11), pad(figure, 7),
                 pad(expected, 4), checked[b][kind], failed[b][kind]);
      end
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < 2; w++)
        if (unmatched[b][w] != 0) begin
          lines_failed++;
          $display("LATENCY %s %s no-cause    %0d accesses", pad(bank_name(b), 6),
                   pad(w ? "write" : "read", 5), unmatched[b][w]);
        end
    if (!bench.finishing || bench.errors != 0) begin
      lines_failed++;
      $display("LATENCY run ended %s with %0d bench errors", bench.finishing ? "normally" : "early",
               bench.errors);
    end
    $display("LATENCY %0d cycles watched, %0d lines failed", cycle, lines_failed);
    if (lines_failed == 0 && reports == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL");
  end

endmodule
