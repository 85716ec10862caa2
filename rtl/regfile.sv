// -----------------------------------------------------------------------------
// regfile.sv                control, status and configuration registers
// -----------------------------------------------------------------------------
module regfile
  import cachalote_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        access_valid,
  input  logic [9:0]  access_addr,
  input  logic        access_write,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,

  output cfg_t        cfg,
  output logic        mask_load,
  output logic [31:0] mask_load_word,
  output logic        mask_read,
  input  logic [31:0] mask_word,
  input  logic [4:0]  mask_ptr,
  input  logic        mask_busy,

  input  logic        export_taken,
  input  logic        busy,
  input  logic        clearing,
  input  logic        window_open,
  input  logic [23:0] frame_number,
  input  logic [31:0] dropped_total,
  input  logic [15:0] overrun_total,
  input  logic        shadow_sat_sticky,
  input  logic        sky_sat_sticky
);

  localparam logic [19:0] WINDOW_MAX = 20'd524288;

  cfg_t        config_q;
  logic [31:0] read_value;
  logic        hit_ctrl;
  logic        hit_window;
  logic        hit_stack;
  logic        hit_bandsel;
  logic        hit_edge;
  logic        hit_m2;
  logic        hit_vfloor;
  logic        hit_thresh;
  logic        hit_mask;
  logic        hit_config;
  logic        locked;
  logic        window_bad;
  logic        stack_bad;
  logic        enable_refused;
  logic        error;
  logic        update;
  logic        mask_start;
  logic        mask_pending;
  logic        mask_fire;

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  assign hit_ctrl      = access_addr == ADDR_CTRL;
  assign hit_window    = access_addr == ADDR_WINDOW;
  assign hit_stack     = access_addr == ADDR_STACK;
  assign hit_bandsel   = access_addr == ADDR_BANDSEL;
  assign hit_edge      = access_addr[9:2] == ADDR_EDGE0[9:2];
  assign hit_m2        = (access_addr[9:2] == ADDR_M2_0[9:2]) & (access_addr[1:0] != 2'd3);
  assign hit_vfloor    = (access_addr[9:2] == ADDR_VFLOOR_0[9:2]) & (access_addr[1:0] != 2'd3);
  assign hit_thresh    = (access_addr[9:2] == ADDR_THRESH_0[9:2]) & (access_addr[1:0] != 2'd3);
  assign hit_mask      = access_addr == ADDR_MASK;
  assign hit_config    = hit_window | hit_stack | hit_bandsel | hit_edge | hit_m2
                       | hit_vfloor | hit_thresh | hit_mask;

  // ---------------------------------------------------------------------------
  // Error rules
  // ---------------------------------------------------------------------------
  // Size, alignment, unmapped words and writes to RO registers are refused
  // by the AHB slave and never get here. WINDOW is checked on the whole word,
  // STACK on its two fields. Setting enable is refused while busy, but
  // writing 1 over 1 is not setting it.
  assign locked         = config_q.enable | busy;
  assign window_bad     = (access_wdata[31:20] != 12'd0)
                        | (access_wdata[19:0] < WINDOW_MIN)
                        | (access_wdata[19:0] > WINDOW_MAX);
  assign stack_bad      = (access_wdata[7:0] == 8'd0) | (access_wdata[15:8] == 8'd0);
  assign enable_refused = access_wdata[0] & ~config_q.enable & busy;

  always_comb begin
    error = 1'b0;
    if (access_write & hit_config & locked) begin
      error = 1'b1;
    end
    if (~access_write & hit_mask & locked) begin
      error = 1'b1;
    end
    if (access_write & hit_window & window_bad) begin
      error = 1'b1;
    end
    if (access_write & hit_stack & stack_bad) begin
      error = 1'b1;
    end
    if (access_write & hit_ctrl & enable_refused) begin
      error = 1'b1;
    end
  end

  assign update     = access_valid & access_write & ~error;
  assign mask_start = access_valid & hit_mask & ~error;

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  always_comb begin
    read_value = '0;
    case (access_addr)
      ADDR_CTRL:            read_value[1:0]   = {config_q.export_arm, config_q.enable};
      ADDR_STATUS:          read_value[4:0]   = {shadow_sat_sticky, sky_sat_sticky, window_open,
                                                 clearing, busy};
      ADDR_FRAME:           read_value[23:0]  = frame_number;
      ADDR_DROPPED:         read_value        = dropped_total;
      ADDR_OVERRUN:         read_value[15:0]  = overrun_total;
      ADDR_MASKPTR:         read_value[4:0]   = mask_ptr;
      ADDR_WINDOW:          read_value[19:0]  = config_q.window;
      ADDR_STACK:           read_value[15:0]  = {config_q.stack_long, config_q.stack_short};
      ADDR_BANDSEL:         read_value[3:0]   = config_q.band_sel;
      ADDR_EDGE0:           read_value[11:0]  = config_q.band_edge[0];
      ADDR_EDGE0 + 10'd1:   read_value[11:0]  = config_q.band_edge[1];
      ADDR_EDGE0 + 10'd2:   read_value[11:0]  = config_q.band_edge[2];
      ADDR_EDGE0 + 10'd3:   read_value[11:0]  = config_q.band_edge[3];
      ADDR_M2_0:            read_value[11:0]  = config_q.excess_m2[0];
      ADDR_M2_0 + 10'd1:    read_value[11:0]  = config_q.excess_m2[1];
      ADDR_M2_0 + 10'd2:    read_value[11:0]  = config_q.excess_m2[2];
      ADDR_VFLOOR_0:        read_value[15:0]  = config_q.var_floor[0];
      ADDR_VFLOOR_0 + 10'd1: read_value[15:0] = config_q.var_floor[1];
      ADDR_VFLOOR_0 + 10'd2: read_value[15:0] = config_q.var_floor[2];
      ADDR_THRESH_0:        read_value        = config_q.peak_thresh[0];
      ADDR_THRESH_0 + 10'd1: read_value       = config_q.peak_thresh[1];
      ADDR_THRESH_0 + 10'd2: read_value       = config_q.peak_thresh[2];
      default:              read_value        = '0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Mask data port
  // ---------------------------------------------------------------------------
  // The pulses are gated by mask_busy in their own cycle, so the ring sees a
  // load or read only in a cycle in which it can take one.
  assign mask_fire      = mask_pending & ~mask_busy;
  assign mask_load      = mask_fire & access_write;
  assign mask_read      = mask_fire & ~access_write;
  assign mask_load_word = access_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_pending <= 1'b0;
    end else if (mask_start) begin
      mask_pending <= 1'b1;
    end else if (mask_fire) begin
      mask_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Answer
  // ---------------------------------------------------------------------------
  assign access_done  = (access_valid & ~mask_start) | mask_fire;
  assign access_error = access_valid & error;
  assign access_rdata = mask_pending ? mask_word : read_value;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  // A write to CTRL in the cycle of export_taken wins, so an arm written then
  // stays for the next close.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_q.enable      <= 1'b0;
      config_q.export_arm  <= 1'b0;
      config_q.window      <= WINDOW_DEFAULT;
      config_q.stack_short <= 8'd16;
      config_q.stack_long  <= 8'd16;
      config_q.band_sel    <= 4'hF;
      config_q.band_edge   <= {12'd3072, 12'd2048, 12'd1024, 12'd0};
      config_q.excess_m2   <= {12'd400, 12'd400, 12'd400};
      config_q.var_floor   <= {16'h0040, 16'h0040, 16'h0040};
      config_q.peak_thresh <= '0;
    end else begin
      if (export_taken) begin
        config_q.export_arm <= 1'b0;
      end

      if (update) begin
        case (access_addr)
          ADDR_CTRL: begin
            config_q.enable     <= access_wdata[0];
            config_q.export_arm <= access_wdata[1];
          end
          ADDR_WINDOW:           config_q.window         <= access_wdata[19:0];
          ADDR_STACK: begin
            config_q.stack_short <= access_wdata[7:0];
            config_q.stack_long  <= access_wdata[15:8];
          end
          ADDR_BANDSEL:          config_q.band_sel       <= access_wdata[3:0];
          ADDR_EDGE0:            config_q.band_edge[0]   <= access_wdata[11:0];
          ADDR_EDGE0 + 10'd1:    config_q.band_edge[1]   <= access_wdata[11:0];
          ADDR_EDGE0 + 10'd2:    config_q.band_edge[2]   <= access_wdata[11:0];
          ADDR_EDGE0 + 10'd3:    config_q.band_edge[3]   <= access_wdata[11:0];
          ADDR_M2_0:             config_q.excess_m2[0]   <= access_wdata[11:0];
          ADDR_M2_0 + 10'd1:     config_q.excess_m2[1]   <= access_wdata[11:0];
          ADDR_M2_0 + 10'd2:     config_q.excess_m2[2]   <= access_wdata[11:0];
          ADDR_VFLOOR_0:         config_q.var_floor[0]   <= access_wdata[15:0];
          ADDR_VFLOOR_0 + 10'd1: config_q.var_floor[1]   <= access_wdata[15:0];
          ADDR_VFLOOR_0 + 10'd2: config_q.var_floor[2]   <= access_wdata[15:0];
          ADDR_THRESH_0:         config_q.peak_thresh[0] <= access_wdata;
          ADDR_THRESH_0 + 10'd1: config_q.peak_thresh[1] <= access_wdata;
          ADDR_THRESH_0 + 10'd2: config_q.peak_thresh[2] <= access_wdata;
          default: ;
        endcase
      end
    end
  end

  assign cfg = config_q;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  one_access_at_a_time: assert property (
    @(posedge clk) disable iff (!rst_n) !(access_valid & mask_pending));

  no_mask_pulse_while_busy: assert property (
    @(posedge clk) disable iff (!rst_n) !((mask_load | mask_read) & mask_busy));

endmodule
