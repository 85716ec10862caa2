// -----------------------------------------------------------------------------
// sram_if.sv                one memory bank with its read capture
// -----------------------------------------------------------------------------
module sram_if
  import cachalote_pkg::sram_req_t;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  sram_req_t   req,
  output logic [63:0] rdata
);

  logic [63:0] dout;
  logic        read_q;
  logic        capture_clk;

  sram_512x64 u_macro (
    .clk  (clk),
    .men  (req.en),
    .wen  (req.we),
    .ren  (req.en & ~req.we),
    .addr (req.addr),
    .din  (req.wdata),
    .dout (dout)
  );

  // read taken by the macro at the last edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= req.en && !req.we;
    end
  end

  clk_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (capture_clk)
  );

  // read capture, placed under the macro pins
  // The macro output leaves only about 1.2 ns of the period, so no logic may
  // stand between DOUT and this register.
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= dout;
    end
  end

  // The gate drops nothing only while DOUT moves after a read alone. A write
  // leaves DOUT as it was, because ren is low then.
  dout_held_between_reads: assert property (
    @(posedge clk) !$past(req.en && !req.we) |-> (dout === $past(dout))
  );

endmodule
