// -----------------------------------------------------------------------------
// test_pipe.sv              sky state update and excess test
// -----------------------------------------------------------------------------
module test_pipe
  import cachalote_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  cfg_t             cfg,
  // verilator lint_on UNUSEDSIGNAL

  input  logic             enable_clear,
  input  logic             frame_start,
  input  logic [2:0]       frame_first,
  input  logic [2:0]       frame_closing,

  input  logic             sky_valid,
  input  logic [9:0]       sky_pixel,
  input  logic [26:0]      sky_value,
  input  logic             sky_sat,

  input  logic [63:0]      sky_rdata [6],

  output logic [5:0]       tp_rd_en,
  output logic [8:0]       tp_rd_addr,
  output logic [5:0]       tp_wr_en,
  output logic [8:0]       tp_wr_addr,
  output logic [63:0]      tp_wdata,

  output logic [2:0][5:0]  rows_written,
  output logic             frame_sky_sat,
  output logic             sky_sat_sticky,
  output logic             sky_clear_done
);

  // ---------------------------------------------------------------------------
  // Code helpers
  // ---------------------------------------------------------------------------

  // Timescale 3 marks an idle slot. These selects return 0 for it, so that no
  // read of a per-timescale field or sky bank leaves its range.
  function automatic logic timescale_bit(input logic [2:0] bits, input logic [1:0] timescale);
    case (timescale)
      2'd0:    return bits[0];
      2'd1:    return bits[1];
      2'd2:    return bits[2];
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [15:0] floor_code(input logic [2:0][15:0] codes, input logic [1:0] timescale);
    case (timescale)
      2'd0:    return codes[0];
      2'd1:    return codes[1];
      2'd2:    return codes[2];
      default: return '0;
    endcase
  endfunction

  function automatic logic [11:0] m2_code(input logic [2:0][11:0] codes, input logic [1:0] timescale);
    case (timescale)
      2'd0:    return codes[0];
      2'd1:    return codes[1];
      2'd2:    return codes[2];
      default: return '0;
    endcase
  endfunction

  // mean code {sign, e[3:0], m[14:0]} of a magnitude below 2^31
  function automatic logic [19:0] mean_encode(input logic sign, input logic [30:0] mag);
    logic [3:0]  exponent;
    logic [14:0] mantissa;
    exponent = '0;
    for (int i = 15; i <= 29; i++) begin
      if (mag[i])
        exponent = 4'(i - 14);
    end
    mantissa = 15'(mag >> exponent);
    if (mag[30]) begin
      exponent = 4'd15;
      mantissa = '1;
    end
    return {sign && (mag != '0), exponent, mantissa};
  endfunction

  // variance code {e[4:0], m[10:0]} of a value below 2^43
  function automatic logic [15:0] variance_encode(input logic [42:0] value);
    logic [4:0]  exponent;
    logic [10:0] mantissa;
    exponent = '0;
    for (int i = 11; i <= 41; i++) begin
      if (value[i])
        exponent = 5'(i - 10);
    end
    mantissa = 11'(value >> exponent);
    if (value[42]) begin
      exponent = 5'd31;
      mantissa = '1;
    end
    return {exponent, mantissa};
  endfunction

  // ---------------------------------------------------------------------------
  // Slot generator
  // ---------------------------------------------------------------------------

  // Each pixel makes three slots, one per timescale, on consecutive cycles. A
  // slot whose read would meet the write of the same bank waits one cycle.
  logic        slot_active;
  logic [1:0]  slot_timescale;
  logic [9:0]  slot_pixel;
  logic [26:0] slot_value;
  logic        slot_issue;
  logic [2:0]  slot_bank;

  logic        write_valid;
  logic [2:0]  write_bank;
  logic        slot_clk;

  always_comb begin
    slot_bank  = {slot_timescale, slot_pixel[0]};
    slot_issue = slot_active && !(write_valid && write_bank == slot_bank);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      slot_timescale   <= '0;
    end else if (sky_valid) begin
      slot_active <= 1'b1;
      slot_timescale   <= '0;
    end else if (slot_issue) begin
      slot_active <= (slot_timescale != 2'd2);
      slot_timescale   <= slot_timescale + 2'd1;
    end
  end

  clk_gate u_slot_gate (
    .clk         (clk),
    .enable      (sky_valid),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_pixel <= sky_pixel;
    slot_value <= sky_value;
  end

  // ---------------------------------------------------------------------------
  // Clear sweep
  // ---------------------------------------------------------------------------

  // done rises once the last write of the sweep has reached the banks
  logic       clear_active;
  logic       clear_last;
  logic [8:0] clear_addr;
  logic       clear_clk;

  // clear_last is in the enable so that it falls after the last write
  clk_gate u_clear_gate (
    .clk         (clk),
    .enable      (enable_clear || clear_active || clear_last),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active   <= 1'b0;
      clear_last     <= 1'b0;
      clear_addr     <= '0;
      sky_clear_done <= 1'b0;
    end else begin
      clear_last <= clear_active && (clear_addr == 9'd511);
      if (enable_clear) begin
        clear_active   <= 1'b1;
        clear_addr     <= '0;
        sky_clear_done <= 1'b0;
      end else begin
        if (clear_active) begin
          clear_addr <= clear_addr + 9'd1;
          if (clear_addr == 9'd511)
            clear_active <= 1'b0;
        end
        if (clear_last)
          sky_clear_done <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read latency
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0]         timescale;
    logic               parity;
    logic [8:0]         addr;
    logic signed [26:0] value;
  } slot_tag_t;

  logic            tag_valid_q [3];
  slot_tag_t       slot_tag;
  slot_tag_t [2:0] tag_in;
  slot_tag_t [2:0] tag_q;
  logic [2:0]      tag_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++)
        tag_valid_q[i] <= 1'b0;
    end else begin
      tag_valid_q[0] <= slot_issue;
      tag_valid_q[1] <= tag_valid_q[0];
      tag_valid_q[2] <= tag_valid_q[1];
    end
  end

  // Entry 0 loads on slot_active, a superset of slot_issue, because the
  // issue test reads the write bank from registers without reset. Entry 0 is
  // read only through the entry 1 gate, so the extra loads are never seen.
  assign slot_tag = '{timescale: slot_timescale, parity: slot_pixel[0], addr: slot_pixel[9:1], value: slot_value};
  assign tag_in   = {tag_q[1:0], slot_tag};
  assign tag_load = {tag_valid_q[1], tag_valid_q[0], slot_active};

  for (genvar i = 0; i < 3; i++) begin : g_tag
    slot_tag_t entry;
    logic      entry_clk;

    clk_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_load[i]),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= tag_in[i];
    end

    assign tag_q[i] = entry;
  end

  // ---------------------------------------------------------------------------
  // Stage valid and tags
  // ---------------------------------------------------------------------------

  // stages a..h
  localparam int STAGES = 8;

  logic [STAGES-1:0]      valid_q;
  logic [STAGES-1:0]      stage_load;
  logic [STAGES-1:0]      stage_clk;
  logic [STAGES-1:0][1:0] timescale_in;
  logic [STAGES-1:0]      parity_in;
  logic [STAGES-1:0][8:0] addr_in;
  logic [STAGES-1:0][1:0] timescale_q;
  logic [STAGES-1:0]      parity_q;
  logic [STAGES-1:0][8:0] addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_q <= '0;
    else
      valid_q <= {valid_q[STAGES-2:0], tag_valid_q[2]};
  end

  // Stage data have no reset and load only while the stage before is valid.
  // Every reader qualifies them with a stage valid or a bank write enable, so
  // the held values are never seen.
  assign stage_load   = {valid_q[STAGES-2:0], tag_valid_q[2]};
  assign timescale_in = {timescale_q[STAGES-2:0], tag_q[2].timescale};
  assign parity_in    = {parity_q[STAGES-2:0], tag_q[2].parity};
  assign addr_in      = {addr_q[STAGES-2:0], tag_q[2].addr};

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [1:0] timescale;
    logic       parity;
    logic [8:0] addr;

    clk_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load[s]),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gclk        (stage_clk[s])
    );

    always_ff @(posedge stage_clk[s]) begin
      timescale <= timescale_in[s];
      parity    <= parity_in[s];
      addr      <= addr_in[s];
    end

    assign timescale_q[s] = timescale;
    assign parity_q[s]    = parity;
    assign addr_q[s]      = addr;
  end

  // ---------------------------------------------------------------------------
  // Stage a: word capture
  // ---------------------------------------------------------------------------

  logic [62:0]        read_word;
  logic signed [26:0] a_stack;
  logic signed [26:0] a_value;
  logic [19:0]        a_mean;
  logic [15:0]        a_variance;

  always_comb begin
    case ({tag_q[2].timescale, tag_q[2].parity})
      3'd0:    read_word = sky_rdata[0][62:0];
      3'd1:    read_word = sky_rdata[1][62:0];
      3'd2:    read_word = sky_rdata[2][62:0];
      3'd3:    read_word = sky_rdata[3][62:0];
      3'd4:    read_word = sky_rdata[4][62:0];
      3'd5:    read_word = sky_rdata[5][62:0];
      default: read_word = '0;
    endcase
  end

  always_ff @(posedge stage_clk[0]) begin
    a_stack <= read_word[26:0];
    a_mean  <= read_word[46:27];
    a_variance   <= read_word[62:47];
    a_value <= tag_q[2].value;
  end

  // ---------------------------------------------------------------------------
  // Stage b: mean decode, stack update
  // ---------------------------------------------------------------------------

  logic               b_first;
  logic [29:0]        b_mean_magnitude;
  logic signed [27:0] b_stack_sum;
  logic               b_stack_over;
  logic signed [26:0] b_stack_sat;

  logic signed [26:0] b_old_stack;
  logic signed [30:0] b_mean;
  logic [15:0]        b_variance;
  logic signed [26:0] b_stack;
  logic               b_sat;

  always_comb begin
    b_first      = timescale_bit(frame_first, timescale_q[0]);
    b_mean_magnitude   = 30'(a_mean[14:0]) << a_mean[18:15];
    b_stack_sum  = 28'(a_stack) + 28'(a_value);
    b_stack_over = (b_stack_sum[27] != b_stack_sum[26]);
    b_stack_sat  = b_stack_over ? {b_stack_sum[27], {26{!b_stack_sum[27]}}} : b_stack_sum[26:0];
  end

  always_ff @(posedge stage_clk[1]) begin
    b_old_stack <= a_stack;
    b_mean      <= a_mean[19] ? -$signed({1'b0, b_mean_magnitude}) : $signed({1'b0, b_mean_magnitude});
    b_variance       <= a_variance;
    b_stack     <= b_first ? a_value : b_stack_sat;
    b_sat       <= !b_first && b_stack_over;
  end

  // ---------------------------------------------------------------------------
  // Stage c: deviation and new mean
  // ---------------------------------------------------------------------------

  // dc = floor((16 stack - B16) / 16) = stack - ceil(B16 / 16)
  logic               c_first;
  logic signed [26:0] c_mean_floor;
  logic               c_mean_frac;
  logic signed [27:0] c_deviation_term;

  logic signed [27:0] c_deviation;
  logic signed [31:0] c_mean_new;
  logic [15:0]        c_variance;
  logic signed [26:0] c_stack;

  always_comb begin
    c_first      = timescale_bit(frame_first, timescale_q[1]);
    c_mean_floor = b_mean[30:4];
    c_mean_frac  = (b_mean[3:0] != '0);
    c_deviation_term   = 28'(b_old_stack) - 28'(c_mean_floor) - 28'(c_mean_frac);
  end

  always_ff @(posedge stage_clk[2]) begin
    c_deviation      <= c_first ? c_deviation_term : '0;
    c_mean_new <= c_first ? 32'(b_mean) + 32'(b_old_stack) - 32'(c_mean_floor) - 32'(c_mean_frac)
                          : 32'(b_mean);
    c_variance      <= b_variance;
    c_stack    <= b_stack;
  end

  // ---------------------------------------------------------------------------
  // Stage d: square partial products, mean magnitude, variance term
  // ---------------------------------------------------------------------------

  // The square is exact for |dc| <= 2^23. Beyond that the new variance is at
  // least 2^42, which saturates the code anyway.
  logic               d_first;
  logic signed [11:0] d_deviation_high;
  logic [11:0]        d_deviation_low;
  logic [14:0]        d_variance_scaled;

  logic signed [23:0] d_square_hh;
  logic signed [24:0] d_square_hl;
  logic [23:0]        d_square_ll;
  logic               d_square_big;
  logic               d_mean_sign;
  logic [30:0]        d_mean_magnitude;
  logic [45:0]        d_variance_term;
  logic signed [26:0] d_stack;

  always_comb begin
    d_first      = timescale_bit(frame_first, timescale_q[2]);
    d_deviation_high   = c_deviation[23:12];
    d_deviation_low    = c_deviation[11:0];
    // 15 V on the first frame, else 16 V so that the new variance equals V
    d_variance_scaled = d_first ? ({c_variance[10:0], 4'b0} - 15'(c_variance[10:0])) : {c_variance[10:0], 4'b0};
  end

  always_ff @(posedge stage_clk[3]) begin
    d_square_hh     <= d_deviation_high * d_deviation_high;
    d_square_hl     <= d_deviation_high * $signed({1'b0, d_deviation_low});
    d_square_ll     <= d_deviation_low * d_deviation_low;
    d_square_big    <= (c_deviation[27:23] != {5{c_deviation[23]}});
    d_mean_sign <= c_mean_new[31];
    d_mean_magnitude  <= c_mean_new[31] ? 31'(-c_mean_new) : c_mean_new[30:0];
    d_variance_term  <= 46'(d_variance_scaled) << c_variance[15:11];
    d_stack     <= c_stack;
  end

  // ---------------------------------------------------------------------------
  // Stage e: new variance value, mean code
  // ---------------------------------------------------------------------------

  logic               e_first;
  logic [42:0]        e_variance_sum;
  logic [14:0]        e_low_mask;

  logic [42:0]        e_variance_new;
  logic               e_variance_big;
  logic [19:0]        e_mean_code;
  logic               e_mean_sat;
  logic               e_test_sign;
  logic [29:0]        e_test_magnitude;
  logic signed [26:0] e_stack;

  always_comb begin
    e_first   = timescale_bit(frame_first, timescale_q[3]);
    e_variance_sum = 43'((47'(d_variance_term)
              + (e_first ? 47'((48'(d_square_hh) <<< 24) + (48'(d_square_hl) <<< 13) + 48'(d_square_ll)) : '0)) >> 4);
    // truncated mean magnitude: bits below exponent e cleared
    for (int i = 0; i < 15; i++)
      e_low_mask[i] = ((d_mean_magnitude >> (i + 15)) != '0);
  end

  always_ff @(posedge stage_clk[4]) begin
    e_variance_new   <= e_variance_sum;
    e_variance_big   <= e_first && d_square_big;
    e_mean_code <= mean_encode(d_mean_sign, d_mean_magnitude);
    e_mean_sat  <= d_mean_magnitude[30];
    e_test_sign <= d_mean_sign;
    e_test_magnitude  <= d_mean_magnitude[30] ? {15'h7fff, 15'h0} : d_mean_magnitude[29:0] & ~{15'h0, e_low_mask};
    e_stack     <= d_stack;
  end

  // ---------------------------------------------------------------------------
  // Stage f: variance code, floor choice, excess
  // ---------------------------------------------------------------------------

  logic [42:0]        f_variance_value;
  logic [15:0]        f_floor_code;
  logic signed [31:0] f_excess;

  logic [15:0]        f_variance_code;
  logic               f_variance_sat;
  logic               f_use_variance;
  logic [19:0]        f_mean_code;
  logic signed [27:0] f_excess_counts;
  logic               f_positive;
  logic signed [26:0] f_stack;

  always_comb begin
    f_variance_value = e_variance_big ? {1'b1, 42'h0} : e_variance_new;
    f_floor_code    = floor_code(cfg.var_floor, timescale_q[4]);
    f_excess    = e_test_sign ? (32'(e_stack) <<< 4) + 32'(e_test_magnitude)
                              : (32'(e_stack) <<< 4) - 32'(e_test_magnitude);
  end

  always_ff @(posedge stage_clk[5]) begin
    f_variance_code      <= variance_encode(f_variance_value);
    f_variance_sat       <= f_variance_value[42];
    // Vn >= m 2^e exactly when floor(Vn / 2^e) >= m
    f_use_variance       <= ((f_variance_value >> f_floor_code[15:11]) >= 43'(f_floor_code[10:0]));
    f_mean_code     <= e_mean_code;
    f_excess_counts <= f_excess[31:4];
    f_positive      <= !f_excess[31] && (f_excess != '0);
    f_stack         <= e_stack;
  end

  // ---------------------------------------------------------------------------
  // Stage g: threshold mantissa product
  // ---------------------------------------------------------------------------

  logic [15:0]        g_floor_code;
  logic [10:0]        g_mantissa;
  logic [4:0]         g_exponent_sel;
  logic [11:0]        g_m2;

  logic [22:0]        g_product;
  logic [4:0]         g_exponent;
  logic [24:0]        g_excess;
  logic               g_huge;
  logic               g_positive;
  logic [15:0]        g_variance_code;
  logic [19:0]        g_mean_code;
  logic signed [26:0] g_stack;

  always_comb begin
    g_floor_code   = floor_code(cfg.var_floor, timescale_q[5]);
    g_mantissa     = f_use_variance ? f_variance_code[10:0]  : g_floor_code[10:0];
    g_exponent_sel = f_use_variance ? f_variance_code[15:11] : g_floor_code[15:11];
    g_m2           = m2_code(cfg.excess_m2, timescale_q[5]);
  end

  always_ff @(posedge stage_clk[6]) begin
    g_product   <= g_m2 * g_mantissa;
    g_exponent  <= g_exponent_sel;
    g_excess    <= f_excess_counts[24:0];
    g_huge      <= f_positive && (f_excess_counts[27:25] != '0);
    g_positive  <= f_positive;
    g_variance_code  <= f_variance_code;
    g_mean_code <= f_mean_code;
    g_stack     <= f_stack;
  end

  // ---------------------------------------------------------------------------
  // Stage h: threshold shift, excess square partial products
  // ---------------------------------------------------------------------------

  logic [49:0]        h_threshold;
  logic [25:0]        h_square_hh;
  logic [24:0]        h_square_hl;
  logic [23:0]        h_square_ll;
  logic               h_huge;
  logic               h_positive;
  logic [15:0]        h_variance_code;
  logic [19:0]        h_mean_code;
  logic signed [26:0] h_stack;

  always_ff @(posedge stage_clk[7]) begin
    h_threshold <= 50'((54'(g_product) << g_exponent) >> 4);
    h_square_hh     <= g_excess[24:12] * g_excess[24:12];
    h_square_hl     <= g_excess[24:12] * g_excess[11:0];
    h_square_ll     <= g_excess[11:0] * g_excess[11:0];
    h_huge      <= g_huge;
    h_positive  <= g_positive;
    h_variance_code  <= g_variance_code;
    h_mean_code <= g_mean_code;
    h_stack     <= g_stack;
  end

  // ---------------------------------------------------------------------------
  // Write
  // ---------------------------------------------------------------------------

  // flag when 16 ec^2 > M2 * Vsel, the square taken from its partial products.
  // That holds exactly when ec^2 > (M2 * Vsel) >> 4, so the threshold's four
  // low bits are not kept.
  logic signed [51:0] write_margin;
  logic               write_flag;

  always_comb begin
    write_margin = (52'(h_square_hh) << 24) + (52'(h_square_hl) << 13) + 52'(h_square_ll) - 52'(h_threshold);
    write_flag   = timescale_bit(frame_closing, timescale_q[7]) && h_positive && (h_huge || (write_margin > 0));

    write_valid = valid_q[7];
    write_bank  = {timescale_q[7], parity_q[7]};
  end

  always_comb begin
    tp_rd_en   = '0;
    tp_rd_addr = slot_pixel[9:1];
    tp_wr_en   = '0;
    tp_wr_addr = addr_q[7];
    tp_wdata   = {write_flag, h_variance_code, h_mean_code, h_stack};

    if (slot_issue)
      tp_rd_en[slot_bank] = 1'b1;
    if (write_valid)
      tp_wr_en[write_bank] = 1'b1;

    if (clear_active) begin
      tp_wr_en   = '1;
      tp_wr_addr = clear_addr;
      tp_wdata   = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Progress and saturation
  // ---------------------------------------------------------------------------

  logic slot_sat;
  logic rows_clk;

  always_comb begin
    slot_sat = (valid_q[1] && b_sat)
            || (valid_q[4] && timescale_bit(frame_first, timescale_q[4]) && e_mean_sat)
            || (valid_q[5] && timescale_bit(frame_first, timescale_q[5]) && f_variance_sat);
  end

  // The row test reads the write address, which has no reset, so the gate
  // opens on every pipe write and the test stays a mux.
  clk_gate u_rows_gate (
    .clk         (clk),
    .enable      (frame_start || write_valid),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (rows_clk)
  );

  always_ff @(posedge rows_clk or negedge rst_n) begin
    if (!rst_n)
      rows_written <= '0;
    else if (frame_start)
      rows_written <= '0;
    else if (write_valid && addr_q[7][3:0] == 4'hf && parity_q[7])
      rows_written[timescale_q[7]] <= 6'(addr_q[7][8:4]) + 6'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sky_sat  <= 1'b0;
      sky_sat_sticky <= 1'b0;
    end else begin
      if (frame_start)
        frame_sky_sat <= 1'b0;
      else if ((sky_valid && sky_sat) || slot_sat)
        frame_sky_sat <= 1'b1;

      if (enable_clear)
        sky_sat_sticky <= 1'b0;
      else if ((sky_valid && sky_sat) || slot_sat)
        sky_sat_sticky <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // verilator lint_off SYNCASYNCNET

  // a new pixel never arrives before the previous one has issued its last slot
  assert property (@(posedge clk) disable iff (!rst_n)
    sky_valid |-> !slot_active || (slot_issue && slot_timescale == 2'd2))
    else $error("sky values closer than the test pipe accepts");

  // stage data are held while not valid, so a write of unknown data means a
  // stage loaded on the wrong edge
  assert property (@(posedge clk) disable iff (!rst_n)
    write_valid |-> !$isunknown({tp_wr_addr, tp_wdata}))
    else $error("test pipe write of unknown address or data");

  // verilator lint_on SYNCASYNCNET

endmodule
