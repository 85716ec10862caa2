// -----------------------------------------------------------------------------
// sram_512x64_retimed.sv    bank wrapper with one register ahead of the macro
// -----------------------------------------------------------------------------
// A wrong bank wrapper for the latency bench: the request is registered once
// more before the macro pins, as a retiming stage across the channel would
// do, so every access reaches its bank one cycle late.
module sram_512x64 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout
);

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic [63:0] din_q;

  always_ff @(posedge clk) begin
    men_q  <= men;
    wen_q  <= wen;
    ren_q  <= ren;
    addr_q <= addr;
    din_q  <= din;
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
