// -----------------------------------------------------------------------------
// peak_find.sv              local maxima of the sky and trigger records
// -----------------------------------------------------------------------------
module peak_find
  import cachalote_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  cfg_t             cfg,
  // verilator lint_on UNUSEDSIGNAL

  input  logic             frame_start,
  input  logic [2:0]       frame_closing,
  input  logic             frame_abort,

  input  logic [5:0]       tp_rd_en,
  input  logic [8:0]       tp_rd_addr,
  input  logic [5:0]       tp_wr_en,
  input  logic [8:0]       tp_wr_addr,
  input  logic [63:0]      tp_wdata,
  input  logic [2:0][5:0]  rows_written,

  output sram_req_t        sky_req [6],
  input  logic [63:0]      sky_rdata [6],

  output logic             rec_valid,
  input  logic             rec_ready,
  output logic [1:0]       rec_timescale,
  output logic [9:0]       rec_pixel,
  output logic [31:0]      rec_excess,
  output logic [26:0]      rec_stack,

  output logic [2:0][9:0]  trigger_count,
  output logic             trigger_cap,
  output logic             peak_done
);

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  // 9 x B16 of a mean code
  function automatic logic signed [34:0] mean_times9(input logic [19:0] code);
    logic [33:0] magnitude;
    magnitude = (34'(code[14:0]) << code[18:15]) + (34'(code[14:0]) << (5'(code[18:15]) + 5'd3));
    return code[19] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  endfunction

  // word of sky bank {timescale, parity}, 0 for the idle timescale 3
  function automatic logic [47:0] bank_word(input logic [63:0] rdata [6], input logic [2:0] bank);
    case (bank)
      3'd0:    return {rdata[0][63], rdata[0][46:0]};
      3'd1:    return {rdata[1][63], rdata[1][46:0]};
      3'd2:    return {rdata[2][63], rdata[2][46:0]};
      3'd3:    return {rdata[3][63], rdata[3][46:0]};
      3'd4:    return {rdata[4][63], rdata[4][46:0]};
      3'd5:    return {rdata[5][63], rdata[5][46:0]};
      default: return '0;
    endcase
  endfunction

  function automatic logic [31:0] timescale_thresh(input logic [2:0][31:0] thresh, input logic [1:0] timescale);
    case (timescale)
      2'd0:    return thresh[0];
      2'd1:    return thresh[1];
      2'd2:    return thresh[2];
      default: return '0;
    endcase
  endfunction

  function automatic logic [31:0] saturate32(input logic signed [35:0] value);
    if (value > 36'sh0_7fff_ffff)
      return 32'h7fff_ffff;
    if (value < -36'sh0_8000_0000)
      return 32'h8000_0000;
    return value[31:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Frame state
  // ---------------------------------------------------------------------------

  // A frame runs from frame_start until every closing timescale is found and
  // replayed. Triggers are marked in bit 63 of the sky word (flagged words that
  // are not triggers are cleared) and a set bit in row_marked lists the row.
  logic              frame_active;
  logic [2:0]        closing;
  logic [4:0]        next_job   [3];
  logic [4:0]        rows_found [3];
  logic [30:1]       row_marked [3];
  logic [7:0]        found      [3];
  logic [2:0][7:0]   reported;

  logic              frame_reset;

  always_comb begin
    frame_reset = frame_start || frame_abort;
    for (int t = 0; t < 3; t++)
      trigger_count[t] = {2'b0, found[t]};
    trigger_cap = (found[0] >= 8'(TRIGGER_CAP)) || (found[1] >= 8'(TRIGGER_CAP))
               || (found[2] >= 8'(TRIGGER_CAP));
  end

  // ---------------------------------------------------------------------------
  // Bank access requests
  // ---------------------------------------------------------------------------

  // Indexes into the six banks and the three timescales. Codes that the
  // state never takes fold onto the last entry, so that every read is
  // defined and the RTL and the netlist agree in every state. The fold is
  // written as a compare, which synthesis follows to bound the read.
  function automatic logic [2:0] bank_slot(input logic [2:0] bank);
    return (bank > 3'd5) ? 3'd5 : bank;
  endfunction

  function automatic logic [1:0] timescale_slot(input logic [1:0] timescale);
    return (timescale > 2'd2) ? 2'd2 : timescale;
  endfunction

  // priority on each bank: test pipe, marker write, replay, marker read, find
  localparam int MARK_DEPTH = 12;

  logic [11:0] mark_queue [MARK_DEPTH];
  logic [2:0]  mark_bank;
  logic [8:0]  mark_read_addr;
  logic        find_want;
  logic [2:0]  find_bank;
  logic        replay_active;
  logic [1:0]  replay_timescale;
  logic [4:0]  replay_row;
  logic        scan_grant;
  logic        take_direct;

  logic [5:0]  pipe_use;
  logic        pipe_writing;

  logic [5:0]  mark_wr_use;
  logic [5:0]  mark_rd_use;
  logic [5:0]  replay_use;
  logic [8:0]  replay_addr [6];
  logic [5:0]  find_use;
  logic [8:0]  find_addr;

  logic [5:0]  req_en;
  logic [5:0]  req_we;
  logic [8:0]  req_addr [6];
  logic [63:0] write_data;

  logic [3:0]  mark_count;
  logic [2:0]  mark_flight;
  logic        mark_busy;
  logic        job_issuing;
  logic        iteration_active;
  logic        replay_scanning;
  logic        recompute_active;

  logic        request_load;
  logic        request_clk;
  logic        write_clk;

  always_comb begin
    pipe_use     = tp_rd_en | tp_wr_en;
    pipe_writing = (tp_wr_en != '0);
    request_load = (pipe_use != '0) || mark_busy || job_issuing || replay_scanning || recompute_active;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_en <= '0;
      req_we <= '0;
    end else begin
      req_en <= pipe_use | mark_wr_use | mark_rd_use | replay_use | find_use;
      req_we <= tp_wr_en | mark_wr_use;
    end
  end

  // A bank takes its address only with its enable, so the addresses may hold
  // while no requester is active.
  clk_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    for (int k = 0; k < 6; k++) begin
      if (tp_wr_en[k])
        req_addr[k] <= tp_wr_addr;
      else if (tp_rd_en[k])
        req_addr[k] <= tp_rd_addr;
      else if (mark_wr_use[k])
        req_addr[k] <= mark_queue[0][8:0];
      else if (mark_rd_use[k])
        req_addr[k] <= mark_read_addr;
      else if (replay_use[k])
        req_addr[k] <= replay_addr[k];
      else
        req_addr[k] <= find_addr;
    end
  end

  // a marker write needs the read in its last flight stage
  clk_gate u_write_gate (
    .clk         (clk),
    .enable      (pipe_writing || mark_flight[2]),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (pipe_writing)
      write_data <= tp_wdata;
    else if (mark_wr_use != '0)
      write_data <= {1'b0, sky_rdata[bank_slot(mark_bank)][62:0]};
  end

  // one write data register serves all banks, at most one write a cycle
  always_comb begin
    for (int k = 0; k < 6; k++)
      sky_req[k] = '{en: req_en[k], we: req_we[k], addr: req_addr[k], wdata: write_data};
  end

  // ---------------------------------------------------------------------------
  // Marker clear
  // ---------------------------------------------------------------------------

  // Read-modify-write that clears bit 63 of a flagged word found not to be a
  // trigger. The write goes out in the cycle the read data arrives, three
  // cycles after the read; up to three are in flight. If the test pipe takes
  // the bank or the write data register at that cycle, every clear in flight is
  // read again, so the queue stays in order.
  logic        mark_push;
  logic [11:0] mark_entry;
  logic        mark_pop;
  logic        mark_cancel;
  logic [2:0]  mark_read_bank;
  logic [3:0]  mark_read_index;
  logic [1:0]  mark_in_flight;
  logic        mark_rd_grant;
  logic        mark_wr_grant;
  logic        mark_on_row;

  always_comb begin
    mark_bank     = mark_queue[0][11:9];
    mark_wr_grant = mark_flight[2] && !pipe_use[bank_slot(mark_bank)] && !pipe_writing;
    mark_cancel   = mark_flight[2] && !mark_wr_grant;
    mark_pop      = mark_wr_grant;
    mark_wr_use   = '0;
    if (mark_wr_grant)
      mark_wr_use[mark_bank] = 1'b1;
  end

  always_comb begin
    mark_in_flight  = mark_cancel ? 2'd0 : 2'(mark_flight[0]) + 2'(mark_flight[1]);
    mark_read_index = 4'(mark_in_flight) + 4'(mark_pop);
    mark_read_bank  = mark_queue[mark_read_index][11:9];
    mark_read_addr  = mark_queue[mark_read_index][8:0];
    // a read leaves the bank to the find, which alternates banks every slot
    mark_rd_grant   = (mark_count > mark_read_index) && !pipe_use[bank_slot(mark_read_bank)]
                   && !(mark_wr_grant && mark_read_bank == mark_bank)
                   && !replay_use[bank_slot(mark_read_bank)]
                   && !(find_want && find_bank == mark_read_bank);

    mark_rd_use = '0;
    if (mark_rd_grant)
      mark_rd_use[mark_read_bank] = 1'b1;
  end

  always_comb begin
    mark_busy = (mark_count != '0);
    // a clear still pending on the row that the replay wants next
    mark_on_row = 1'b0;
    for (int i = 0; i < MARK_DEPTH; i++) begin
      if (4'(i) < mark_count && mark_queue[i][11:10] == replay_timescale && mark_queue[i][8:4] == replay_row)
        mark_on_row = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_flight <= '0;
      mark_count  <= '0;
    end else if (frame_reset) begin
      mark_flight <= '0;
      mark_count  <= '0;
    end else begin
      mark_flight <= {mark_flight[1] && !mark_cancel, mark_flight[0] && !mark_cancel, mark_rd_grant};
      mark_count  <= mark_count + 4'(mark_push) - 4'(mark_pop);
    end
  end

  // queue entries
  logic [11:0] mark_shift [MARK_DEPTH];

  always_comb begin
    for (int i = 0; i < MARK_DEPTH - 1; i++)
      mark_shift[i] = mark_queue[i+1];
    mark_shift[MARK_DEPTH-1] = mark_queue[MARK_DEPTH-1];
  end

  // A push lands on entry mark_count, or on the entry below when the head
  // leaves in the same cycle, which needs a read in its last flight stage.
  for (genvar i = 0; i < MARK_DEPTH; i++) begin : g_mark_entry
    logic [11:0] value;
    logic        entry_clk;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (mark_flight[2] || (iteration_active && mark_count == 4'(i))),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (mark_push && mark_count - 4'(mark_pop) == 4'(i))
        value <= mark_entry;
      else if (mark_pop)
        value <= mark_shift[i];
    end

    assign mark_queue[i] = value;
  end

  // ---------------------------------------------------------------------------
  // Find: job choice and read sequence
  // ---------------------------------------------------------------------------

  // Job b reads rows b..b+4 of every column and tests centre row b+2, and also
  // row 1 when b = 0 and row 30 when b = 27. Even columns are read on even
  // slots, odd columns on odd slots five slots behind, so columns complete in
  // order, one every five slots, and reads alternate between the banks.
  logic       job_active;
  logic [1:0] job_timescale;
  logic [4:0] job_base;
  logic       slot_odd;
  logic [3:0] even_column;
  logic [2:0] even_row;
  logic       even_done;
  logic [3:0] odd_column;
  logic [2:0] odd_row;
  logic       odd_done;
  logic [2:0] lead;

  logic       job_start;
  logic [1:0] start_timescale;
  logic [2:0] job_ready;
  logic [2:0] job_urgent;
  logic       job_finish;

  logic       slot_word;
  logic [2:0] slot_row;
  logic [4:0] slot_column;
  logic       find_grant;
  logic       slot_advance;

  always_comb begin
    // lowest timescale first, but a job on the timescale being replayed
    // waits while the replay has rows to work on, so the two share no banks
    for (int t = 0; t < 3; t++) begin
      job_ready[t] = closing[t] && next_job[t] <= 5'd27 && rows_written[t] >= 6'(next_job[t]) + 6'd5;
      job_urgent[t] = job_ready[t] && (!replay_active || 2'(t) != replay_timescale || replay_row > rows_found[t]);
    end
    job_start = 1'b0;
    start_timescale  = '0;
    for (int t = 2; t >= 0; t--) begin
      if (job_ready[t]) begin
        job_start = 1'b1;
        start_timescale  = 2'(t);
      end
    end
    for (int t = 2; t >= 0; t--) begin
      if (job_urgent[t])
        start_timescale = 2'(t);
    end
    job_start = job_start && frame_active && !job_active;

    if (slot_odd) begin
      slot_word = !odd_done && (even_done || lead >= 3'd3);
      slot_row  = odd_row;
      slot_column  = {odd_column, 1'b1};
    end else begin
      slot_word = !even_done;
      slot_row  = even_row;
      slot_column  = {even_column, 1'b0};
    end
    find_want    = job_issuing && slot_word && (mark_count < 4'd4);
    find_bank    = {job_timescale, slot_column[0]};
    find_addr    = {job_base + 5'(slot_row), slot_column[4:1]};
  end

  always_comb begin
    find_grant   = find_want && !pipe_use[bank_slot(find_bank)] && !mark_wr_use[bank_slot(find_bank)]
                && !mark_rd_use[bank_slot(find_bank)] && !replay_use[bank_slot(find_bank)];
    find_use     = '0;
    if (find_grant)
      find_use[find_bank] = 1'b1;
    slot_advance = job_issuing && (find_grant || !slot_word);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active  <= 1'b0;
      job_issuing <= 1'b0;
    end else if (frame_reset) begin
      job_active  <= 1'b0;
      job_issuing <= 1'b0;
    end else if (job_start) begin
      job_active  <= 1'b1;
      job_issuing <= 1'b1;
    end else begin
      if (find_grant && slot_odd && odd_row == 3'd4 && odd_column == 4'd15)
        job_issuing <= 1'b0;
      if (job_finish)
        job_active <= 1'b0;
    end
  end

  logic job_clk;

  // A job starts only in an active frame with no job running, and its read
  // sequence moves only while it issues.
  clk_gate u_job_gate (
    .clk         (clk),
    .enable      (frame_start || job_issuing || (frame_active && !job_active)),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_timescale <= '0;
      job_base      <= '0;
      slot_odd      <= 1'b0;
      even_column   <= '0;
      even_row      <= '0;
      even_done     <= 1'b0;
      odd_column    <= '0;
      odd_row       <= '0;
      odd_done      <= 1'b0;
      lead          <= '0;
    end else if (!frame_reset) begin
      if (job_start) begin
        job_timescale <= start_timescale;
        job_base      <= next_job[timescale_slot(start_timescale)];
        slot_odd      <= 1'b0;
        even_column   <= '0;
        even_row      <= '0;
        even_done     <= 1'b0;
        odd_column    <= '0;
        odd_row       <= '0;
        odd_done      <= 1'b0;
        lead          <= '0;
      end else if (slot_advance) begin
        slot_odd <= !slot_odd;
        if (find_grant && !slot_odd) begin
          even_row <= (even_row == 3'd4) ? 3'd0 : even_row + 3'd1;
          if (even_row == 3'd4) begin
            even_column <= even_column + 4'd1;
            even_done   <= (even_column == 4'd15);
          end
        end
        if (find_grant && slot_odd) begin
          odd_row <= (odd_row == 3'd4) ? 3'd0 : odd_row + 3'd1;
          if (odd_row == 3'd4) begin
            odd_column <= odd_column + 4'd1;
            odd_done   <= (odd_column == 4'd15);
          end
        end
        if (find_grant)
          lead <= slot_odd ? lead - 3'd1 : lead + 3'd1;
      end
    end
  end

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 3; t++)
        next_job[t] <= '0;
    end else if (frame_start) begin
      for (int t = 0; t < 3; t++)
        next_job[t] <= frame_closing[t] ? 5'd0 : 5'd28;
    end else if (!frame_abort) begin
      for (int t = 0; t < 3; t++) begin
        if (job_start && start_timescale == 2'(t))
          next_job[t] <= next_job[t] + 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Find: read data
  // ---------------------------------------------------------------------------

  logic       find_tag_valid  [3];
  logic [2:0] find_tag_row    [3];
  logic [4:0] find_tag_column [3];
  logic       tag_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++)
        find_tag_valid[i] <= 1'b0;
    end else begin
      find_tag_valid[0] <= find_grant && !frame_reset;
      find_tag_valid[1] <= find_tag_valid[0] && !frame_reset;
      find_tag_valid[2] <= find_tag_valid[1] && !frame_reset;
    end
  end

  // A read is granted only while the job issues, and its tag then moves one
  // stage a cycle. Row and column are reset because the write enables of the
  // sum stages decode them.
  clk_gate u_tag_gate (
    .clk         (clk),
    .enable      (job_issuing || find_tag_valid[0] || find_tag_valid[1]),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        find_tag_row[i]    <= '0;
        find_tag_column[i] <= '0;
      end
    end else begin
      find_tag_row[0]    <= slot_row;
      find_tag_column[0] <= slot_column;
      for (int i = 1; i < 3; i++) begin
        find_tag_row[i]    <= find_tag_row[i-1];
        find_tag_column[i] <= find_tag_column[i-1];
      end
    end
  end

  // word capture
  logic [47:0]        find_word;
  logic               word_valid;
  logic [2:0]         word_row;
  logic [4:0]         word_column;
  logic signed [26:0] word_stack;
  logic [19:0]        word_mean;
  logic               word_flag;
  logic               word_clk;

  always_comb begin
    find_word = bank_word(sky_rdata, {job_timescale, find_tag_column[2][0]});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= find_tag_valid[2] && !frame_reset;
  end

  // the word is read only under word_valid
  clk_gate u_word_gate (
    .clk         (clk),
    .enable      (find_tag_valid[2]),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_row    <= '0;
      word_column <= '0;
    end else begin
      word_row    <= find_tag_row[2];
      word_column <= find_tag_column[2];
    end
  end

  always_ff @(posedge word_clk) begin
    {word_flag, word_mean, word_stack} <= find_word;
  end

  // ---------------------------------------------------------------------------
  // Find: vertical sums
  // ---------------------------------------------------------------------------

  // per column parity: sum of the last two stacks, last stack, its mean and flag
  logic signed [27:0] pair_sum   [2];
  logic [19:0]        last_mean  [2];
  logic               last_flag  [2];

  logic               vertical_valid;
  logic [1:0]         vertical_row;
  logic [4:0]         vertical_column;
  logic signed [28:0] vertical_sum;
  logic signed [34:0] vertical_nine;
  logic               vertical_flag;
  logic               vertical_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      vertical_valid <= 1'b0;
    else
      vertical_valid <= word_valid && word_row >= 3'd2 && !frame_reset;
  end

  for (genvar p = 0; p < 2; p++) begin : g_parity
    logic signed [27:0] sum;
    logic signed [26:0] stack;
    logic [19:0]        mean;
    logic               flag;
    logic               entry_clk;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (word_valid && word_column[0] == 1'(p)),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      sum   <= 28'(stack) + 28'(word_stack);
      stack <= word_stack;
      mean  <= word_mean;
      flag  <= word_flag;
    end

    assign pair_sum[p]  = sum;
    assign last_mean[p] = mean;
    assign last_flag[p] = flag;
  end

  // the sums are read only under vertical_valid, set by rows 2 to 4
  clk_gate u_vertical_gate (
    .clk         (clk),
    .enable      (word_valid && word_row >= 3'd2),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (vertical_clk)
  );

  always_ff @(posedge vertical_clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_row    <= '0;
      vertical_column <= '0;
    end else begin
      vertical_row    <= 2'(word_row - 3'd2);
      vertical_column <= word_column;
    end
  end

  always_ff @(posedge vertical_clk) begin
    vertical_sum  <= 29'(pair_sum[word_column[0]]) + 29'(word_stack);
    vertical_nine <= mean_times9(last_mean[word_column[0]]);
    vertical_flag <= last_flag[word_column[0]];
  end

  // ---------------------------------------------------------------------------
  // Find: excess values
  // ---------------------------------------------------------------------------

  // With V the vertical sum of column k in E row i, E(i, k-1) = Q(i) + 16 V and
  // Q(i) becomes 16 (V(k-1) + V(k)) - 9 B16(i, k) for the next column.
  logic signed [35:0] partial   [3];
  logic               part_flag [3];

  logic               excess_valid;
  logic [1:0]         excess_row;
  logic [4:0]         excess_column;
  logic signed [35:0] excess_value;
  logic               excess_flag;
  logic               excess_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      excess_valid <= 1'b0;
    else
      excess_valid <= vertical_valid && vertical_column >= 5'd2 && !frame_reset;
  end

  for (genvar r = 0; r < 3; r++) begin : g_row
    logic signed [35:0] value;
    logic signed [28:0] sum;
    logic               flag;
    logic               entry_clk;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (vertical_valid && vertical_row == 2'(r)),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= ((36'(sum) + 36'(vertical_sum)) <<< 4) - 36'(vertical_nine);
      sum   <= vertical_sum;
      flag  <= vertical_flag;
    end

    assign partial[r]   = value;
    assign part_flag[r] = flag;
  end

  // the excess is read only under excess_valid
  clk_gate u_excess_gate (
    .clk         (clk),
    .enable      (vertical_valid && vertical_column >= 5'd2),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (excess_clk)
  );

  always_ff @(posedge excess_clk or negedge rst_n) begin
    if (!rst_n) begin
      excess_row    <= '0;
      excess_column <= '0;
    end else begin
      excess_row    <= vertical_row;
      excess_column <= vertical_column - 5'd1;
    end
  end

  always_ff @(posedge excess_clk) begin
    excess_value <= partial[timescale_slot(vertical_row)] + (36'(vertical_sum) <<< 4);
    excess_flag  <= part_flag[timescale_slot(vertical_row)];
  end

  // ---------------------------------------------------------------------------
  // Find: excess window and local maximum
  // ---------------------------------------------------------------------------

  // window[p][i] holds E row i of the column with parity p. Column c is tested
  // in five steps after its last value; the next column overwrites row i of
  // column c-1 only after the steps that read it, because its values arrive at
  // least one, three and five cycles later.
  typedef struct packed {
    logic signed [35:0] excess;
    logic               flag;
    logic               above;
  } window_t;

  window_t     window [2][3];
  window_t     excess_word;
  logic        iteration_start;

  logic [2:0]  iteration_step;
  logic [4:0]  iteration_column;
  logic [2:0]  current;
  logic [2:0]  pending;
  logic        iteration_clk;

  always_comb begin
    excess_word = '{excess: excess_value,
                    flag:   excess_flag,
                    above:  excess_value > 36'($signed(timescale_thresh(cfg.peak_thresh, job_timescale)))};
  end

  for (genvar p = 0; p < 2; p++) begin : g_window_column
    for (genvar r = 0; r < 3; r++) begin : g_window_row
      window_t value;
      logic    entry_clk;

      clk_gate u_gate (
        .clk         (clk),
        .enable      (excess_valid && excess_column[0] == 1'(p) && excess_row == 2'(r)),
        .test_enable (scan_en),
        .reset_n     (rst_n),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= excess_word;
      end

      assign window[p][r] = value;
    end
  end

  always_comb begin
    iteration_start = excess_valid && excess_row == 2'd2;
  end

  // comparisons of one step
  window_t     prev_column [3];
  window_t     this_column [3];
  logic        use_prev;
  logic        use_this;
  logic        compare_a;
  logic        compare_b;
  logic        equal_a;
  logic        equal_b;
  logic        strict_a;
  logic        strict_b;
  logic [2:0]  next_current;
  logic [2:0]  next_pending;
  logic        decide;
  logic [1:0]  decide_row;
  logic        decide_flag;
  logic        decide_above;
  logic        decide_final;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      prev_column[i] = window[!iteration_column[0]][i];
      this_column[i] = window[iteration_column[0]][i];
    end
    use_prev = (iteration_column >= 5'd2);
    use_this = (iteration_column <= 5'd30);

    compare_a = 1'b0;
    compare_b = 1'b0;
    equal_a   = 1'b0;
    equal_b   = 1'b0;
    case (iteration_step)
      3'd1: begin
        compare_a = prev_column[0].excess >= this_column[0].excess;
        equal_a   = prev_column[0].excess == this_column[0].excess;
        compare_b = prev_column[0].excess >= this_column[1].excess;
        equal_b   = prev_column[0].excess == this_column[1].excess;
      end
      3'd2: begin
        compare_a = prev_column[1].excess >= this_column[1].excess;
        equal_a   = prev_column[1].excess == this_column[1].excess;
        compare_b = this_column[0].excess >= prev_column[1].excess;
        equal_b   = this_column[0].excess == prev_column[1].excess;
      end
      3'd3: begin
        compare_a = prev_column[1].excess >= this_column[2].excess;
        equal_a   = prev_column[1].excess == this_column[2].excess;
        compare_b = this_column[0].excess >= this_column[1].excess;
        equal_b   = this_column[0].excess == this_column[1].excess;
      end
      3'd4: begin
        compare_a = prev_column[2].excess >= this_column[2].excess;
        equal_a   = prev_column[2].excess == this_column[2].excess;
        compare_b = this_column[1].excess >= prev_column[2].excess;
        equal_b   = this_column[1].excess == prev_column[2].excess;
      end
      default: begin
        compare_a = this_column[1].excess >= this_column[2].excess;
        equal_a   = this_column[1].excess == this_column[2].excess;
      end
    endcase

    // Each compare sets the earlier pixel of its pair in raster order against
    // the later one. The later pixel stays a candidate only while it is
    // strictly greater (compare 0), and the earlier one only while it is
    // strictly greater too (compare 1 and the values differ), so a pair of
    // equal values removes both and a plateau gives no trigger.
    strict_a = compare_a && !equal_a;
    strict_b = compare_b && !equal_b;

    // cross compares count only with both columns interior
    next_current = current;
    next_pending = pending;
    decide       = 1'b0;
    decide_row   = '0;
    decide_flag  = prev_column[0].flag;
    decide_above = prev_column[0].above;
    decide_final = 1'b0;
    case (iteration_step)
      3'd1: begin
        if (use_prev && use_this) begin
          next_current[0] = current[0] && !compare_a;
          next_current[1] = current[1] && !compare_b;
        end
        decide       = use_prev && job_base == 5'd0;
        decide_row   = 2'd0;
        decide_flag  = prev_column[0].flag;
        decide_above = prev_column[0].above;
        decide_final = pending[0] && (!use_this || (strict_a && strict_b));
      end
      3'd2: begin
        if (use_prev && use_this) begin
          next_current[1] = current[1] && !compare_a;
          next_current[0] = current[0] && strict_b;
          next_pending[1] = pending[1] && strict_a && !compare_b;
        end
      end
      3'd3: begin
        if (use_prev && use_this)
          next_current[2] = current[2] && !compare_a;
        if (use_this) begin
          next_current[0] = next_current[0] && strict_b;
          next_current[1] = next_current[1] && !compare_b;
        end
        decide       = use_prev;
        decide_row   = 2'd1;
        decide_flag  = prev_column[1].flag;
        decide_above = prev_column[1].above;
        decide_final = pending[1] && (!use_this || strict_a);
      end
      3'd4: begin
        if (use_prev && use_this) begin
          next_current[2] = current[2] && !compare_a;
          next_current[1] = current[1] && strict_b;
        end
        decide       = use_prev && job_base == 5'd27;
        decide_row   = 2'd2;
        decide_flag  = prev_column[2].flag;
        decide_above = prev_column[2].above;
        decide_final = pending[2] && (!use_this || (strict_a && !compare_b));
      end
      3'd5: begin
        if (use_this) begin
          next_current[1] = current[1] && strict_a;
          next_current[2] = current[2] && !compare_a;
        end
      end
      default: ;
    endcase
    decide = decide && iteration_active;
  end

  // a column starts only with an excess value
  clk_gate u_iteration_gate (
    .clk         (clk),
    .enable      (iteration_active || excess_valid),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (iteration_clk)
  );

  always_ff @(posedge iteration_clk or negedge rst_n) begin
    if (!rst_n) begin
      iteration_active <= 1'b0;
      iteration_step   <= '0;
      iteration_column    <= '0;
      current     <= '0;
      pending     <= '0;
    end else if (frame_reset) begin
      iteration_active <= 1'b0;
    end else if (iteration_active && iteration_step != 3'd5) begin
      current   <= next_current;
      pending   <= next_pending;
      iteration_step <= iteration_step + 3'd1;
    end else begin
      // a new column may start in the cycle of step 5
      if (iteration_active) begin
        pending <= next_current;
        current <= '1;
      end
      if (iteration_active && iteration_column == 5'd30) begin
        iteration_column  <= 5'd31;
        iteration_step <= 3'd1;
      end else if (iteration_start) begin
        iteration_active <= 1'b1;
        iteration_step   <= 3'd1;
        iteration_column    <= excess_column;
        current     <= '1;
      end else begin
        iteration_active <= 1'b0;
      end
    end
  end

  // decisions for the centre (base + 1 + row, column - 1)
  logic       decide_trigger;
  logic       decide_clear;
  logic [4:0] decide_pixel_row;
  logic [4:0] decide_pixel_column;

  always_comb begin
    decide_trigger   = decide && decide_final && decide_flag && decide_above;
    decide_clear     = decide && decide_flag && !decide_trigger;
    decide_pixel_row = job_base + 5'd1 + 5'(decide_row);
    decide_pixel_column = iteration_column - 5'd1;
    mark_push        = decide_clear;
    mark_entry       = {job_timescale, decide_pixel_column[0], decide_pixel_row, decide_pixel_column[4:1]};
    job_finish       = iteration_active && iteration_column == 5'd31 && iteration_step == 3'd5;
  end

  // ---------------------------------------------------------------------------
  // Replay: row order
  // ---------------------------------------------------------------------------

  // Rows with triggers are scanned in raster order, two words a cycle. Each
  // marked centre takes its row sum from the scan window, six further words of
  // the rows above and below and the centre word again for its stack and mean,
  // in four cycles.
  logic       replay_timescale_done;
  logic [3:0] scan_pair;
  logic       scan_done;
  logic       cap_reached;

  logic [1:0] marked_count;
  logic       marker_seen;
  logic       scan_inflight;
  logic [1:0] recompute_credit;
  logic       recompute_room;

  logic        row_ready;
  logic [31:0] row_listed;
  logic        row_end;
  logic [2:0]  later_closing;
  logic [1:0]  next_timescale;

  always_comb begin
    cap_reached = (reported[timescale_slot(replay_timescale)] == 8'(TRIGGER_CAP));
    row_ready   = (rows_found[timescale_slot(replay_timescale)] >= replay_row) && !mark_on_row;
    // rows 0 and 31 hold no centre
    row_listed  = {1'b0, row_marked[timescale_slot(replay_timescale)], 1'b0};
    // recomputes carry their row, so the next row may start once none waits
    row_end     = scan_done && !scan_inflight && marked_count == '0 && !marker_seen;

    later_closing = '0;
    for (int t = 0; t < 3; t++)
      later_closing[t] = closing[t] && (2'(t) > replay_timescale);
    next_timescale = later_closing[1] ? 2'd1 : 2'd2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_active   <= 1'b0;
      replay_timescale       <= '0;
      replay_row      <= 5'd1;
      replay_timescale_done  <= 1'b0;
      replay_scanning <= 1'b0;
      scan_pair       <= '0;
      scan_done       <= 1'b0;
    end else if (frame_start) begin
      replay_active   <= (frame_closing != '0);
      replay_timescale       <= frame_closing[0] ? 2'd0 : frame_closing[1] ? 2'd1 : 2'd2;
      replay_row      <= 5'd1;
      replay_timescale_done  <= 1'b0;
      replay_scanning <= 1'b0;
    end else if (frame_abort) begin
      replay_active   <= 1'b0;
      replay_scanning <= 1'b0;
    end else if (replay_active) begin
      if (replay_scanning) begin
        if (scan_grant) begin
          scan_pair <= scan_pair + 4'd1;
          scan_done <= (scan_pair == 4'd15);
        end
        if (row_end || (cap_reached && !scan_inflight)) begin
          replay_scanning <= 1'b0;
          replay_row      <= replay_row + 5'd1;
          replay_timescale_done  <= (replay_row == 5'd30) || cap_reached;
        end
      end else if (replay_timescale_done || cap_reached) begin
        // the record timescale follows replay_timescale, so records drain first
        replay_timescale_done <= 1'b1;
        if (!recompute_active && recompute_credit == '0) begin
          replay_row     <= 5'd1;
          replay_timescale_done <= 1'b0;
          if (later_closing != '0)
            replay_timescale <= next_timescale;
          else
            replay_active <= 1'b0;
        end
      end else if (row_ready) begin
        if (row_listed[replay_row]) begin
          replay_scanning <= 1'b1;
          scan_pair       <= '0;
          scan_done       <= 1'b0;
        end else begin
          replay_row     <= replay_row + 5'd1;
          replay_timescale_done <= (replay_row == 5'd30);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Replay: bank requests
  // ---------------------------------------------------------------------------

  logic       scan_want;
  logic [1:0] recompute_step;
  logic [4:0] recompute_column;
  logic [4:0] recompute_row;
  logic [5:0] recompute_banks;
  logic       recompute_grant;
  logic [2:0] near_bank;
  logic [2:0] far_bank;

  function automatic logic [8:0] word_address(input logic [4:0] row, input logic [4:0] column);
    return {row, 4'(column >> 1)};
  endfunction

  always_comb begin
    // the centre column is near, columns c-1 and c+1 are far
    near_bank  = {replay_timescale, recompute_column[0]};
    far_bank   = {replay_timescale, !recompute_column[0]};
    recompute_banks = '0;
    recompute_banks[far_bank] = 1'b1;
    if (recompute_step != 2'd3)
      recompute_banks[near_bank] = 1'b1;
    recompute_grant = recompute_active && (recompute_banks & (pipe_use | mark_wr_use)) == '0;

    scan_want  = replay_scanning && !scan_done && !recompute_active && marked_count == '0 && !marker_seen
              && !cap_reached && recompute_room;
    scan_grant = scan_want
              && (6'(2'b11) << {replay_timescale, 1'b0} & (pipe_use | mark_wr_use)) == '0;

    replay_use = '0;
    for (int k = 0; k < 6; k++)
      replay_addr[k] = {replay_row, scan_pair};
    if (scan_grant) begin
      replay_use[{replay_timescale, 1'b0}] = 1'b1;
      replay_use[{replay_timescale, 1'b1}] = 1'b1;
    end
    if (recompute_grant) begin
      replay_use = recompute_banks;
      case (recompute_step)
        2'd0: begin
          replay_addr[far_bank]  = word_address(recompute_row - 5'd1, recompute_column - 5'd1);
          replay_addr[near_bank] = word_address(recompute_row - 5'd1, recompute_column);
        end
        2'd1: begin
          replay_addr[far_bank]  = word_address(recompute_row - 5'd1, recompute_column + 5'd1);
          replay_addr[near_bank] = word_address(recompute_row, recompute_column);
        end
        2'd2: begin
          replay_addr[far_bank]  = word_address(recompute_row + 5'd1, recompute_column - 5'd1);
          replay_addr[near_bank] = word_address(recompute_row + 5'd1, recompute_column);
        end
        default: begin
          replay_addr[far_bank]  = word_address(recompute_row + 5'd1, recompute_column + 5'd1);
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Replay: scan
  // ---------------------------------------------------------------------------

  logic       scan_tag           [3];
  logic [3:0] scan_tag_pair      [3];
  logic       recompute_tag      [3];
  logic [1:0] recompute_tag_step [3];
  logic       recompute_tag_near [3];
  logic       replay_tag_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        scan_tag[i] <= 1'b0;
        recompute_tag[i] <= 1'b0;
      end
    end else begin
      scan_tag[0] <= scan_grant && !frame_reset;
      recompute_tag[0] <= recompute_grant && !frame_reset;
      for (int i = 1; i < 3; i++) begin
        scan_tag[i] <= scan_tag[i-1] && !frame_reset;
        recompute_tag[i] <= recompute_tag[i-1] && !frame_reset;
      end
    end
  end

  // Scan and recompute reads are granted only in their own state, and their
  // tags then move one stage a cycle.
  clk_gate u_replay_tag_gate (
    .clk         (clk),
    .enable      (replay_scanning || recompute_active || scan_tag[0] || scan_tag[1]
                  || recompute_tag[0] || recompute_tag[1]),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (replay_tag_clk)
  );

  always_ff @(posedge replay_tag_clk) begin
    scan_tag_pair[0] <= scan_pair;
    recompute_tag_step[0] <= recompute_step;
    recompute_tag_near[0] <= recompute_column[0];
    for (int i = 1; i < 3; i++) begin
      scan_tag_pair[i] <= scan_tag_pair[i-1];
      recompute_tag_step[i] <= recompute_tag_step[i-1];
      recompute_tag_near[i] <= recompute_tag_near[i-1];
    end
  end

  // row window: pair k brings columns 2k and 2k+1 and settles centres 2k-1, 2k
  logic [47:0]        replay_even;
  logic [47:0]        replay_odd;
  logic [27:0]        scan_even;
  logic [27:0]        scan_odd;
  logic signed [26:0] prev_even;
  logic signed [26:0] prev_odd;
  logic               prev_odd_mark;
  logic               mark_left;
  logic               mark_right;
  logic               marked_push;
  logic [33:0]        marked_entry;
  logic               marked_pop;
  logic [33:0]        marked_queue [2];
  logic               prev_clk;
  logic               marker_clk;

  always_comb begin
    scan_inflight = scan_tag[0] || scan_tag[1] || scan_tag[2];
    replay_even   = bank_word(sky_rdata, {replay_timescale, 1'b0});
    replay_odd    = bank_word(sky_rdata, {replay_timescale, 1'b1});
    scan_even     = {replay_even[47], replay_even[26:0]};
    scan_odd      = {replay_odd[47], replay_odd[26:0]};
    mark_left     = scan_tag[2] && scan_tag_pair[2] != 4'd0 && prev_odd_mark;
    mark_right    = scan_tag[2] && scan_tag_pair[2] != 4'd0 && scan_even[27];
    marker_seen   = mark_left || mark_right;
  end

  always_comb begin
    marked_push   = marker_seen && !cap_reached && !take_direct;
    if (mark_left)
      marked_entry = {{scan_tag_pair[2], 1'b0} - 5'd1,
                      29'(prev_even) + 29'(prev_odd) + 29'($signed(scan_even[26:0]))};
    else
      marked_entry = {{scan_tag_pair[2], 1'b0},
                      29'(prev_odd) + 29'($signed(scan_even[26:0])) + 29'($signed(scan_odd[26:0]))};
  end

  clk_gate u_prev_gate (
    .clk         (clk),
    .enable      (scan_tag[2]),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (prev_clk)
  );

  always_ff @(posedge prev_clk) begin
    prev_even     <= scan_even[26:0];
    prev_odd      <= scan_odd[26:0];
    prev_odd_mark <= scan_odd[27] && scan_tag_pair[2] != 4'd15;
  end

  // two entries hold the markers of the pairs in flight when a recompute starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      marked_count <= '0;
    else if (frame_reset || cap_reached)
      marked_count <= '0;
    else
      marked_count <= marked_count + 2'(marked_push) - 2'(marked_pop);
  end

  // A marker is pushed or taken at once only from the scan, and popped only
  // from a queue that holds one. The recompute set-up shares the gate.
  clk_gate u_marker_gate (
    .clk         (clk),
    .enable      (scan_tag[2] || marked_count != '0),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (marker_clk)
  );

  always_ff @(posedge marker_clk) begin
    if (marked_pop)
      marked_queue[0] <= marked_queue[1];
    if (marked_push)
      marked_queue[1'(marked_count - 2'(marked_pop))] <= marked_entry;
  end

  // ---------------------------------------------------------------------------
  // Replay: recompute
  // ---------------------------------------------------------------------------

  logic               recompute_return;
  logic signed [28:0] recompute_row_sum;
  logic               recompute_free;
  logic               recompute_begin;

  always_comb begin
    // three results can wait: accumulator, excess stage and record register
    recompute_room   = (recompute_credit != 2'd3);
    recompute_free   = !recompute_active || (recompute_grant && recompute_step == 2'd3);
    marked_pop  = recompute_free && marked_count != '0 && recompute_room && !cap_reached;
    // a marker that finds the queue empty starts its recompute at once
    take_direct = recompute_free && marked_count == '0 && recompute_room && marker_seen && !cap_reached;
    recompute_begin  = marked_pop || take_direct;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recompute_active <= 1'b0;
      recompute_step   <= '0;
      recompute_credit <= '0;
    end else if (frame_reset) begin
      recompute_active <= 1'b0;
      recompute_credit <= '0;
    end else begin
      if (recompute_begin) begin
        recompute_active <= 1'b1;
        recompute_step   <= '0;
      end else if (recompute_grant) begin
        recompute_step <= recompute_step + 2'd1;
        if (recompute_step == 2'd3)
          recompute_active <= 1'b0;
      end
      recompute_credit <= recompute_credit + 2'(recompute_begin) - 2'(recompute_return);
    end
  end

  always_ff @(posedge marker_clk) begin
    if (recompute_begin) begin
      recompute_column     <= take_direct ? marked_entry[33:29] : marked_queue[0][33:29];
      recompute_row     <= replay_row;
      recompute_row_sum <= take_direct ? marked_entry[28:0] : marked_queue[0][28:0];
    end
  end

  // 3x3 sum, the row sum first
  logic [46:0]        recompute_near;
  logic [26:0]        recompute_far;
  logic signed [30:0] block_sum;
  logic [19:0]        centre_mean;
  logic signed [26:0] centre_stack;
  logic [9:0]         block_pixel;
  logic               sum_done;
  logic               sum_clk;

  always_comb begin
    recompute_near = recompute_tag_near[2] ? replay_odd[46:0] : replay_even[46:0];
    recompute_far  = recompute_tag_near[2] ? replay_even[26:0] : replay_odd[26:0];
  end

  logic sum_move;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sum_done <= 1'b0;
    else if (frame_reset)
      sum_done <= 1'b0;
    else if (recompute_tag[2] && recompute_tag_step[2] == 2'd3)
      sum_done <= 1'b1;
    else if (sum_move)
      sum_done <= 1'b0;
  end

  clk_gate u_sum_gate (
    .clk         (clk),
    .enable      (recompute_tag[2]),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    case (recompute_tag_step[2])
      2'd0: begin
        block_sum   <= 31'(recompute_row_sum) + 31'($signed(recompute_far[26:0])) + 31'($signed(recompute_near[26:0]));
        block_pixel <= {recompute_row, recompute_column};
      end
      2'd1: begin
        block_sum    <= block_sum + 31'($signed(recompute_far[26:0]));
        centre_stack <= recompute_near[26:0];
        centre_mean  <= recompute_near[46:27];
      end
      2'd2:
        block_sum <= block_sum + 31'($signed(recompute_far[26:0])) + 31'($signed(recompute_near[26:0]));
      default:
        block_sum <= block_sum + 31'($signed(recompute_far[26:0]));
    endcase
  end

  // E = 16 S9 - 9 B16, then the record register
  logic               result_valid;
  logic signed [30:0] result_sum;
  logic signed [34:0] result_nine;
  logic signed [26:0] result_stack;
  logic [9:0]         result_pixel;
  logic               result_hold;
  logic               record_clk;

  always_comb begin
    result_hold     = result_valid && rec_valid && !rec_ready;
    sum_move    = sum_done && !result_hold;
    recompute_return = rec_valid && rec_ready;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid  <= 1'b0;
      rec_valid <= 1'b0;
    end else if (frame_reset) begin
      result_valid  <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      if (!result_hold)
        result_valid <= sum_done;
      if (result_valid && !result_hold)
        rec_valid <= 1'b1;
      else if (rec_ready)
        rec_valid <= 1'b0;
    end
  end

  // Both stages load only with a result in the stage before. The hold on
  // rec_ready comes from the trigger output and stays a mux.
  clk_gate u_record_gate (
    .clk         (clk),
    .enable      (sum_done || result_valid),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (sum_move) begin
      result_sum   <= block_sum;
      result_nine  <= mean_times9(centre_mean);
      result_stack <= centre_stack;
      result_pixel <= block_pixel;
    end
    if (result_valid && !result_hold) begin
      rec_timescale <= replay_timescale;
      rec_pixel     <= result_pixel;
      rec_excess    <= saturate32((36'(result_sum) <<< 4) - 36'(result_nine));
      rec_stack     <= result_stack;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame bookkeeping
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      closing      <= '0;
      peak_done    <= 1'b0;
    end else if (frame_start) begin
      frame_active <= 1'b1;
      closing      <= frame_closing;
      peak_done    <= 1'b0;
    end else if (frame_abort) begin
      frame_active <= 1'b0;
      peak_done    <= 1'b1;
    end else if (frame_active && !replay_active && !job_active && !mark_busy
                 && recompute_credit == '0 && !rec_valid && !frame_reset
                 && rows_found[0] == 5'd30 && rows_found[1] == 5'd30 && rows_found[2] == 5'd30) begin
      frame_active <= 1'b0;
      peak_done    <= 1'b1;
    end
  end

  // Rows are found and triggers marked only while a column is compared, and
  // a record is counted only with a marker in the scan or in the queue.
  for (genvar t = 0; t < 3; t++) begin : g_timescale
    logic [4:0]  rows;
    logic [30:1] marks;
    logic [7:0]  triggers;
    logic [7:0]  records;
    logic        entry_clk;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (frame_start || (iteration_active && job_timescale == 2'(t))
                    || ((scan_tag[2] || marked_count != '0) && replay_timescale == 2'(t))),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        rows     <= '0;
        marks    <= '0;
        triggers <= '0;
        records  <= '0;
      end else if (frame_start) begin
        rows     <= frame_closing[t] ? 5'd0 : 5'd30;
        marks    <= '0;
        triggers <= '0;
        records  <= '0;
      end else if (!frame_abort) begin
        if (job_finish && job_timescale == 2'(t))
          rows <= (job_base == 5'd27) ? 5'd30 : job_base + 5'd2;
        if (decide_trigger && job_timescale == 2'(t)) begin
          marks[decide_pixel_row] <= 1'b1;
          triggers <= triggers + 8'd1;
        end
        if (recompute_begin && replay_timescale == 2'(t))
          records <= records + 8'd1;
      end
    end

    assign rows_found[t] = rows;
    assign row_marked[t] = marks;
    assign found[t]      = triggers;
    assign reported[t]   = records;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // verilator lint_off SYNCASYNCNET

  // one access per bank and cycle, the test pipe first
  for (genvar k = 0; k < 6; k++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0({tp_rd_en[k], tp_wr_en[k], mark_wr_use[k], mark_rd_use[k], replay_use[k], find_use[k]}))
      else $error("two accesses to sky bank %0d in one cycle", k);
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    find_grant |-> rows_written[job_timescale] >= 6'(job_base) + 6'(slot_row) + 6'd1)
    else $error("peak finder reads a row before it is written");

  assert property (@(posedge clk) disable iff (!rst_n) !(mark_left && mark_right))
    else $error("adjacent trigger markers");

  assert property (@(posedge clk) disable iff (!rst_n) mark_push |-> mark_count < 4'(MARK_DEPTH))
    else $error("marker queue overflow");

  // every load stands under an open gate
  assert property (@(posedge clk) disable iff (!rst_n)
    (pipe_use | mark_wr_use | mark_rd_use | replay_use | find_use) != '0 |-> request_load)
    else $error("bank request while the address gate is closed");

  assert property (@(posedge clk) disable iff (!rst_n) mark_push |-> iteration_active)
    else $error("marker push outside a column compare");

  assert property (@(posedge clk) disable iff (!rst_n)
    (marked_push || recompute_begin) |-> (scan_tag[2] || marked_count != '0))
    else $error("marker taken while the marker gate is closed");

  // a column completes at least five cycles after the one before
  assert property (@(posedge clk) disable iff (!rst_n) iteration_start |-> !iteration_active || iteration_step == 3'd5)
    else $error("excess column arrived while the previous one is compared");

  // verilator lint_on SYNCASYNCNET

endmodule
