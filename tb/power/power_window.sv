// -----------------------------------------------------------------------------
// power_window.sv           activity dump over one bank's memory test
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module power_window;

  localparam int BANKS = 10;
  localparam int WORDS = 512;

  // A bank must have run alone this long before the next one takes over,
  // longer than any clear sweep of the function
  localparam int MIN_RUN = 8192;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  // +power_vcd names the dump. With +power_bank=K the window opens when bank
  // K takes over from bank K-1 in a test. With +power_from_ns=T it opens at
  // the first falling core clock edge after T, and what runs in it is not
  // checked. +power_cycles sets the length in core cycles.
  bit      refused  = 1'b0;
  string   vcd_file = "activity.vcd";
  int      bank     = -1;
  realtime from_ns  = -1.0;
  int      cycles   = 20 * WORDS;

  string bank_name [BANKS] = '{"sg_a0", "sg_a1", "sg_b0", "sg_b1", "sky0_0",
                               "sky0_1", "sky1_0", "sky1_1", "sky2_0", "sky2_1"};

  initial begin
    real value;
    void'($value$plusargs("power_vcd=%s", vcd_file));
    void'($value$plusargs("power_bank=%d", bank));
    void'($value$plusargs("power_cycles=%d", cycles));
    if ($value$plusargs("power_from_ns=%f", value))
      from_ns = value;
    if (from_ns < 0.0 && (bank < 1 || bank >= BANKS)) begin
      $display("POWER FAIL +power_bank must name bank 1 to %0d, or +power_from_ns a time", BANKS - 1);
      refused = 1'b1;
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank pins
  // ---------------------------------------------------------------------------
  // Macro pins of the routed netlist, bank k at bit k, in the order of
  // MBIST_CTRL.BANKS
  wire [BANKS-1:0] enable = {
    cachalote_tb.dut.\sky2_1.u_macro.u_macro .A_MEN,
    cachalote_tb.dut.\sky2_0.u_macro.u_macro .A_MEN,
    cachalote_tb.dut.\sky1_1.u_macro.u_macro .A_MEN,
    cachalote_tb.dut.\sky1_0.u_macro.u_macro .A_MEN,
    cachalote_tb.dut.\sky0_1.u_macro.u_macro .A_MEN,
    cachalote_tb.dut.\sky0_0.u_macro.u_macro .A_MEN,
    cachalote_tb.dut.\sg_b1.u_macro.u_macro .A_MEN,
    cachalote_tb.dut.\sg_b0.u_macro.u_macro .A_MEN,
    cachalote_tb.dut.\sg_a1.u_macro.u_macro .A_MEN,
    cachalote_tb.dut.\sg_a0.u_macro.u_macro .A_MEN
  };

  wire [BANKS-1:0] write = {
    cachalote_tb.dut.\sky2_1.u_macro.u_macro .A_WEN,
    cachalote_tb.dut.\sky2_0.u_macro.u_macro .A_WEN,
    cachalote_tb.dut.\sky1_1.u_macro.u_macro .A_WEN,
    cachalote_tb.dut.\sky1_0.u_macro.u_macro .A_WEN,
    cachalote_tb.dut.\sky0_1.u_macro.u_macro .A_WEN,
    cachalote_tb.dut.\sky0_0.u_macro.u_macro .A_WEN,
    cachalote_tb.dut.\sg_b1.u_macro.u_macro .A_WEN,
    cachalote_tb.dut.\sg_b0.u_macro.u_macro .A_WEN,
    cachalote_tb.dut.\sg_a1.u_macro.u_macro .A_WEN,
    cachalote_tb.dut.\sg_a0.u_macro.u_macro .A_WEN
  };

  wire [63:0] data [BANKS];
  assign data[0] = cachalote_tb.dut.\sg_a0.u_macro.u_macro .A_DIN;
  assign data[1] = cachalote_tb.dut.\sg_a1.u_macro.u_macro .A_DIN;
  assign data[2] = cachalote_tb.dut.\sg_b0.u_macro.u_macro .A_DIN;
  assign data[3] = cachalote_tb.dut.\sg_b1.u_macro.u_macro .A_DIN;
  assign data[4] = cachalote_tb.dut.\sky0_0.u_macro.u_macro .A_DIN;
  assign data[5] = cachalote_tb.dut.\sky0_1.u_macro.u_macro .A_DIN;
  assign data[6] = cachalote_tb.dut.\sky1_0.u_macro.u_macro .A_DIN;
  assign data[7] = cachalote_tb.dut.\sky1_1.u_macro.u_macro .A_DIN;
  assign data[8] = cachalote_tb.dut.\sky2_0.u_macro.u_macro .A_DIN;
  assign data[9] = cachalote_tb.dut.\sky2_1.u_macro.u_macro .A_DIN;

  // Bank enabled alone, or -1
  function automatic int alone();
    if ($isunknown(enable) || $countones(enable) != 1)
      return -1;
    for (int k = 0; k < BANKS; k++)
      if (enable[k])
        return k;
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------
  // Pins are sampled at the falling edge, half a cycle after the column
  // registers have moved, so each sample is the operation that the bank
  // takes at the next rising edge.
  bit      opened    = 1'b0;
  int      last_bank = -1;
  int      run       = 0;
  int      count     = 0;
  realtime opened_at;

  int enabled_cycles = 0;
  int alone_cycles   = 0;
  int other_cycles   = 0;
  int reads          = 0;
  int writes         = 0;
  int solid_zero     = 0;
  int solid_one      = 0;
  int alt_zero       = 0;
  int alt_one        = 0;
  int other_words    = 0;

  task automatic open_window();
    opened    = 1'b1;
    opened_at = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(1, cachalote_tb.dut);
    if (bank >= 0)
      $display("POWER window opens at %0.3f ns as bank %0d (%s) takes over from bank %0d after %0d cycles",
               opened_at, bank, bank_name[bank], bank - 1, run);
    else
      $display("POWER window opens at %0.3f ns, set by time", opened_at);
  endtask

  task automatic count_operation();
    int solo = alone();
    if (enable[bank] === 1'b1)
      enabled_cycles++;
    if (solo == bank)
      alone_cycles++;
    if (solo != bank && enable != '0)
      other_cycles++;
    if (solo != bank)
      return;
    if (write[bank] !== 1'b1) begin
      reads++;
      return;
    end
    writes++;
    case (data[bank])
      64'h0000_0000_0000_0000: solid_zero++;
      64'hFFFF_FFFF_FFFF_FFFF: solid_one++;
      64'hAAAA_AAAA_AAAA_AAAA: alt_zero++;
      64'h5555_5555_5555_5555: alt_one++;
      default:                 other_words++;
    endcase
  endtask

  // One March C- of a bank with both backgrounds makes ten operations a word
  // for each background, five of them writes, three of value 0 and two of 1
  task automatic close_window();
    int expected_ops = 20 * WORDS;
    bit good;
    $dumpflush;
    $display("POWER window from %0.3f ns to %0.3f ns, %0d core cycles", opened_at, $realtime, count);
    if (bank < 0) begin
      $display("POWER note the window is set by time, so the test in it is not checked");
      $finish;
    end
    $display("POWER bank %0d enabled %0d cycles, alone %0d, other banks %0d, reads %0d, writes %0d",
             bank, enabled_cycles, alone_cycles, other_cycles, reads, writes);
    $display("POWER bank %0d writes of solid 0 %0d, solid 1 %0d, alternating 0 %0d, alternating 1 %0d, other %0d",
             bank, solid_zero, solid_one, alt_zero, alt_one, other_words);
    good = count == expected_ops && alone_cycles == expected_ops && other_cycles == 0 &&
           reads == 10 * WORDS && writes == 10 * WORDS &&
           solid_zero == 3 * WORDS && solid_one == 2 * WORDS &&
           alt_zero == 3 * WORDS && alt_one == 2 * WORDS;
    if (good)
      $display("POWER ok   the window holds one March C- of bank %0d (%s) with both backgrounds",
               bank, bank_name[bank]);
    else
      $display("POWER FAIL the window does not hold exactly one March C- of bank %0d (%s)",
               bank, bank_name[bank]);
    $finish;
  endtask

  always @(negedge cachalote_tb.core_clk) begin
    int solo = alone();
    if (!opened) begin
      if (bank >= 0) begin
        if (solo == bank && last_bank == bank - 1 && run >= MIN_RUN)
          open_window();
      end else if ($realtime >= from_ns) begin
        open_window();
      end
      run       = (solo >= 0 && solo == last_bank) ? run + 1 : 1;
      last_bank = solo;
    end
    if (opened) begin
      if (count == cycles) begin
        close_window();
      end else begin
        if (bank >= 0)
          count_operation();
        count++;
      end
    end
  end

  final begin
    if (!opened && !refused)
      $display("POWER FAIL no window opened: %s", bank >= 0 ?
               $sformatf("bank %0d never took over from bank %0d", bank, bank - 1) :
               $sformatf("the run ended before %0.3f ns", from_ns));
  end

endmodule
