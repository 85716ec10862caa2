// -----------------------------------------------------------------------------
// corr_lane.sv              one correlator accumulator and its result
// -----------------------------------------------------------------------------
module corr_lane (
  input  logic        clk_acc,
  input  logic        clk_result,
  input  logic [17:0] value,
  input  logic        first,
  input  logic        plus,
  input  logic        capture,
  input  logic [28:0] result_in,
  output logic [28:0] result
);

  logic [28:0] acc;
  logic [28:0] base;
  logic [28:0] addend;

  // minus is the inverted value plus one on the carry
  assign base   = first ? 29'd0 : acc;
  assign addend = plus ? {11'd0, value} : ~{11'd0, value};

  always_ff @(posedge clk_acc) begin
    acc <= base + addend + {28'd0, !plus};
  end

  // results leave through the chain towards lane 0
  always_ff @(posedge clk_result) begin
    result <= capture ? acc : result_in;
  end

endmodule
