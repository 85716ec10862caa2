// -----------------------------------------------------------------------------
// scan_capture_tb.sv        load, one capture pulse and unload per pattern
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_capture_tb;

  localparam int CHAINS = `CAPTURE_CHAINS;
  localparam int HELD   = `CAPTURE_HELD;
  localparam int CLOCKS = `CAPTURE_CLOCKS;

  // ---------------------------------------------------------------------------
  // Block in test mode, every reset pin inactive
  // ---------------------------------------------------------------------------
  logic [CLOCKS-1:0] clock   = '0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [HELD-1:0]   held    = '0;

  // Port binding written from the netlist's port list
  `include "scan_capture_dut.svh"

  // ---------------------------------------------------------------------------
  // Files
  // ---------------------------------------------------------------------------
  // load:     one hex word of scan_in bits per shift cycle
  // patterns: the capture clock's index and the held inputs in hex, per pattern
  // unload:   scan_out as sampled before every shift edge after a capture
  int    load_file;
  int    pattern_file;
  int    unload_file;
  int    patterns;
  int    shifts;
  int    cycles = 0;
  int    recorded = 0;

  function automatic int open_file(string setting, string mode);
    string path;
    int    handle;
    if (!$value$plusargs({setting, "=%s"}, path)) begin
      $display("CAPTURE ERROR no +%s", setting);
      $finish;
    end
    handle = $fopen(path, mode);
    if (handle == 0) begin
      $display("CAPTURE ERROR cannot open %s", path);
      $finish;
    end
    return handle;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift and capture cycles, 40 ns each
  // ---------------------------------------------------------------------------
  // A cycle starts with every clock low. Sampling and driving wait 5 ns after
  // the falling edge so that nothing of that time step is still settling.
  task automatic shift(input bit record, input bit first, input bit last, input logic [HELD-1:0] inputs);
    logic [CHAINS-1:0] word;
    #5;
    if (first) begin
      held = inputs;
    end
    if ($fscanf(load_file, "%h\n", word) != 1) begin
      $display("CAPTURE ERROR the load file ends at cycle %0d", cycles);
      $finish;
    end
    if (record) begin
      $fwrite(unload_file, "%b\n", scan_out);
      recorded += 1;
    end
    scan_in = word;
    #15 clock = '1;
    #10 if (last) scan_en = 1'b0;
    #10 clock = '0;
    cycles += 1;
  endtask

  // One pulse of one clock 40 ns after the last shift edge; scan_en falls 10 ns
  // after that edge and rises 10 ns after the capture edge.
  task automatic capture(input int index);
    #20 clock[index] = 1'b1;
    #10 scan_en = 1'b1;
    #10 clock[index] = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    int              index;
    logic [HELD-1:0] inputs;

    load_file = open_file("load", "r");
    pattern_file = open_file("patterns", "r");
    unload_file = open_file("unload", "w");
    if (!$value$plusargs("count=%d", patterns) || !$value$plusargs("shifts=%d", shifts)
        || patterns < 1 || shifts < 1) begin
      $display("CAPTURE ERROR +count and +shifts must be positive");
      $finish;
    end

    // The inputs only act at the capture edge, since every flop takes its scan
    // data while scan_en is 1. Each pattern's inputs are therefore applied
    // before the shift that unloads the previous pattern and loads this one.
    for (int pattern = 0; pattern < patterns; pattern++) begin
      if ($fscanf(pattern_file, "%d %h\n", index, inputs) != 2 || index < 0 || index >= CLOCKS) begin
        $display("CAPTURE ERROR unreadable pattern %0d", pattern);
        $finish;
      end
      for (int cycle = 0; cycle < shifts; cycle++) begin
        shift(pattern > 0, cycle == 0, cycle == shifts - 1, inputs);
      end
      capture(index);
    end
    for (int cycle = 0; cycle < shifts; cycle++) begin
      shift(1'b1, 1'b0, 1'b0, held);
    end

    $fclose(unload_file);
    $display("CAPTURE DONE patterns %0d shifts %0d cycles %0d recorded %0d", patterns, shifts, cycles, recorded);
    $finish;
  end

endmodule
