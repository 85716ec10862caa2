// -----------------------------------------------------------------------------
// scan_shift_tb.sv          shift test of the stitched scan chains
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  // +length_K, +domain_K (0 core_clk, 1 fe_clk, 2 ahb_clk) and +invert_K for
  // every chain, +margin for the cycles past each chain length
  int length [CHAINS];
  int domain [CHAINS];
  int invert [CHAINS];
  int margin;

  // The three periods differ, so a flop clocked from the wrong domain breaks
  // its chain even in a zero-delay run.
  real half_period [3] = '{20.0, 23.0, 27.0};
  string domain_name [3] = '{"core_clk", "fe_clk", "ahb_clk"};

  // ---------------------------------------------------------------------------
  // Block in shift mode
  // ---------------------------------------------------------------------------
  bit core_clk;
  bit fe_clk;
  bit ahb_clk;

  logic [7:0] scan_in;
  wire  [7:0] scan_out;
  wire        evt_ready;
  wire        hreadyout;
  wire [31:0] hrdata;
  wire        hresp;
  wire [31:0] trg_data;
  wire        trg_valid;
  wire        trg_last;

  cachalote dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .fe_clk     (fe_clk),
    .fe_rst_n   (1'b1),
    .ahb_clk    (ahb_clk),
    .ahb_rst_n  (1'b1),
    .evt_data   (32'd0),
    .evt_valid  (1'b0),
    .evt_ready  (evt_ready),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .trg_data   (trg_data),
    .trg_valid  (trg_valid),
    .trg_last   (trg_last),
    .trg_ready  (1'b0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Stimulus and record per chain
  // ---------------------------------------------------------------------------
  // Cycle c drives pattern[c] before rising edge c, and the falling edge
  // after it samples scan_out, which then holds pattern[c + 1 - length].
  bit     pattern  [CHAINS][];
  logic   observed [CHAINS][];
  int     cycle    [CHAINS];
  int     cycles   [CHAINS];
  bit     done     [CHAINS];
  int     finished;

  function automatic bit stimulus(int chain, int index);
    int block = length[chain] + margin;
    if (index < block) begin
      return 1'b0;
    end
    if (index < 2 * block) begin
      return 1'b1;
    end
    return 1'($urandom());
  endfunction

  function automatic void step(int chain);
    if (done[chain]) begin
      return;
    end
    observed[chain][cycle[chain]] = scan_out[chain];
    cycle[chain] += 1;
    if (cycle[chain] == cycles[chain]) begin
      done[chain] = 1'b1;
      finished += 1;
    end else begin
      scan_in[chain] = pattern[chain][cycle[chain]];
    end
  endfunction

  always @(negedge core_clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (domain[chain] == 0) begin
        step(chain);
      end
    end
  end

  always @(negedge fe_clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (domain[chain] == 1) begin
        step(chain);
      end
    end
  end

  always @(negedge ahb_clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (domain[chain] == 2) begin
        step(chain);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Check of one chain
  // ---------------------------------------------------------------------------
  // Output at sample s is expected to be pattern[s + 1 - length]: zeros,
  // then ones, then the random block. A chain of another length is reported
  // with the delay that fits the random block, if one does.
  function automatic bit check(int chain);
    int  size = length[chain];
    int  wrong = 0;
    int  unknown = 0;
    int  first_known = -1;
    int  fits = -1;
    bit  expected;
    bit  passed;
    string note = "";

    for (int sample = 0; sample < cycles[chain]; sample++) begin
      logic value = observed[chain][sample];
      if (first_known < 0 && !$isunknown(value)) begin
        first_known = sample + 1;
      end
      if (sample + 1 < size) begin
        continue;
      end
      expected = pattern[chain][sample + 1 - size] ^ invert[chain][0];
      if ($isunknown(value)) begin
        unknown += 1;
      end else if (value !== expected) begin
        wrong += 1;
      end
    end
    passed = wrong == 0 && unknown == 0 && first_known == size;

    if (!passed) begin
      int start = 2 * (size + margin);
      for (int delay = 1; delay <= size + margin && fits < 0; delay++) begin
        bit matched = 1'b1;
        for (int sample = start + delay - 1; sample < cycles[chain] && matched; sample++) begin
          matched = observed[chain][sample] === (pattern[chain][sample + 1 - delay] ^ invert[chain][0]);
        end
        if (matched) begin
          fits = delay;
        end
      end
      note = fits > 0 ? $sformatf(" delay %0d fits", fits) : " no delay fits";
    end

    $display("shift chain %0d %s length %0d cycles %0d wrong %0d unknown %0d first_known %0d %s%s",
             chain, domain_name[domain[chain]], size, cycles[chain], wrong, unknown, first_known,
             passed ? "PASS" : "FAIL", note);
    return passed;
  endfunction

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    real limit_ns;
    int  failed;

    limit_ns = 0.0;
    failed = 0;

    if (!$value$plusargs("margin=%d", margin)) begin
      margin = 64;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("domain_%0d=%%d", chain), domain[chain])
          || !$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain])) begin
        $display("SHIFT FAIL chain %0d has no +length, +domain or +invert", chain);
        $finish;
      end
      if (length[chain] < 1 || domain[chain] < 0 || domain[chain] > 2) begin
        $display("SHIFT FAIL chain %0d: length %0d, domain %0d", chain, length[chain], domain[chain]);
        $finish;
      end

      // zeros and ones of length + margin each, then a random block of
      // length + margin followed by length more to push it out
      cycles[chain] = 4 * length[chain] + 3 * margin;
      pattern[chain] = new[cycles[chain]];
      observed[chain] = new[cycles[chain]];
      for (int index = 0; index < cycles[chain]; index++) begin
        pattern[chain][index] = stimulus(chain, index);
      end
      scan_in[chain] = pattern[chain][0];
      limit_ns = limit_ns > 2.0 * half_period[domain[chain]] * (cycles[chain] + 4)
               ? limit_ns : 2.0 * half_period[domain[chain]] * (cycles[chain] + 4);
    end

    // Clocks start low and rise first, after scan_in holds cycle 0
    fork
      forever #(half_period[0]) core_clk = ~core_clk;
      forever #(half_period[1]) fe_clk = ~fe_clk;
      forever #(half_period[2]) ahb_clk = ~ahb_clk;
      begin
        wait (finished == CHAINS);
      end
      begin
        #(limit_ns);
        $display("SHIFT FAIL time-out at %0t", $time);
        $finish;
      end
    join_any

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!check(chain)) begin
        failed += 1;
      end
    end
    if (failed == 0) begin
      $display("SHIFT PASS");
    end else begin
      $display("SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
