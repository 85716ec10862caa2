// -----------------------------------------------------------------------------
// xcheck_watch.sv           unknown-value watch of one output
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module xcheck_watch #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  input  logic             qualify,
  input  int               required_from
);

  // A change is judged once it has settled, so that a zero-delay glitch of
  // the netlist is not taken for an unknown output.
  localparam realtime SETTLE = 0.05;

  int         cycle        = 0;
  int         first_known  = -1;
  int         bad_samples  = 0;
  int         first_bad    = -1;
  realtime    first_bad_at = 0.0;
  logic [WIDTH-1:0] first_bad_value;
  int         samples      = 0;

  task automatic judge();
    if (qualify !== 1'b1)
      return;
    if (cycle < required_from)
      return;
    samples++;
    if (!$isunknown(value))
      return;
    bad_samples++;
    if (first_bad < 0) begin
      first_bad       = cycle;
      first_bad_at    = $realtime;
      first_bad_value = value;
    end
  endtask

  always @(posedge clk)
    cycle++;

  // mid-cycle sample
  always @(negedge clk) begin
    if (first_known < 0 && cycle > 0 && !$isunknown(value))
      first_known = cycle;
    judge();
  end

  // settled value after every change
  always @(value or qualify) begin
    #(SETTLE);
    judge();
  end

endmodule
