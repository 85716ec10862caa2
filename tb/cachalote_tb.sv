// -----------------------------------------------------------------------------
// cachalote_tb.sv           self-checking top-level testbench
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module cachalote_tb;
  import cachalote_model::*;
  import cachalote_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  realtime core_period = 8.695;
  realtime fe_period   = 25.0;
  realtime ahb_period  = 20.0;

  logic core_clk = 1'b0;
  logic fe_clk   = 1'b0;
  logic ahb_clk  = 1'b0;

  // the half period is rounded to the 1 ps precision here, and the bench's
  // schedule uses the rounded period, so no drift builds up over a window
  initial begin
    real value;
    realtime half;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    half = $rtoi(core_period * 500.0 + 0.5) / 1000.0;
    core_period = 2.0 * half;
    #1.3;
    forever #(half) core_clk = ~core_clk;
  end

  initial begin
    #3.1;
    forever #(fe_period / 2.0) fe_clk = ~fe_clk;
  end

  initial begin
    #7.7;
    forever #(ahb_period / 2.0) ahb_clk = ~ahb_clk;
  end

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic        core_rst_n = 1'b0;
  logic        fe_rst_n   = 1'b0;
  logic        ahb_rst_n  = 1'b0;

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
  logic        hready_hold = 1'b0;

  logic [31:0] trg_data;
  logic        trg_valid;
  logic        trg_last;
  logic        trg_ready = 1'b1;

  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in   = '0;
  logic [7:0]  scan_out;

  // another slave's wait state is modelled by holding hready low
  assign hready = hready_hold ? 1'b0 : hreadyout;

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
  // Bench parts
  // ---------------------------------------------------------------------------
  `include "tb_common.svh"
  `include "tb_ahb.svh"
  `include "tb_events.svh"
  `include "tb_stream.svh"
  `include "tb_control.svh"
  `include "tb_bist.svh"
  `include "tb_dropped.svh"
  `include "tb_tests.svh"

endmodule
