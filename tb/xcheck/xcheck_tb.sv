// -----------------------------------------------------------------------------
// xcheck_tb.sv              no unknown outputs after reset, four-state
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module xcheck_tb;

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------
  // +release names the reset released last and alone, which is pulsed alone
  // once more later on. +fault=core_reset never asserts core_rst_n, so the
  // core flops stay unknown and the check must fail.
  string   release_name = "together";
  string   fault_name   = "none";
  bit      frame_run    = 1'b0;
  int      stimulus_errors = 0;
  bit      done = 1'b0;

  initial begin
    string text;
    if ($value$plusargs("release=%s", text))
      release_name = text;
    if ($value$plusargs("fault=%s", text))
      fault_name = text;
    frame_run = $test$plusargs("frame");
    if (!(release_name inside {"together", "core", "fe", "ahb"})) begin
      $display("XCHECK ERROR unknown +release=%s", release_name);
      $display("XCHECK FAIL");
      $finish;
    end
    if (!(fault_name inside {"none", "core_reset"})) begin
      $display("XCHECK ERROR unknown +fault=%s", fault_name);
      $display("XCHECK FAIL");
      $finish;
    end
  end

  function automatic void stimulus_fail(string text);
    stimulus_errors++;
    $display("XCHECK ERROR %0.3f ns %s", $realtime, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  localparam realtime CORE_HALF = 4.348;
  localparam realtime FE_HALF   = 12.5;
  localparam realtime AHB_HALF  = 10.0;
  localparam realtime CORE_PERIOD = 2.0 * CORE_HALF;
  localparam realtime FE_PERIOD   = 2.0 * FE_HALF;
  localparam realtime AHB_PERIOD  = 2.0 * AHB_HALF;

  logic core_clk = 1'b0;
  logic fe_clk   = 1'b0;
  logic ahb_clk  = 1'b0;

  initial begin
    #1.3;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    #3.1;
    forever #(FE_HALF) fe_clk = ~fe_clk;
  end

  initial begin
    #7.7;
    forever #(AHB_HALF) ahb_clk = ~ahb_clk;
  end

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  // The resets start unknown and are driven at time 0, so that their
  // assertion is an edge that the asynchronous clears see.
  logic        core_rst_n;
  logic        fe_rst_n;
  logic        ahb_rst_n;

  logic [31:0] evt_data  = '0;
  logic        evt_valid = 1'b0;
  logic        evt_ready;

  logic        hsel   = 1'b0;
  logic [11:0] haddr  = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize  = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        data_phase = 1'b0;

  logic [31:0] trg_data;
  logic        trg_valid;
  logic        trg_last;
  logic        trg_ready = 1'b1;

  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in   = '0;
  logic [7:0]  scan_out;

  // The only slave on the bus. hready stays known even if hreadyout is not,
  // so that every input of the block is known.
  assign hready = data_phase ? (hreadyout === 1'b1) : 1'b1;

  cachalote dut (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .fe_clk    (fe_clk),
    .fe_rst_n  (fe_rst_n),
    .ahb_clk   (ahb_clk),
    .ahb_rst_n (ahb_rst_n),
    .evt_data  (evt_data),
    .evt_valid (evt_valid),
    .evt_ready (evt_ready),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .trg_data  (trg_data),
    .trg_valid (trg_valid),
    .trg_last  (trg_last),
    .trg_ready (trg_ready),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Watches
  // ---------------------------------------------------------------------------
  // Every control output has a value while its resets are asserted, so each
  // is checked from the first cycle of its clock. hrdata is never unknown
  // after ahb_rst_n, and trg_data is checked while trg_valid is 1.
  localparam int REQUIRED_FROM = 1;

  xcheck_watch w_evt_ready (.clk(fe_clk),  .value(evt_ready), .qualify(1'b1), .required_from(REQUIRED_FROM));
  xcheck_watch w_hreadyout (.clk(ahb_clk), .value(hreadyout), .qualify(1'b1), .required_from(REQUIRED_FROM));
  xcheck_watch w_hresp     (.clk(ahb_clk), .value(hresp),     .qualify(1'b1), .required_from(REQUIRED_FROM));
  xcheck_watch w_trg_valid (.clk(core_clk), .value(trg_valid), .qualify(1'b1), .required_from(REQUIRED_FROM));
  xcheck_watch w_trg_last  (.clk(core_clk), .value(trg_last),  .qualify(1'b1), .required_from(REQUIRED_FROM));
  xcheck_watch w_scan_out0 (.clk(core_clk), .value(scan_out[0]), .qualify(1'b1), .required_from(REQUIRED_FROM));
  xcheck_watch w_scan_out1 (.clk(core_clk), .value(scan_out[1]), .qualify(1'b1), .required_from(REQUIRED_FROM));
  xcheck_watch w_scan_out2 (.clk(core_clk), .value(scan_out[2]), .qualify(1'b1), .required_from(REQUIRED_FROM));
  xcheck_watch w_scan_out3 (.clk(core_clk), .value(scan_out[3]), .qualify(1'b1), .required_from(REQUIRED_FROM));
  xcheck_watch w_scan_out4 (.clk(core_clk), .value(scan_out[4]), .qualify(1'b1), .required_from(REQUIRED_FROM));
  xcheck_watch w_scan_out5 (.clk(core_clk), .value(scan_out[5]), .qualify(1'b1), .required_from(REQUIRED_FROM));
  xcheck_watch w_scan_out6 (.clk(fe_clk),  .value(scan_out[6]), .qualify(1'b1), .required_from(REQUIRED_FROM));
  xcheck_watch w_scan_out7 (.clk(ahb_clk), .value(scan_out[7]), .qualify(1'b1), .required_from(REQUIRED_FROM));
  xcheck_watch #(.WIDTH(32)) w_hrdata (.clk(ahb_clk), .value(hrdata), .qualify(1'b1),
                                       .required_from(REQUIRED_FROM));
  xcheck_watch #(.WIDTH(32)) w_trg_data (.clk(core_clk), .value(trg_data), .qualify(trg_valid),
                                         .required_from(REQUIRED_FROM));

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  localparam realtime CORE_RESET_MIN = 8.0 * CORE_PERIOD + 4.0 * FE_PERIOD + 4.0 * AHB_PERIOD;
  localparam realtime FE_RESET_MIN   = 4.0 * FE_PERIOD + 8.0 * CORE_PERIOD;
  localparam realtime AHB_RESET_MIN  = 4.0 * AHB_PERIOD + 8.0 * CORE_PERIOD;

  // the reset released last is held this much longer than the others
  localparam realtime HELD_ALONE = 40.0 * FE_PERIOD;

  realtime core_release = 0.0;
  realtime fe_release   = 0.0;
  realtime ahb_release  = 0.0;
  realtime core_power_on = 0.0;
  realtime fe_power_on   = 0.0;
  realtime ahb_power_on  = 0.0;
  bit      core_out     = 1'b0;
  bit      fe_out       = 1'b0;
  bit      ahb_out      = 1'b0;

  task automatic release_core();
    core_rst_n = 1'b1;
    core_release = $realtime;
    core_out = 1'b1;
  endtask

  task automatic release_fe();
    fe_rst_n = 1'b1;
    fe_release = $realtime;
    fe_out = 1'b1;
  endtask

  // the fabric releases its reset just after an ahb_clk edge
  task automatic release_ahb();
    @(posedge ahb_clk);
    #0.5;
    ahb_rst_n = 1'b1;
    ahb_release = $realtime;
    ahb_out = 1'b1;
  endtask

  task automatic wait_until(realtime due);
    if (due > $realtime)
      #(due - $realtime);
  endtask

  // The fault is read here again, because the order of the initial blocks at
  // time 0 is free and a core_rst_n pulse of zero length would clear flops.
  initial begin
    string text;
    bit    core_held_high;
    core_held_high = $value$plusargs("fault=%s", text) && text == "core_reset";
    core_rst_n = core_held_high ? 1'b1 : 1'b0;
    fe_rst_n   = 1'b0;
    ahb_rst_n  = 1'b0;
  end

  // every reset released, the last one `release_name`
  task automatic power_on_resets();
    realtime last;
    last = CORE_RESET_MIN + 1.0;
    if (release_name != "together")
      last += HELD_ALONE;
    fork
      begin
        if (release_name == "together")
          wait_until(CORE_RESET_MIN);
        else if (release_name == "ahb")
          wait_until(last);
        else
          wait_until(AHB_RESET_MIN);
        release_ahb();
      end
      begin
        wait_until((release_name == "fe") ? last : FE_RESET_MIN + 0.01);
        if (release_name == "together")
          wait (ahb_out);
        release_fe();
      end
      begin
        wait_until((release_name == "core") ? last : CORE_RESET_MIN + 0.01);
        if (release_name == "together")
          wait (ahb_out);
        if (fault_name == "core_reset")
          core_out = 1'b1;
        else
          release_core();
      end
    join
    core_power_on = core_release;
    fe_power_on   = fe_release;
    ahb_power_on  = ahb_release;
  endtask

  // the named reset alone, at its minimum length, while the others run
  task automatic pulse_alone(string name);
    realtime start;
    @(negedge core_clk);
    #1.7;
    start = $realtime;
    case (name)
      "core": begin
        core_rst_n = 1'b0;
        core_out = 1'b0;
        wait_until(start + CORE_RESET_MIN + 0.01);
        release_core();
      end
      "fe": begin
        fe_rst_n = 1'b0;
        fe_out = 1'b0;
        wait_until(start + FE_RESET_MIN + 0.01);
        release_fe();
      end
      default: begin
        ahb_rst_n = 1'b0;
        ahb_out = 1'b0;
        wait_until(start + AHB_RESET_MIN);
        release_ahb();
      end
    endcase
    $display("XCHECK NOTE %0.3f ns %s reset pulsed alone for %0.3f ns", $realtime, name, $realtime - start);
  endtask

  // ---------------------------------------------------------------------------
  // AHB master
  // ---------------------------------------------------------------------------
  localparam int AHB_TIMEOUT = 64;

  localparam bit [11:0] A_CTRL    = 12'h000;
  localparam bit [11:0] A_STATUS  = 12'h004;
  localparam bit [11:0] A_FRAME   = 12'h008;
  localparam bit [11:0] A_DROPPED = 12'h00C;
  localparam bit [11:0] A_MASKPTR = 12'h014;
  localparam bit [11:0] A_WINDOW  = 12'h020;
  localparam bit [11:0] A_STACK   = 12'h024;
  localparam bit [11:0] A_OVERRUN = 12'h010;
  localparam bit [11:0] A_EDGE0   = 12'h030;
  localparam bit [11:0] A_MASK    = 12'h080;
  localparam bit [11:0] A_NOWHERE = 12'h0FC;

  int ahb_transfers = 0;

  // One transfer, address phase then data phase. Inputs change at the
  // falling edge.
  task automatic ahb_access(input bit write, input bit [11:0] addr, input bit [31:0] value,
                            input bit [2:0] size, output bit error, output logic [31:0] data);
    int waits = 0;
    @(negedge ahb_clk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = addr;
    hwrite = write;
    hsize  = size;
    @(posedge ahb_clk);
    @(negedge ahb_clk);
    data_phase = 1'b1;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = write ? value : 32'h0;
    forever begin
      @(posedge ahb_clk);
      if (hreadyout === 1'b1)
        break;
      waits++;
      if (waits > AHB_TIMEOUT) begin
        stimulus_fail($sformatf("AHB %s 0x%03h: no response in %0d cycles (hreadyout %b)",
                                write ? "write" : "read", addr, AHB_TIMEOUT, hreadyout));
        break;
      end
    end
    error = (hresp === 1'b1);
    data  = hrdata;
    @(negedge ahb_clk);
    data_phase = 1'b0;
    ahb_transfers++;
  endtask

  task automatic expect_read(bit [11:0] addr, bit error_expected, logic [31:0] expected,
                             logic [31:0] field = 32'hFFFF_FFFF, input bit [2:0] size = 3'd2);
    bit          error;
    logic [31:0] data;
    ahb_access(1'b0, addr, 32'h0, size, error, data);
    if (error != error_expected)
      stimulus_fail($sformatf("AHB read 0x%03h: %s, expected %s", addr,
                              error ? "ERROR" : "OKAY", error_expected ? "ERROR" : "OKAY"));
    else if (!error && (data & field) !== (expected & field))
      stimulus_fail($sformatf("AHB read 0x%03h: 0x%08h, expected 0x%08h", addr, data & field, expected & field));
  endtask

  task automatic expect_write(bit [11:0] addr, bit [31:0] value, bit error_expected);
    bit          error;
    logic [31:0] data;
    ahb_access(1'b1, addr, value, 3'd2, error, data);
    if (error != error_expected)
      stimulus_fail($sformatf("AHB write 0x%03h: %s, expected %s", addr,
                              error ? "ERROR" : "OKAY", error_expected ? "ERROR" : "OKAY"));
  endtask

  // polls a STATUS bit until it reads `level`
  task automatic wait_status(int bit_index, bit level, int tries);
    bit          error;
    logic [31:0] data;
    repeat (tries) begin
      ahb_access(1'b0, A_STATUS, 32'h0, 3'd2, error, data);
      if (!error && data[bit_index] === level)
        return;
      repeat (8) @(posedge ahb_clk);
    end
    stimulus_fail($sformatf("STATUS bit %0d did not read %0d", bit_index, level));
  endtask

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  localparam int EVENT_TIMEOUT = 200;

  int events_taken = 0;

  // one event offered until taken, or given up after the timeout
  task automatic send_event(bit [9:0] pixel, bit [11:0] channel, output bit taken);
    int waits = 0;
    taken = 1'b0;
    @(negedge fe_clk);
    evt_valid = 1'b1;
    evt_data  = {10'h2A5, channel, pixel};
    forever begin
      @(posedge fe_clk);
      if (evt_ready === 1'b1) begin
        taken = 1'b1;
        events_taken++;
        break;
      end
      waits++;
      if (waits > EVENT_TIMEOUT)
        break;
    end
    @(negedge fe_clk);
    evt_valid = 1'b0;
    evt_data  = '0;
  endtask

  task automatic send_events(int count, bit [11:0] channel_base);
    bit taken;
    for (int i = 0; i < count; i++) begin
      send_event(10'((i * 37 + 5) % 1024), channel_base + 12'(i % 8), taken);
      if (!taken)
        stimulus_fail($sformatf("event %0d not taken in %0d fe_clk cycles", i, EVENT_TIMEOUT));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  localparam bit [11:0] EDGE0_VALUE = 12'd16;

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // registers, mask load, a short enable with events, and a stop
  task automatic traffic();
    bit taken;

    // reset values and refused transfers
    expect_read(A_CTRL, 1'b0, 32'h0);
    expect_read(A_STATUS, 1'b0, 32'h0);
    expect_read(A_WINDOW, 1'b0, 32'h0007_04E0);
    expect_read(A_FRAME, 1'b0, 32'h0);
    expect_read(A_NOWHERE, 1'b1, 32'h0);
    expect_read(A_STATUS, 1'b1, 32'h0, 32'hFFFF_FFFF, 3'd1);
    expect_write(A_STATUS, 32'h1, 1'b1);
    expect_write(A_STACK, 32'h0, 1'b1);
    expect_write(A_EDGE0, 32'(EDGE0_VALUE), 1'b0);
    expect_read(A_EDGE0, 1'b0, 32'(EDGE0_VALUE));

    // mask ring, written whole as a core reset leaves it unknown
    for (int i = 0; i < 32; i++)
      expect_write(A_MASK, 32'h9E37_79B9 * (i + 1), 1'b0);
    expect_read(A_MASKPTR, 1'b0, 32'h0);

    // events while stopped are drained and discarded
    send_events(12, 12'd100);
    core_cycles(100);

    // short run, half of the events below EDGE0 and so dropped
    expect_write(A_CTRL, 32'h1, 1'b0);
    wait_status(2, 1'b1, 40);
    send_events(16, 12'd200);
    send_events(16, 12'd0);
    core_cycles(200);
    expect_read(A_DROPPED, 1'b0, 32'd16);
    expect_read(A_FRAME, 1'b0, 32'h0);

    // stop and wait for idle
    expect_write(A_CTRL, 32'h0, 1'b0);
    wait_status(0, 1'b0, 40);
    expect_read(A_STATUS, 1'b0, 32'h0, 32'h0000_0007);
  endtask

  // short traffic after one reset alone
  task automatic traffic_after(string name);
    if (name == "core") begin
      expect_read(A_CTRL, 1'b0, 32'h0);
      expect_read(A_EDGE0, 1'b0, 32'h0);
    end else begin
      expect_read(A_EDGE0, 1'b0, 32'(EDGE0_VALUE));
    end
    expect_read(A_STATUS, 1'b0, 32'h0, 32'h0000_0007);
    send_events(8, 12'd300);
  endtask

  // ---------------------------------------------------------------------------
  // Trigger stream
  // ---------------------------------------------------------------------------
  int stream_words   = 0;
  int stream_records = 0;
  int record_words   = 0;
  int record_type    = 0;
  int frame_records  = 0;
  int export_words   = 0;

  always @(posedge core_clk)
    if (trg_valid === 1'b1 && trg_ready === 1'b1) begin
      if (record_words == 0)
        record_type = int'(trg_data[31:28]);
      stream_words++;
      record_words++;
      if (trg_last === 1'b1) begin
        stream_records++;
        if (record_type == 2)
          frame_records++;
        if (record_type == 3)
          export_words += record_words;
        record_words = 0;
      end
    end

  // One frame of the shortest window with an export armed, then a stop. All
  // three timescales close in it.
  localparam int FRAME_TIMEOUT = 160_000;

  task automatic one_frame();
    int waited = 0;
    expect_write(A_WINDOW, 32'd65536, 1'b0);
    expect_write(A_STACK, 32'h0000_0101, 1'b0);
    expect_write(A_CTRL, 32'h3, 1'b0);
    wait_status(2, 1'b1, 40);
    send_events(64, 12'd400);
    while (frame_records == 0 && waited < FRAME_TIMEOUT) begin
      core_cycles(1000);
      waited += 1000;
    end
    if (frame_records == 0)
      stimulus_fail($sformatf("no frame record within %0d core cycles", FRAME_TIMEOUT));
    expect_write(A_CTRL, 32'h0, 1'b0);
    wait_status(0, 1'b0, 40);
    expect_read(A_OVERRUN, 1'b0, 32'h0);
    if (export_words != 2050)
      stimulus_fail($sformatf("export record of %0d words, expected 2050", export_words));
    $display("XCHECK NOTE frame run: %0d records, %0d words on the trigger stream", stream_records, stream_words);
  endtask

  initial begin
    core_cycles(1);
    fork
      power_on_resets();
      // an access while the core is still held gets ERROR
      if (release_name == "core" && fault_name == "none") begin
        wait (ahb_out);
        repeat (4) @(posedge ahb_clk);
        expect_read(A_STATUS, 1'b1, 32'h0);
      end
    join
    $display("XCHECK NOTE resets released: core %0.3f ns, fe %0.3f ns, ahb %0.3f ns (last: %s)",
             core_release, fe_release, ahb_release, release_name);

    // idle
    core_cycles(400);

    // With a reset missing the traffic cannot work, so the run ends here
    // and only the watches count.
    if (fault_name != "none")
      report();

    traffic();

    if (frame_run)
      one_frame();

    if (release_name != "together") begin
      pulse_alone(release_name);
      core_cycles(100);
      traffic_after(release_name);
    end

    core_cycles(300);
    report();
  end

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------
  int watch_failures = 0;

  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  function automatic int cycle_at(realtime at, realtime start, realtime period);
    return $rtoi((at - start) / period) + 1;
  endfunction

  function automatic void report_watch(string name, string clock, string kind, int first_known,
                                       int samples, int bad_samples, int first_bad,
                                       realtime first_bad_at, string bad_value, int released);
    string known_text;
    string verdict;
    known_text = (first_known < 0) ? "never" : $sformatf("%0d", first_known);
    verdict = (bad_samples == 0 && samples > 0) ? "ok" : "FAIL";
    if (verdict != "ok")
      watch_failures++;
    $display("XCHECK %s %s %s known from cycle %s released at cycle %s samples %s unknown %0d%s",
             pad(name, 10), pad(clock, 8), pad(kind, 7), pad(known_text, 6), pad($sformatf("%0d", released), 5),
             pad($sformatf("%0d", samples), 7), bad_samples,
             (bad_samples == 0) ? ((samples == 0) ? "  never checked" : "")
                                : $sformatf("  first at cycle %0d (%0.3f ns) value %s",
                                            first_bad, first_bad_at, bad_value));
  endfunction

  task automatic report();
    int core_cycle;
    int fe_cycle;
    int ahb_cycle;
    done = 1'b1;
    core_cycle = (fault_name == "core_reset") ? 0 : cycle_at(core_power_on, 1.3, CORE_PERIOD);
    fe_cycle   = cycle_at(fe_power_on, 3.1, FE_PERIOD);
    ahb_cycle  = cycle_at(ahb_power_on, 7.7, AHB_PERIOD);
    $display("XCHECK NOTE %0d AHB transfers, %0d events taken, release %s, fault %s",
             ahb_transfers, events_taken, release_name, fault_name);
    report_watch("evt_ready", "fe_clk", "control", w_evt_ready.first_known, w_evt_ready.samples,
                 w_evt_ready.bad_samples, w_evt_ready.first_bad, w_evt_ready.first_bad_at,
                 $sformatf("%b", w_evt_ready.first_bad_value), fe_cycle);
    report_watch("hreadyout", "ahb_clk", "control", w_hreadyout.first_known, w_hreadyout.samples,
                 w_hreadyout.bad_samples, w_hreadyout.first_bad, w_hreadyout.first_bad_at,
                 $sformatf("%b", w_hreadyout.first_bad_value), ahb_cycle);
    report_watch("hresp", "ahb_clk", "control", w_hresp.first_known, w_hresp.samples,
                 w_hresp.bad_samples, w_hresp.first_bad, w_hresp.first_bad_at,
                 $sformatf("%b", w_hresp.first_bad_value), ahb_cycle);
    report_watch("trg_valid", "core_clk", "control", w_trg_valid.first_known, w_trg_valid.samples,
                 w_trg_valid.bad_samples, w_trg_valid.first_bad, w_trg_valid.first_bad_at,
                 $sformatf("%b", w_trg_valid.first_bad_value), core_cycle);
    report_watch("trg_last", "core_clk", "control", w_trg_last.first_known, w_trg_last.samples,
                 w_trg_last.bad_samples, w_trg_last.first_bad, w_trg_last.first_bad_at,
                 $sformatf("%b", w_trg_last.first_bad_value), core_cycle);
    report_watch("scan_out0", "core_clk", "control", w_scan_out0.first_known, w_scan_out0.samples,
                 w_scan_out0.bad_samples, w_scan_out0.first_bad, w_scan_out0.first_bad_at,
                 $sformatf("%b", w_scan_out0.first_bad_value), core_cycle);
    report_watch("scan_out1", "core_clk", "control", w_scan_out1.first_known, w_scan_out1.samples,
                 w_scan_out1.bad_samples, w_scan_out1.first_bad, w_scan_out1.first_bad_at,
                 $sformatf("%b", w_scan_out1.first_bad_value), core_cycle);
    report_watch("scan_out2", "core_clk", "control", w_scan_out2.first_known, w_scan_out2.samples,
                 w_scan_out2.bad_samples, w_scan_out2.first_bad, w_scan_out2.first_bad_at,
                 $sformatf("%b", w_scan_out2.first_bad_value), core_cycle);
    report_watch("scan_out3", "core_clk", "control", w_scan_out3.first_known, w_scan_out3.samples,
                 w_scan_out3.bad_samples, w_scan_out3.first_bad, w_scan_out3.first_bad_at,
                 $sformatf("%b", w_scan_out3.first_bad_value), core_cycle);
    report_watch("scan_out4", "core_clk", "control", w_scan_out4.first_known, w_scan_out4.samples,
                 w_scan_out4.bad_samples, w_scan_out4.first_bad, w_scan_out4.first_bad_at,
                 $sformatf("%b", w_scan_out4.first_bad_value), core_cycle);
    report_watch("scan_out5", "core_clk", "control", w_scan_out5.first_known, w_scan_out5.samples,
                 w_scan_out5.bad_samples, w_scan_out5.first_bad, w_scan_out5.first_bad_at,
                 $sformatf("%b", w_scan_out5.first_bad_value), core_cycle);
    report_watch("scan_out6", "fe_clk", "control", w_scan_out6.first_known, w_scan_out6.samples,
                 w_scan_out6.bad_samples, w_scan_out6.first_bad, w_scan_out6.first_bad_at,
                 $sformatf("%b", w_scan_out6.first_bad_value), fe_cycle);
    report_watch("scan_out7", "ahb_clk", "control", w_scan_out7.first_known, w_scan_out7.samples,
                 w_scan_out7.bad_samples, w_scan_out7.first_bad, w_scan_out7.first_bad_at,
                 $sformatf("%b", w_scan_out7.first_bad_value), ahb_cycle);
    report_watch("hrdata", "ahb_clk", "data", w_hrdata.first_known, w_hrdata.samples,
                 w_hrdata.bad_samples, w_hrdata.first_bad, w_hrdata.first_bad_at,
                 $sformatf("%h", w_hrdata.first_bad_value), ahb_cycle);
    // trg_data counts only while trg_valid is 1, which the frame run raises
    $display("XCHECK %s %s %s known from cycle %s samples while trg_valid %0d, unknown %0d",
             pad("trg_data", 10), pad("core_clk", 8), pad("data", 7),
             pad((w_trg_data.first_known < 0) ? "never" : $sformatf("%0d", w_trg_data.first_known), 6),
             w_trg_data.samples, w_trg_data.bad_samples);
    if (w_trg_data.bad_samples != 0)
      watch_failures++;

    // the stimulus must have reached the block
    if (fault_name == "none") begin
      if (events_taken == 0)
        stimulus_fail("no event was taken");
      if (ahb_transfers == 0)
        stimulus_fail("no AHB transfer was made");
      if (frame_run && w_trg_data.samples == 0)
        stimulus_fail("trg_data was never checked");
    end

    if (watch_failures == 0 && stimulus_errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL (%0d outputs with unknown values, %0d stimulus errors)",
               watch_failures, stimulus_errors);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  initial begin
    realtime limit;
    #1;
    limit = frame_run ? 2_000_000.0 : 200_000.0;
    #(limit);
    if (!done) begin
      stimulus_fail($sformatf("watchdog: run did not end within %0.0f ns", limit));
      report();
    end
  end

endmodule
