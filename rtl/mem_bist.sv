// -----------------------------------------------------------------------------
// mem_bist.sv               March C- test of the ten banks
// -----------------------------------------------------------------------------
module mem_bist
  import cachalote_pkg::test_req_t;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        ctrl_write,
  input  logic        check_write,
  input  logic [31:0] write_data,

  output logic        running,
  output logic [31:0] ctrl_word,
  output logic [31:0] check_word,
  output logic [31:0] status_word,
  output logic [9:0]  fails,
  output logic [63:0] fail_bits,
  output logic [16:0] cycles,

  output test_req_t   bank_test     [10],
  input  logic [63:0] bank_mismatch [10],
  input  logic [9:0]  bank_failed
);

  localparam int WEST = 0;
  localparam int EAST = 1;

  // column and slot of each bank, in the order of the BANKS field
  function automatic logic is_east(input logic [3:0] bank);
    is_east = (bank >= 4'd4) & (bank <= 4'd7) | (bank == 4'd9);
  endfunction

  function automatic logic [2:0] slot_of(input logic [3:0] bank);
    case (bank)
      4'd0, 4'd4: slot_of = 3'd0;
      4'd1, 4'd5: slot_of = 3'd1;
      4'd2, 4'd6: slot_of = 3'd2;
      4'd3, 4'd7: slot_of = 3'd3;
      default:    slot_of = 3'd4;
    endcase
  endfunction

  logic        config_clk;
  logic        run_clk;
  logic        run_active;
  logic [9:0]  banks_q;
  logic        check_q;
  logic [8:0]  check_addr_q;
  logic [3:0]  check_bank_q;
  logic [2:0]  check_element_q;
  logic        check_bg_q;
  logic        running_q;
  logic        draining_q;
  logic [1:0]  drain_count_q;
  logic        done_q;
  logic [3:0]  bank_q;
  logic        background_q;
  logic [2:0]  element_q;
  logic [8:0]  address_q;
  logic        phase_q;
  logic [16:0] cycles_q;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  clk_gate u_config_gate (
    .clk         (clk),
    .enable      (ctrl_write | check_write),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      banks_q      <= 10'h3FF;
      check_q      <= 1'b0;
      check_addr_q <= '0;
      check_bank_q    <= '0;
      check_element_q <= '0;
      check_bg_q      <= 1'b0;
    end else begin
      if (ctrl_write) begin
        banks_q <= write_data[25:16];
        check_q <= write_data[1];
      end
      if (check_write) begin
        check_addr_q    <= write_data[8:0];
        check_bank_q    <= write_data[19:16];
        check_element_q <= write_data[22:20];
        check_bg_q      <= write_data[23];
      end
    end
  end

  assign ctrl_word  = {6'd0, banks_q, 14'd0, check_q, 1'b0};
  assign check_word = {8'd0, check_bg_q, check_element_q, check_bank_q, 7'd0, check_addr_q};

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  logic       single_op;
  logic       descending;
  logic       word_last;
  logic       address_last;
  logic       op_valid;
  logic       op_write;
  logic       op_data;
  logic       op_expect;
  logic       op_invert;
  logic [3:0] first_bank;
  logic [3:0] next_bank;
  logic       first_found;
  logic       next_found;
  logic [2:0] element_next;
  logic       test_end;

  assign single_op    = (element_q == 3'd0) | (element_q == 3'd5);
  assign descending   = (element_q == 3'd3) | (element_q == 3'd4);
  assign word_last    = single_op | phase_q;
  assign address_last = descending ? (address_q == 9'd0) : (address_q == 9'd511);
  assign element_next = (element_q == 3'd5) ? 3'd0 : element_q + 3'd1;

  // lowest selected bank at a start, next selected bank after bank_q
  always_comb begin
    first_bank  = '0;
    first_found = 1'b0;
    for (int k = 9; k >= 0; k--) begin
      if (write_data[16 + k]) begin
        first_bank  = 4'(k);
        first_found = 1'b1;
      end
    end
  end

  always_comb begin
    next_bank  = '0;
    next_found = 1'b0;
    for (int k = 9; k >= 0; k--) begin
      if (banks_q[k] && (4'(k) > bank_q)) begin
        next_bank  = 4'(k);
        next_found = 1'b1;
      end
    end
  end

  // read in phase 0 of a two-operation element, expecting 1 in elements 2
  // and 4; write in phase 1, of 1 in elements 1 and 3
  assign op_valid  = running_q & ~draining_q;
  assign op_write  = (element_q == 3'd0) | (~single_op & phase_q);
  assign op_data   = (element_q == 3'd1) | (element_q == 3'd3);
  assign op_expect = (element_q == 3'd2) | (element_q == 3'd4);
  assign op_invert = check_q & ~op_write & (check_bank_q == bank_q) & (check_addr_q == address_q)
                   & (check_element_q == element_q) & (check_bg_q == background_q);

  assign test_end  = draining_q & (drain_count_q == 2'd3);

  logic [4:0] column_select_q [2];

  assign run_active = start | running_q;

  clk_gate u_run_gate (
    .clk         (clk),
    .enable      (run_active),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q     <= 1'b0;
      draining_q    <= 1'b0;
      drain_count_q <= '0;
      done_q        <= 1'b0;
      bank_q        <= '0;
      background_q  <= 1'b0;
      element_q     <= '0;
      address_q     <= '0;
      phase_q       <= 1'b0;
      cycles_q      <= '0;
    end else if (start) begin
      running_q     <= 1'b1;
      draining_q    <= ~first_found;
      drain_count_q <= '0;
      done_q        <= 1'b0;
      bank_q        <= first_bank;
      background_q  <= 1'b0;
      element_q     <= '0;
      address_q     <= '0;
      phase_q       <= 1'b0;
      cycles_q      <= '0;
    end else if (running_q) begin
      cycles_q <= cycles_q + 17'd1;

      if (draining_q) begin
        drain_count_q <= drain_count_q + 2'd1;
        if (test_end) begin
          running_q  <= 1'b0;
          draining_q <= 1'b0;
          done_q     <= 1'b1;
        end
      end else begin
        phase_q <= ~word_last;

        if (word_last) begin
          if (!address_last) begin
            address_q <= descending ? address_q - 9'd1 : address_q + 9'd1;
          end else if (element_q != 3'd5) begin
            element_q <= element_next;
            address_q <= ((element_next == 3'd3) | (element_next == 3'd4)) ? 9'd511 : 9'd0;
          end else if (!background_q) begin
            element_q    <= 3'd0;
            address_q    <= 9'd0;
            background_q <= 1'b1;
          end else if (next_found) begin
            element_q    <= 3'd0;
            address_q    <= 9'd0;
            background_q <= 1'b0;
            bank_q       <= next_bank;
          end else begin
            draining_q <= 1'b1;
          end
        end
      end
    end
  end

  assign running = running_q;
  assign cycles  = cycles_q;

  // ---------------------------------------------------------------------------
  // Column registers
  // ---------------------------------------------------------------------------
  // One register in each column drives its five banks, so the controller's
  // outputs cross the spine once. Their placement is set by the floorplan.
  logic       column_clear_q   [2];
  logic       column_write_q   [2];
  logic [8:0] column_address_q [2];
  logic       column_data_q    [2];
  logic       column_expect_q  [2];
  logic       column_bg_q      [2];

  for (genvar column = 0; column < 2; column++) begin : g_column
    logic       column_clk;
    logic       column_hit;
    logic [4:0] held_select;
    logic       held_clear;
    logic       held_write;
    logic [8:0] held_address;
    logic       held_data;
    logic       held_expect;
    logic       held_background;

    assign column_hit = op_valid & (is_east(bank_q) == (column == EAST));

    clk_gate u_gate (
      .clk         (clk),
      .enable      (run_active),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gclk        (column_clk)
    );

    always_ff @(posedge column_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_select     <= '0;
        held_clear      <= 1'b0;
        held_write      <= 1'b0;
        held_address    <= '0;
        held_data       <= 1'b0;
        held_expect     <= 1'b0;
        held_background <= 1'b0;
      end else begin
        held_select     <= column_hit ? 5'(1 << slot_of(bank_q)) : 5'd0;
        held_clear      <= start;
        held_write      <= op_write;
        held_address    <= address_q;
        held_data       <= op_data;
        held_expect     <= op_expect ^ op_invert;
        held_background <= background_q;
      end
    end

    assign column_select_q[column]  = held_select;
    assign column_clear_q[column]   = held_clear;
    assign column_write_q[column]   = held_write;
    assign column_address_q[column] = held_address;
    assign column_data_q[column]    = held_data;
    assign column_expect_q[column]  = held_expect;
    assign column_bg_q[column]      = held_background;
  end

  for (genvar k = 0; k < 10; k++) begin : g_bank
    localparam int COLUMN = is_east(4'(k)) ? EAST : WEST;
    localparam int SLOT   = int'(slot_of(4'(k)));

    assign bank_test[k] = '{select:     column_select_q[COLUMN][SLOT],
                            clear:      column_clear_q[COLUMN],
                            we:         column_write_q[COLUMN],
                            addr:       column_address_q[COLUMN],
                            data:       column_data_q[COLUMN],
                            expected:   column_expect_q[COLUMN],
                            background: column_bg_q[COLUMN]};
  end

  // ---------------------------------------------------------------------------
  // Column fail registers
  // ---------------------------------------------------------------------------
  // Each takes the OR of its banks' mismatch bits while it is still zero, so
  // it keeps the bits of the column's first failing read.
  logic [63:0] column_bits_q [2];
  logic [1:0]  column_seen_q;
  logic [1:0]  column_new;

  for (genvar column = 0; column < 2; column++) begin : g_fail
    logic        bits_clk;
    logic        bits_empty;
    logic [63:0] bits_in;
    logic [63:0] bits_q;

    always_comb begin
      bits_in = '0;
      for (int k = 0; k < 10; k++) begin
        if (is_east(4'(k)) == (column == EAST)) begin
          bits_in = bits_in | bank_mismatch[k];
        end
      end
    end

    assign bits_empty = ~|bits_q;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (start | (running_q & bits_empty)),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gclk        (bits_clk)
    );

    always_ff @(posedge bits_clk or negedge rst_n) begin
      if (!rst_n) begin
        bits_q <= '0;
      end else if (start) begin
        bits_q <= '0;
      end else begin
        bits_q <= bits_in;
      end
    end

    assign column_bits_q[column] = bits_q;

    assign column_new[column] = ~bits_empty & ~column_seen_q[column];
  end

  // ---------------------------------------------------------------------------
  // First failure
  // ---------------------------------------------------------------------------
  // An operation's compare result reaches column_new four cycles after the
  // controller issued it, so its bank, address, element and background follow
  // it through four stages.
  typedef struct packed {
    logic [3:0] bank;
    logic [8:0] address;
    logic [2:0] element;
    logic       background;
  } op_info_t;

  op_info_t op_stage_q [4];
  op_info_t first_q;
  logic     failed_q;
  logic     first_east_q;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        op_stage_q[stage] <= '0;
      end
      column_seen_q[WEST] <= 1'b0;
      column_seen_q[EAST] <= 1'b0;
      first_q             <= '0;
      failed_q            <= 1'b0;
      first_east_q        <= 1'b0;
    end else if (start) begin
      column_seen_q[WEST] <= 1'b0;
      column_seen_q[EAST] <= 1'b0;
      first_q             <= '0;
      failed_q            <= 1'b0;
      first_east_q        <= 1'b0;
    end else begin
      op_stage_q[0] <= '{bank: bank_q, address: address_q, element: element_q, background: background_q};
      for (int stage = 1; stage < 4; stage++) begin
        op_stage_q[stage] <= op_stage_q[stage - 1];
      end

      column_seen_q[WEST] <= |column_bits_q[WEST];
      column_seen_q[EAST] <= |column_bits_q[EAST];

      if (!failed_q && (column_new[WEST] || column_new[EAST])) begin
        failed_q     <= 1'b1;
        first_q      <= op_stage_q[3];
        first_east_q <= column_new[EAST];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  assign status_word = {7'd0, first_q.address, 4'd0, first_q.bank, first_q.background,
                        first_q.element, 1'b0, failed_q, done_q, running_q};
  assign fails       = bank_failed;
  assign fail_bits   = !failed_q    ? 64'd0
                     : first_east_q ? column_bits_q[EAST]
                     :                column_bits_q[WEST];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  one_bank_at_a_time: assert property (
    @(posedge clk) disable iff (!rst_n)
    $onehot0({column_select_q[WEST], column_select_q[EAST]}));

  no_start_while_running: assert property (
    @(posedge clk) disable iff (!rst_n) !(start && running_q));

endmodule
