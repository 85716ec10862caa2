// -----------------------------------------------------------------------------
// corr_ctrl.sv              correlator passes, lanes, sky and export streams
// -----------------------------------------------------------------------------
module corr_ctrl #(
  parameter int LANES = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // configuration
  input  logic [3:0]       band_sel,

  // frame control
  input  logic             frozen_pair,
  input  logic             pass_start,
  input  logic             pass_export,
  input  logic             export_flush,
  output logic             reads_done,
  output logic             export_cut_event,
  output logic             busy,

  // reads of the frozen pair, registered again at the banks
  output logic [1:0]       frozen_read,
  output logic [1:0][8:0]  frozen_addr,
  input  logic [3:0][63:0] bank_rdata,

  // mask ring
  output logic             ring_rotate,
  input  logic [LANES-1:0] mask_taps,

  // sky stream
  output logic             sky_valid,
  output logic [9:0]       sky_pixel,
  output logic [26:0]      sky_value,
  output logic             sky_sat,

  // export stream
  output logic             exp_valid,
  output logic [63:0]      exp_word,
  output logic             exp_last,
  output logic             exp_cut,
  input  logic             exp_ready
);

  localparam int PASSES = (1024 + LANES - 1) / LANES;
  localparam int GROUP  = 8;
  localparam int COPIES = (LANES + GROUP - 1) / GROUP;
  localparam int DEPTH  = 4;

  // Cycle d decides a read, d+2 presents it at the bank, d+4 has its data,
  // d+5 and d+6 add the bands, d+7 broadcasts to the lanes, d+8 captures.
  localparam int DATA_STAGE = 4;
  localparam int LANE_STAGE = 7;
  localparam int LAST_STAGE = 8;

  localparam int PASS_BITS = $clog2(PASSES);
  localparam int LANE_BITS = $clog2(LANES);

  localparam logic [9:0]           PASS_STEP = 10'(1 - LANES);
  localparam logic [PASS_BITS-1:0] LAST_PASS = PASS_BITS'(PASSES - 1);
  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES - 1);

  // ---------------------------------------------------------------------------
  // Read sequence: in cycle t of pass p read pixel (t - p*LANES) mod 1024
  // ---------------------------------------------------------------------------
  logic                 read_active;
  logic [9:0]           pass_cycle;
  logic [PASS_BITS-1:0] pass_index;
  logic [9:0]           read_pixel;
  logic                 pass_end;
  logic                 last_read;
  logic [LAST_STAGE:1]  stage_valid;
  logic                 pass_clk;

  assign pass_end  = &pass_cycle;
  assign last_read = read_active && pass_end && (pass_index == LAST_PASS);

  // read sequence and pipeline controls, until the last read has left
  clk_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_start || read_active || (|stage_valid)),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      pass_cycle  <= '0;
      pass_index  <= '0;
      read_pixel  <= '0;
    end else if (pass_start) begin
      read_active <= 1'b1;
      pass_cycle  <= '0;
      pass_index  <= '0;
      read_pixel  <= '0;
    end else if (read_active) begin
      pass_cycle <= pass_cycle + 10'd1;
      if (pass_end) begin
        pass_index <= pass_index + 1'b1;
        read_pixel <= read_pixel + PASS_STEP;
        if (last_read) begin
          read_active <= 1'b0;
        end
      end else begin
        read_pixel <= read_pixel + 10'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Export reads in the bank that the pass leaves free
  // ---------------------------------------------------------------------------
  logic        export_on;
  logic [10:0] export_index;
  logic [2:0]  export_credit;
  logic        export_issue;
  logic        export_take;
  logic        cut_pending;

  assign export_issue = export_on && !cut_pending && !export_index[10] &&
                        (export_credit != 3'(DEPTH)) && read_active &&
                        (export_index[0] != read_pixel[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen_read <= '0;
      reads_done  <= 1'b0;
    end else begin
      reads_done <= last_read;
      for (int k = 0; k < 2; k++) begin
        frozen_read[k] <= (read_active && (read_pixel[0] == k[0])) ||
                          (export_issue && (export_index[0] == k[0]));
      end
    end
  end

  // The banks use frozen_addr only beside frozen_read. Each enable is exact
  // for the pass reads of its bank and covers its export reads by export_on,
  // as export_issue is too long for a gate.
  for (genvar k = 0; k < 2; k++) begin : g_frozen
    localparam logic BANK = 1'(k);

    logic       pass_turn;
    logic       frozen_clk;
    logic [8:0] address;

    assign pass_turn      = read_active && (read_pixel[0] == BANK);
    assign frozen_addr[k] = address;

    clk_gate u_frozen_gate (
      .clk         (clk),
      .enable      (pass_turn || (export_on && (export_index[0] == BANK))),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gclk        (frozen_clk)
    );

    always_ff @(posedge frozen_clk or negedge rst_n) begin
      if (!rst_n) begin
        address <= '0;
      end else begin
        address <= pass_turn ? read_pixel[9:1] : export_index[9:1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Data pipeline controls
  // ---------------------------------------------------------------------------
  logic [LAST_STAGE:1] stage_first;
  logic [LAST_STAGE:1] stage_last;
  logic [DATA_STAGE:1] stage_bank;
  logic [DATA_STAGE:1] flight_valid;
  logic [DATA_STAGE:1] flight_bank;
  logic [DATA_STAGE:1] flight_last;

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last  <= '0;
      stage_bank  <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST_STAGE-1:1], read_active};
      stage_first <= {stage_first[LAST_STAGE-1:1], read_active && (pass_cycle == 10'd0)};
      stage_last  <= {stage_last[LAST_STAGE-1:1], read_active && pass_end};
      stage_bank  <= {stage_bank[DATA_STAGE-1:1], read_pixel[0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Band-select sum and broadcast
  // ---------------------------------------------------------------------------
  logic [63:0]      pass_word;
  logic [3:0][15:0] band_count;
  logic [16:0]      sum_low;
  logic [16:0]      sum_high;
  logic [17:0]      sum;

  logic [COPIES-1:0][17:0] cast_value;
  logic [COPIES-1:0]       cast_first;
  logic [COPIES-1:0]       cast_capture;
  logic                    band_clk;

  assign pass_word = bank_rdata[{frozen_pair, stage_bank[DATA_STAGE]}];

  for (genvar b = 0; b < 4; b++) begin : g_band
    assign band_count[b] = band_sel[b] ? pass_word[16*b +: 16] : 16'd0;
  end

  // Sums and lane copies hold outside a pass. Each stage loads while the
  // stage before it holds a read, and the lanes add cast_value only under
  // stage_valid[LANE_STAGE].
  clk_gate u_band_gate (
    .clk         (clk),
    .enable      (|stage_valid[LANE_STAGE-1:DATA_STAGE]),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (band_clk)
  );

  always_ff @(posedge band_clk) begin
    sum_low  <= {1'b0, band_count[0]} + {1'b0, band_count[1]};
    sum_high <= {1'b0, band_count[2]} + {1'b0, band_count[3]};
    sum      <= {1'b0, sum_low} + {1'b0, sum_high};
  end

  // one register copy for each group of lanes
  always_ff @(posedge band_clk) begin
    for (int c = 0; c < COPIES; c++) begin
      cast_value[c] <= sum;
    end
  end

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      cast_first   <= '0;
      cast_capture <= '0;
    end else begin
      for (int c = 0; c < COPIES; c++) begin
        cast_first[c]   <= stage_first[LANE_STAGE-1];
        cast_capture[c] <= stage_valid[LANE_STAGE] && stage_last[LANE_STAGE];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic                 capture;
  logic                 shift;
  logic                 acc_clk;
  logic                 result_clk;
  logic [LANES:0][28:0] result;

  assign ring_rotate = stage_valid[LANE_STAGE];
  assign capture     = cast_capture[0];

  clk_gate u_acc_gate (
    .clk         (clk),
    .enable      (stage_valid[LANE_STAGE]),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (acc_clk)
  );

  clk_gate u_result_gate (
    .clk         (clk),
    .enable      (capture || shift),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (result_clk)
  );

  assign result[LANES] = '0;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    corr_lane u_lane (
      .clk_acc    (acc_clk),
      .clk_result (result_clk),
      .value      (cast_value[l / GROUP]),
      .first      (cast_first[l / GROUP]),
      .plus       (mask_taps[l]),
      .capture    (cast_capture[l / GROUP]),
      .result_in  (result[l+1]),
      .result     (result[l])
    );
  end

  // ---------------------------------------------------------------------------
  // Sky stream: one result every four cycles, lane 0 first
  // ---------------------------------------------------------------------------
  logic                 emit_active;
  logic [1:0]           emit_phase;
  logic [LANE_BITS-1:0] emit_lane;
  logic [9:0]           pixel_count;
  logic                 emit_end;
  logic [2:0]           result_top;
  logic                 emit_clk;

  assign shift      = emit_active && (emit_phase == 2'd0);
  assign emit_end   = (emit_lane == LAST_LANE) || (&pixel_count);
  assign result_top = result[0][28:26];

  clk_gate u_emit_gate (
    .clk         (clk),
    .enable      (pass_start || capture || shift),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (emit_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_phase <= '0;
      sky_valid  <= 1'b0;
    end else begin
      sky_valid <= shift;
      if (capture) begin
        emit_phase <= '0;
      end else begin
        emit_phase <= emit_phase + 2'd1;
      end
    end
  end

  always_ff @(posedge emit_clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_active <= 1'b0;
      emit_lane   <= '0;
      pixel_count <= '0;
      sky_pixel   <= '0;
      sky_value   <= '0;
      sky_sat     <= 1'b0;
    end else begin
      if (pass_start) begin
        pixel_count <= '0;
      end else if (shift) begin
        pixel_count <= pixel_count + 10'd1;
      end

      if (capture) begin
        emit_active <= 1'b1;
        emit_lane   <= '0;
      end else if (shift) begin
        emit_lane <= emit_lane + 1'b1;
        if (emit_end) begin
          emit_active <= 1'b0;
        end
      end

      if (shift) begin
        sky_pixel <= pixel_count;
        if ((result_top == 3'b000) || (result_top == 3'b111)) begin
          sky_value <= result[0][26:0];
          sky_sat   <= 1'b0;
        end else begin
          sky_value <= result_top[2] ? 27'h4000000 : 27'h3ffffff;
          sky_sat   <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Export buffer for reads in flight
  // ---------------------------------------------------------------------------
  logic [DEPTH-1:0][63:0] buffer_word;
  logic [DEPTH-1:0]       buffer_last;
  logic [1:0]             buffer_write;
  logic [1:0]             buffer_read;
  logic [2:0]             buffer_count;
  logic                   buffer_push;
  logic                   export_clk;

  assign buffer_push = flight_valid[DATA_STAGE];
  assign exp_valid   = (buffer_count != 3'd0);
  assign exp_word    = buffer_word[buffer_read];
  assign exp_last    = buffer_last[buffer_read];
  assign export_take = exp_valid && exp_ready;

  // one gate for each entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_buffer
    logic        entry_clk;
    logic [63:0] entry_word;
    logic        entry_last;

    assign buffer_word[i] = entry_word;
    assign buffer_last[i] = entry_last;

    clk_gate u_buffer_gate (
      .clk         (clk),
      .enable      (buffer_push && (buffer_write == 2'(i))),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= bank_rdata[{frozen_pair, flight_bank[DATA_STAGE]}];
      entry_last <= flight_last[DATA_STAGE];
    end
  end

  // Export state moves only during an export, while words are in flight or
  // buffered, or at a pass start or a flush.
  clk_gate u_export_gate (
    .clk         (clk),
    .enable      (export_flush || pass_start || export_on || cut_pending ||
                  exp_valid || (|flight_valid)),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (export_clk)
  );

  always_ff @(posedge export_clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_bank <= '0;
      flight_last <= '0;
    end else begin
      flight_bank <= {flight_bank[DATA_STAGE-1:1], export_index[0]};
      flight_last <= {flight_last[DATA_STAGE-1:1], export_index[9:0] == 10'd1023};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      export_cut_event <= 1'b0;
      exp_cut          <= 1'b0;
    end else if (export_flush) begin
      export_cut_event <= 1'b0;
      exp_cut          <= 1'b0;
    end else begin
      export_cut_event <= reads_done && export_on && !export_index[10];
      exp_cut          <= cut_pending && (export_credit == 3'd0);
    end
  end

  always_ff @(posedge export_clk or negedge rst_n) begin
    if (!rst_n) begin
      export_on     <= 1'b0;
      export_index  <= '0;
      export_credit <= '0;
      cut_pending   <= 1'b0;
      buffer_write  <= '0;
      buffer_read   <= '0;
      buffer_count  <= '0;
      flight_valid  <= '0;
    end else if (export_flush) begin
      export_on     <= 1'b0;
      export_index  <= '0;
      export_credit <= '0;
      cut_pending   <= 1'b0;
      buffer_write  <= '0;
      buffer_read   <= '0;
      buffer_count  <= '0;
      flight_valid  <= '0;
    end else begin
      flight_valid <= {flight_valid[DATA_STAGE-1:1], export_issue};

      if (pass_start) begin
        export_on    <= pass_export;
        export_index <= '0;
      end else if (export_issue) begin
        export_index <= export_index + 11'd1;
      end

      export_credit <= export_credit + 3'(export_issue) - 3'(export_take);
      buffer_count  <= buffer_count + 3'(buffer_push) - 3'(export_take);

      if (buffer_push) begin
        buffer_write <= buffer_write + 2'd1;
      end
      if (export_take) begin
        buffer_read <= buffer_read + 2'd1;
      end

      // the frozen pair is cleared now, whatever the export has reached
      if (reads_done && export_on && !export_index[10]) begin
        cut_pending <= 1'b1;
      end

      // words already read still go out, then the cut
      if (cut_pending && (export_credit == 3'd0)) begin
        cut_pending <= 1'b0;
        export_on   <= 1'b0;
      end else if (export_take && exp_last) begin
        export_on <= 1'b0;
      end
    end
  end

  assign busy = read_active || (|stage_valid) || emit_active || export_on;

endmodule
