// -----------------------------------------------------------------------------
// sram_if.sv                one memory bank with its read capture
// -----------------------------------------------------------------------------
module sram_if
  import cachalote_pkg::sram_req_t;
  import cachalote_pkg::test_req_t;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  sram_req_t   req,
  output logic [63:0] rdata,

  input  test_req_t   test,
  output logic [63:0] mismatch,
  output logic        failed
);

  sram_req_t   port;
  logic [63:0] dout;
  logic        read_q;
  logic        capture_clk;

  // memory test or function, ahead of the hold cells; the test holds its
  // write word through the reads of an element, so DIN moves only between
  // elements
  always_comb begin
    if (test.select) begin
      port.en    = 1'b1;
      port.we    = test.we;
      port.addr  = test.addr;
      port.wdata = {32{test.data ^ test.background, test.data}};
    end else begin
      port = req;
    end
  end

  sram_512x64 u_macro (
    .clk  (clk),
    .men  (port.en),
    .wen  (port.we),
    .ren  (port.en & ~port.we),
    .addr (port.addr),
    .din  (port.wdata),
    .dout (dout)
  );

  // read taken by the macro at the last edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= port.en && !port.we;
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

  // ---------------------------------------------------------------------------
  // Memory test compare
  // ---------------------------------------------------------------------------
  // The expected word follows the read to the capture register, and the
  // compare works on that register's output, so nothing is added between
  // DOUT and the capture flops.
  logic        test_clk;
  logic        check_read_q;
  logic        check_value_q;
  logic        check_bg_q;
  logic        compare_read_q;
  logic        compare_value_q;
  logic        compare_bg_q;
  logic [63:0] expected;

  clk_gate u_test_gate (
    .clk         (clk),
    .enable      (test.select | test.clear | check_read_q | compare_read_q),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (test_clk)
  );

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read_q    <= 1'b0;
      check_value_q   <= 1'b0;
      check_bg_q      <= 1'b0;
      compare_read_q  <= 1'b0;
      compare_value_q <= 1'b0;
      compare_bg_q    <= 1'b0;
      failed          <= 1'b0;
    end else begin
      check_read_q    <= test.select & ~test.we;
      check_value_q   <= test.expected;
      check_bg_q      <= test.background;
      compare_read_q  <= check_read_q;
      compare_value_q <= check_value_q;
      compare_bg_q    <= check_bg_q;
      failed          <= ~test.clear & (failed | (|mismatch));
    end
  end

  assign expected = {32{compare_value_q ^ compare_bg_q, compare_value_q}};
  assign mismatch = compare_read_q ? (rdata ^ expected) : 64'd0;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // The gate drops nothing only while DOUT moves after a read alone. A write
  // leaves DOUT as it was, because ren is low then.
  dout_held_between_reads: assert property (
    @(posedge clk) !$past(port.en && !port.we) |-> (dout === $past(dout))
  );

  no_function_during_test: assert property (
    @(posedge clk) disable iff (!rst_n) test.select |-> !req.en
  );

endmodule
