// -----------------------------------------------------------------------------
// shadow_acc.sv             read-modify-write of the accumulating shadowgram
// -----------------------------------------------------------------------------
module shadow_acc
  import cachalote_pkg::sram_req_t;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // event queue head
  input  logic             head_valid,
  input  logic [21:0]      head_data,
  output logic             pop,

  // configuration
  input  logic [3:0][11:0] band_edge,

  // frame control
  input  logic             enable_start,
  input  logic             window_open,
  input  logic             window_close,
  input  logic             acc_pair,
  input  logic [1:0]       clear_pair,
  input  logic [8:0]       clear_addr,

  // reads of the frozen pair, one per bank
  input  logic [1:0]       frozen_read,
  input  logic [1:0][8:0]  frozen_addr,

  // banks a0 a1 b0 b1
  output sram_req_t [3:0]  bank_req,
  input  logic [3:0][63:0] bank_rdata,

  // counts and flags
  output logic [31:0]      dropped_total,
  output logic [31:0]      window_dropped,
  output logic [1:0]       pair_sat,
  output logic             shadow_sat_sticky,
  output logic             idle
);

  typedef struct packed {
    logic       pair;
    logic [9:0] pixel;
    logic [1:0] band;
  } event_t;

  // ---------------------------------------------------------------------------
  // Cycle 0: band lookup and issue
  // ---------------------------------------------------------------------------
  logic [9:0]  head_pixel;
  logic [11:0] head_channel;
  logic [3:0]  above_edge;
  logic        has_band;
  logic [1:0]  head_band;
  logic        bank_writes;
  logic        take;
  logic        drop;
  logic        event_seen;

  logic        s1_valid;
  logic        s2_valid;
  logic        s3_valid;
  event_t      s1;
  event_t      s2;
  event_t      s3;
  logic        s3_hit4;
  logic        s3_hit5;
  logic        s3_hit6;
  logic        s4_valid;
  logic        s4_pair;
  logic [9:0]  s4_pixel;
  logic [63:0] s4_word;
  logic        s4_sat;
  logic        s5_valid;
  logic        s5_pair;
  logic [9:0]  s5_pixel;
  logic [63:0] s5_word;
  logic [63:0] s6_word;

  assign head_pixel   = head_data[9:0];
  assign head_channel = head_data[21:10];

  for (genvar b = 0; b < 4; b++) begin : g_edge
    assign above_edge[b] = head_channel >= band_edge[b];
  end

  assign has_band  = |above_edge;
  assign head_band = above_edge[3] ? 2'd3 :
                     above_edge[2] ? 2'd2 :
                     above_edge[1] ? 2'd1 : 2'd0;

  // The write of the event taken four cycles ago is presented next cycle.
  // An event for the same bank waits, so no bank sees two accesses at once.
  assign bank_writes = s4_valid && (s4_pair == acc_pair) && (s4_pixel[0] == head_pixel[0]);

  assign take = head_valid && window_open && has_band && !bank_writes;
  assign drop = head_valid && window_open && !has_band;

  // Take and drop both wait for the band lookup, which is too late for a
  // clock gate, so the gates of their registers open on any head in a window.
  assign event_seen = head_valid && window_open;

  // discard everything while no window is open
  assign pop = head_valid && (!window_open || !has_band || !bank_writes);

  // ---------------------------------------------------------------------------
  // Cycles 1 to 3: read, capture, bypass compare
  // ---------------------------------------------------------------------------
  logic s1_clk;
  logic s2_clk;
  logic s3_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s3_hit4  <= 1'b0;
      s3_hit5  <= 1'b0;
      s3_hit6  <= 1'b0;
    end else begin
      s1_valid <= take;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      // Writes still in flight when this read was taken: the next three older
      // events. Pair and pixel both match, so an event just before a close
      // never feeds one just after it.
      s3_hit4  <= s3_valid && ({s3.pair, s3.pixel} == {s2.pair, s2.pixel});
      s3_hit5  <= s4_valid && ({s4_pair, s4_pixel} == {s2.pair, s2.pixel});
      s3_hit6  <= s5_valid && ({s5_pair, s5_pixel} == {s2.pair, s2.pixel});
    end
  end

  // Event fields hold while their stage is empty. The compares above and the
  // stages below read them only beside a valid.
  clk_gate u_s1_gate (
    .clk         (clk),
    .enable      (event_seen),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (s1_clk)
  );

  clk_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (s2_clk)
  );

  clk_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (s3_clk)
  );

  always_ff @(posedge s1_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1 <= '0;
    end else begin
      s1.pair  <= acc_pair;
      s1.pixel <= head_pixel;
      s1.band  <= head_band;
    end
  end

  always_ff @(posedge s2_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2 <= '0;
    end else begin
      s2 <= s1;
    end
  end

  always_ff @(posedge s3_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3 <= '0;
    end else begin
      s3 <= s2;
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle 3: increment with bypass and bank select
  // ---------------------------------------------------------------------------
  logic [63:0] base_word;
  logic [15:0] count;
  logic        count_full;
  logic [15:0] count_next;
  logic [63:0] word_next;

  always_comb begin
    if (s3_hit4) begin
      base_word = s4_word;
    end else if (s3_hit5) begin
      base_word = s5_word;
    end else if (s3_hit6) begin
      base_word = s6_word;
    end else begin
      base_word = bank_rdata[{s3.pair, s3.pixel[0]}];
    end
  end

  assign count      = base_word[16*s3.band +: 16];
  assign count_full = &count;
  assign count_next = count_full ? count : count + 16'd1;

  // Each band is written under its own select. A variable part-select write
  // reads back from the netlist as a negative-index select, which simulates as 0.
  always_comb begin
    word_next = base_word;
    for (int b = 0; b < 4; b++) begin
      if (s3.band == 2'(b))
        word_next[16*b +: 16] = count_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Cycles 4 to 6: result, write, written
  // ---------------------------------------------------------------------------
  logic s4_clk;
  logic s5_clk;
  logic s6_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_sat   <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_sat   <= s3_valid && count_full;
      s5_valid <= s4_valid;
    end
  end

  // Stage words hold while their stage is empty. The bypass takes a word only
  // on a hit, which needs the valid of that stage, and the write needs s4_valid.
  clk_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (s4_clk)
  );

  clk_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (s5_clk)
  );

  clk_gate u_s6_gate (
    .clk         (clk),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (s6_clk)
  );

  // reset, as they steer the bank gates
  always_ff @(posedge s4_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_pair  <= 1'b0;
      s4_pixel <= '0;
    end else begin
      s4_pair  <= s3.pair;
      s4_pixel <= s3.pixel;
    end
  end

  always_ff @(posedge s4_clk) begin
    s4_word <= word_next;
  end

  always_ff @(posedge s5_clk) begin
    s5_pair  <= s4_pair;
    s5_pixel <= s4_pixel;
    s5_word  <= s4_word;
  end

  always_ff @(posedge s6_clk) begin
    s6_word <= s5_word;
  end

  // ---------------------------------------------------------------------------
  // Bank requests
  // ---------------------------------------------------------------------------
  logic [3:0] use_clear;
  logic [3:0] use_read;
  logic [3:0] use_write;
  logic [3:0] use_frozen;
  sram_req_t [3:0] req_next;

  for (genvar k = 0; k < 4; k++) begin : g_bank
    localparam logic PAIR = k[1];
    localparam logic BANK = k[0];

    logic        address_load;
    logic        address_clk;
    logic        data_clk;
    logic        req_enable;
    logic        req_write;
    logic [8:0]  req_address;
    logic [63:0] req_data;

    assign use_clear[k]  = clear_pair[PAIR];
    assign use_read[k]   = take && (acc_pair == PAIR) && (head_pixel[0] == BANK);
    assign use_write[k]  = s4_valid && (s4_pair == PAIR) && (s4_pixel[0] == BANK);
    assign use_frozen[k] = frozen_read[BANK] && (acc_pair != PAIR);

    assign req_next[k].en    = use_clear[k] | use_read[k] | use_write[k] | use_frozen[k];
    assign req_next[k].we    = use_clear[k] | use_write[k];
    assign req_next[k].addr  = ({9{use_clear[k]}}  & clear_addr)
                             | ({9{use_write[k]}}  & s4_pixel[9:1])
                             | ({9{use_read[k]}}   & head_pixel[9:1])
                             | ({9{use_frozen[k]}} & frozen_addr[BANK]);
    assign req_next[k].wdata = use_clear[k] ? 64'd0 : s4_word;

    // The macro reads the address only with en and the data only with we.
    // An event read is covered by any head of this pair in a window.
    assign address_load = use_clear[k] | use_write[k] | use_frozen[k] |
                          (event_seen && (acc_pair == PAIR));

    clk_gate u_address_gate (
      .clk         (clk),
      .enable      (address_load),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gclk        (address_clk)
    );

    clk_gate u_data_gate (
      .clk         (clk),
      .enable      (req_next[k].we),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gclk        (data_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        req_enable <= 1'b0;
        req_write  <= 1'b0;
      end else begin
        req_enable <= req_next[k].en;
        req_write  <= req_next[k].we;
      end
    end

    always_ff @(posedge address_clk or negedge rst_n) begin
      if (!rst_n) begin
        req_address <= '0;
      end else begin
        req_address <= req_next[k].addr;
      end
    end

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        req_data <= '0;
      end else begin
        req_data <= req_next[k].wdata;
      end
    end

    assign bank_req[k] = '{en: req_enable, we: req_write, addr: req_address, wdata: req_data};

    one_access_per_bank: assert property (
      @(posedge clk) disable iff (!rst_n)
      $onehot0({use_clear[k], use_read[k], use_write[k], use_frozen[k]})
    );

    write_within_six: assert property (
      @(posedge clk) disable iff (!rst_n)
      $past(use_read[k], 5) |->
        bank_req[k].en && bank_req[k].we && (bank_req[k].addr == $past(head_pixel[9:1], 5))
    );
  end

  // ---------------------------------------------------------------------------
  // Counts and flags
  // ---------------------------------------------------------------------------
  logic [31:0] window_count;
  logic [31:0] window_count_next;
  logic        count_clk;
  logic        flag_clk;

  assign window_count_next = (drop && !(&window_count)) ? window_count + 32'd1 : window_count;

  // drops are known late, so any head in a window opens the gate
  clk_gate u_count_gate (
    .clk         (clk),
    .enable      (enable_start || window_close || event_seen),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (count_clk)
  );

  clk_gate u_flag_gate (
    .clk         (clk),
    .enable      (enable_start || window_close || s4_sat),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (flag_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_total <= '0;
      window_count  <= '0;
    end else if (enable_start) begin
      dropped_total <= '0;
      window_count  <= '0;
    end else begin
      if (drop && !(&dropped_total)) begin
        dropped_total <= dropped_total + 32'd1;
      end

      if (window_close) begin
        window_count <= '0;
      end else begin
        window_count <= window_count_next;
      end
    end
  end

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_dropped    <= '0;
      pair_sat          <= '0;
      shadow_sat_sticky <= 1'b0;
    end else if (enable_start) begin
      window_dropped    <= '0;
      pair_sat          <= '0;
      shadow_sat_sticky <= 1'b0;
    end else begin
      if (window_close) begin
        window_dropped <= window_count_next;
      end

      // the pair taking the next window starts clean
      if (window_close) begin
        pair_sat[!acc_pair] <= 1'b0;
      end
      if (s4_sat) begin
        pair_sat[s4_pair] <= 1'b1;
        shadow_sat_sticky <= 1'b1;
      end
    end
  end

  assign idle = !(s1_valid || s2_valid || s3_valid || s4_valid || s5_valid);

endmodule
