// -----------------------------------------------------------------------------
// ahb_slave.sv              AHB-Lite register port on the fabric clock
// -----------------------------------------------------------------------------
module ahb_slave
  import cachalote_pkg::*;
(
  input  logic        ahb_clk,
  input  logic        ahb_rst_n,
  input  logic        scan_en  ,

  input  logic        hsel,
  input  logic [11:0] haddr,
  // htrans[0] only splits SEQ from NONSEQ and BUSY from IDLE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  output logic        bus_request,
  output logic [9:0]  bus_addr,
  output logic        bus_write,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic        bus_error,
  input  logic [31:0] bus_rdata,
  input  logic        core_in_reset
);

  logic transfer;
  logic size_bad;
  logic address_known;
  logic address_read_only;
  logic refused;
  logic error_first;
  logic read_done;
  logic address_clk;
  logic read_clk;

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------
  // hreadyout is low only during this slave's own data phase, and then hready
  // is low too, so the extra term just keeps a bad master from overlapping.
  assign transfer = hsel & hready & htrans[1] & hreadyout;
  assign size_bad = (hsize != 3'b010) | (haddr[1:0] != 2'b00);

  // register map, so that these errors need no wait state
  always_comb begin
    address_known     = 1'b1;
    address_read_only = 1'b0;
    case (haddr[11:2])
      ADDR_CTRL, ADDR_WINDOW, ADDR_STACK, ADDR_BANDSEL, ADDR_MASK: ;
      ADDR_STATUS, ADDR_FRAME, ADDR_DROPPED, ADDR_OVERRUN, ADDR_MASKPTR:
        address_read_only = 1'b1;
      ADDR_EDGE0, ADDR_EDGE0 + 10'd1, ADDR_EDGE0 + 10'd2, ADDR_EDGE0 + 10'd3: ;
      ADDR_M2_0, ADDR_M2_0 + 10'd1, ADDR_M2_0 + 10'd2: ;
      ADDR_VFLOOR_0, ADDR_VFLOOR_0 + 10'd1, ADDR_VFLOOR_0 + 10'd2: ;
      ADDR_THRESH_0, ADDR_THRESH_0 + 10'd1, ADDR_THRESH_0 + 10'd2: ;
      ADDR_MBIST_CTRL, ADDR_MBIST_CHECK: ;
      ADDR_MBIST_STAT, ADDR_MBIST_FAILS, ADDR_MBIST_BITS0, ADDR_MBIST_BITS1, ADDR_MBIST_CYC:
        address_read_only = 1'b1;
      default:
        address_known = 1'b0;
    endcase
  end

  assign refused = size_bad | ~address_known | (hwrite & address_read_only) | core_in_reset;

  clk_gate u_address_gate (
    .clk         (ahb_clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .reset_n     (ahb_rst_n),
    .gclk        (address_clk)
  );

  always_ff @(posedge address_clk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      bus_addr  <= '0;
      bus_write <= 1'b0;
    end else begin
      bus_addr  <= haddr[11:2];
      bus_write <= hwrite;
    end
  end

  // ---------------------------------------------------------------------------
  // Data phase and response
  // ---------------------------------------------------------------------------
  assign bus_wdata   = hwdata;
  assign error_first = hresp & ~hreadyout;
  assign read_done   = bus_request & bus_done & ~bus_error & ~bus_write;

  always_ff @(posedge ahb_clk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      bus_request <= 1'b0;
      hreadyout   <= 1'b1;
      hresp       <= 1'b0;
    end else if (transfer) begin
      bus_request <= ~refused;
      hreadyout   <= 1'b0;
      hresp       <= refused;
    end else if (bus_request & bus_done) begin
      bus_request <= 1'b0;
      hreadyout   <= ~bus_error;
      hresp       <= bus_error;
    end else if (error_first) begin
      hreadyout <= 1'b1;
    end else if (hreadyout) begin
      hresp <= 1'b0;
    end
  end

  // read data
  // read_done leaves out ~transfer, which is safe because hreadyout is low for
  // as long as bus_request is high.
  clk_gate u_read_gate (
    .clk         (ahb_clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .reset_n     (ahb_rst_n),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      hrdata <= '0;
    end else begin
      hrdata <= bus_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  no_wait_without_request: assert property (
    @(posedge ahb_clk) disable iff (!ahb_rst_n) hresp | hreadyout | bus_request);

  wait_while_request: assert property (
    @(posedge ahb_clk) disable iff (!ahb_rst_n) !(bus_request & hreadyout));

endmodule
