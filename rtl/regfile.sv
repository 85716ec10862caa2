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
  input  logic        sky_sat_sticky,

  output logic        test_start,
  output logic        test_ctrl_write,
  output logic        test_check_write,
  input  logic        test_running,
  input  logic [31:0] test_ctrl,
  input  logic [31:0] test_check,
  input  logic [31:0] test_status,
  input  logic [9:0]  test_fails,
  input  logic [63:0] test_bits,
  input  logic [16:0] test_cycles
);

  localparam logic [19:0] WINDOW_MAX = 20'd524288;

  cfg_t        config_q;
  logic        enable_q;
  logic        export_arm_q;
  logic [3:0]  band_sel_q;
  logic [19:0] window_q;
  logic [7:0]  stack_short_q;
  logic [7:0]  stack_long_q;
  logic [11:0] band_edge_q   [4];
  logic [11:0] excess_m2_q   [3];
  logic [15:0] var_floor_q   [3];
  logic [31:0] peak_thresh_q [3];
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
  logic        hit_test_ctrl;
  logic        hit_test_check;
  logic        test_refused;
  logic        locked;
  logic        window_bad;
  logic        stack_bad;
  logic        enable_refused;
  logic        error;
  logic        update;
  logic        write_access;
  logic        window_clk;
  logic        stack_clk;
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
  assign hit_test_ctrl  = access_addr == ADDR_MBIST_CTRL;
  assign hit_test_check = access_addr == ADDR_MBIST_CHECK;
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
  assign enable_refused = access_wdata[0] & ~config_q.enable & (busy | test_running);

  // The memory test starts only on a stopped, idle block, and its registers
  // hold while it runs.
  assign test_refused   = test_running | (hit_test_ctrl & access_wdata[0] & locked);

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
    if (access_write & (hit_test_ctrl | hit_test_check) & test_refused) begin
      error = 1'b1;
    end
  end

  assign update     = access_valid & access_write & ~error;

  assign test_ctrl_write  = update & hit_test_ctrl;
  assign test_check_write = update & hit_test_check;
  assign test_start       = test_ctrl_write & access_wdata[0];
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
      ADDR_MBIST_CTRL:      read_value        = test_ctrl;
      ADDR_MBIST_CHECK:     read_value        = test_check;
      ADDR_MBIST_STAT:      read_value        = test_status;
      ADDR_MBIST_FAILS:     read_value[9:0]   = test_fails;
      ADDR_MBIST_BITS0:     read_value        = test_bits[31:0];
      ADDR_MBIST_BITS1:     read_value        = test_bits[63:32];
      ADDR_MBIST_CYC:       read_value[16:0]  = test_cycles;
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
  // Control
  // ---------------------------------------------------------------------------
  // A write to CTRL in the cycle of export_taken wins, so an arm written then
  // stays for the next close.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q     <= 1'b0;
      export_arm_q <= 1'b0;
      band_sel_q   <= 4'hF;
    end else begin
      if (export_taken) begin
        export_arm_q <= 1'b0;
      end

      if (update) begin
        case (access_addr)
          ADDR_CTRL: begin
            enable_q     <= access_wdata[0];
            export_arm_q <= access_wdata[1];
          end
          ADDR_BANDSEL: band_sel_q <= access_wdata[3:0];
          default: ;
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  // A gate opens on every write to its address, refused or not, and error
  // still keeps the old value. This keeps the limit checks on the write data
  // out of the enable.
  assign write_access = access_valid & access_write;

  clk_gate u_window_gate (
    .clk         (clk),
    .enable      (write_access & hit_window),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= WINDOW_DEFAULT;
    end else if (!error) begin
      window_q <= access_wdata[19:0];
    end
  end

  clk_gate u_stack_gate (
    .clk         (clk),
    .enable      (write_access & hit_stack),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (stack_clk)
  );

  always_ff @(posedge stack_clk or negedge rst_n) begin
    if (!rst_n) begin
      stack_short_q <= 8'd16;
      stack_long_q  <= 8'd16;
    end else if (!error) begin
      stack_short_q <= access_wdata[7:0];
      stack_long_q  <= access_wdata[15:8];
    end
  end

  // band edges
  for (genvar e = 0; e < 4; e++) begin : g_edge
    logic        edge_clk;
    logic [11:0] band_edge;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (write_access & (access_addr == ADDR_EDGE0 + 10'(e))),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gclk        (edge_clk)
    );

    always_ff @(posedge edge_clk or negedge rst_n) begin
      if (!rst_n) begin
        band_edge <= 12'(1024 * e);
      end else if (!error) begin
        band_edge <= access_wdata[11:0];
      end
    end

    assign band_edge_q[e] = band_edge;
  end

  // excess, variance floor and peak threshold of each timescale
  for (genvar t = 0; t < 3; t++) begin : g_timescale
    logic        m2_clk;
    logic        vfloor_clk;
    logic        thresh_clk;
    logic [11:0] excess_m2;
    logic [15:0] var_floor;
    logic [31:0] peak_thresh;

    clk_gate u_m2_gate (
      .clk         (clk),
      .enable      (write_access & (access_addr == ADDR_M2_0 + 10'(t))),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gclk        (m2_clk)
    );

    clk_gate u_vfloor_gate (
      .clk         (clk),
      .enable      (write_access & (access_addr == ADDR_VFLOOR_0 + 10'(t))),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gclk        (vfloor_clk)
    );

    clk_gate u_thresh_gate (
      .clk         (clk),
      .enable      (write_access & (access_addr == ADDR_THRESH_0 + 10'(t))),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gclk        (thresh_clk)
    );

    always_ff @(posedge m2_clk or negedge rst_n) begin
      if (!rst_n) begin
        excess_m2 <= 12'd400;
      end else if (!error) begin
        excess_m2 <= access_wdata[11:0];
      end
    end

    always_ff @(posedge vfloor_clk or negedge rst_n) begin
      if (!rst_n) begin
        var_floor <= 16'h0040;
      end else if (!error) begin
        var_floor <= access_wdata[15:0];
      end
    end

    always_ff @(posedge thresh_clk or negedge rst_n) begin
      if (!rst_n) begin
        peak_thresh <= '0;
      end else if (!error) begin
        peak_thresh <= access_wdata;
      end
    end

    assign excess_m2_q[t]   = excess_m2;
    assign var_floor_q[t]   = var_floor;
    assign peak_thresh_q[t] = peak_thresh;
  end

  always_comb begin
    config_q.enable      = enable_q;
    config_q.export_arm  = export_arm_q;
    config_q.window      = window_q;
    config_q.stack_short = stack_short_q;
    config_q.stack_long  = stack_long_q;
    config_q.band_sel    = band_sel_q;
    for (int e = 0; e < 4; e++)
      config_q.band_edge[e] = band_edge_q[e];
    for (int t = 0; t < 3; t++) begin
      config_q.excess_m2[t]   = excess_m2_q[t];
      config_q.var_floor[t]   = var_floor_q[t];
      config_q.peak_thresh[t] = peak_thresh_q[t];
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
