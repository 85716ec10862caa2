// -----------------------------------------------------------------------------
// cachalote_pkg.sv          shared types and codes of the block
// -----------------------------------------------------------------------------
package cachalote_pkg;

  // record types on the trigger stream
  localparam logic [3:0] REC_TRIGGER    = 4'd1;
  localparam logic [3:0] REC_FRAME      = 4'd2;
  localparam logic [3:0] REC_EXPORT     = 4'd3;
  localparam logic [3:0] REC_EXPORT_END = 4'd4;
  localparam logic [3:0] REC_ABORT      = 4'd15;

  localparam int TRIGGER_CAP = 160;

  // register word addresses (byte address >> 2)
  localparam logic [9:0] ADDR_CTRL     = 10'h000;
  localparam logic [9:0] ADDR_STATUS   = 10'h001;
  localparam logic [9:0] ADDR_FRAME    = 10'h002;
  localparam logic [9:0] ADDR_DROPPED  = 10'h003;
  localparam logic [9:0] ADDR_OVERRUN  = 10'h004;
  localparam logic [9:0] ADDR_MASKPTR  = 10'h005;
  localparam logic [9:0] ADDR_WINDOW   = 10'h008;
  localparam logic [9:0] ADDR_STACK    = 10'h009;
  localparam logic [9:0] ADDR_BANDSEL  = 10'h00A;
  localparam logic [9:0] ADDR_EDGE0    = 10'h00C;
  localparam logic [9:0] ADDR_M2_0     = 10'h010;
  localparam logic [9:0] ADDR_VFLOOR_0 = 10'h014;
  localparam logic [9:0] ADDR_THRESH_0 = 10'h018;
  localparam logic [9:0] ADDR_MASK     = 10'h020;
  localparam logic [9:0] ADDR_MBIST_CTRL  = 10'h030;
  localparam logic [9:0] ADDR_MBIST_CHECK = 10'h031;
  localparam logic [9:0] ADDR_MBIST_STAT  = 10'h032;
  localparam logic [9:0] ADDR_MBIST_FAILS = 10'h033;
  localparam logic [9:0] ADDR_MBIST_BITS0 = 10'h034;
  localparam logic [9:0] ADDR_MBIST_BITS1 = 10'h035;
  localparam logic [9:0] ADDR_MBIST_CYC   = 10'h036;

  // window length limits in core cycles
  localparam logic [19:0] WINDOW_MIN     = 20'd65536;
  localparam logic [19:0] WINDOW_DEFAULT = 20'd460000;

  // configuration held in the core domain
  typedef struct packed {
    logic             enable;
    logic             export_arm;
    logic [19:0]      window;
    logic [7:0]       stack_short;
    logic [7:0]       stack_long;
    logic [3:0]       band_sel;
    logic [3:0][11:0] band_edge;
    logic [2:0][11:0] excess_m2;
    logic [2:0][15:0] var_floor;
    logic [2:0][31:0] peak_thresh;
  } cfg_t;

  // one access of a 512x64 bank
  typedef struct packed {
    logic        en;
    logic        we;
    logic [8:0]  addr;
    logic [63:0] wdata;
  } sram_req_t;

  // memory test access of one bank, from its column register
  typedef struct packed {
    logic       select;
    logic       clear;
    logic       we;
    logic [8:0] addr;
    logic       data;
    logic       expected;
    logic       background;
  } test_req_t;

endpackage
