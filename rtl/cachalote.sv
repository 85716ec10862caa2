// -----------------------------------------------------------------------------
// cachalote.sv              Cachalote-IMT burst trigger, top level
// -----------------------------------------------------------------------------
module cachalote
  import cachalote_pkg::*;
#(
  // 24 to 48 lanes; 24 comes nearest the planned cell count
  parameter int LANES = 24
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic        ahb_clk,
  input  logic        ahb_rst_n,

  // event stream, bits 31 to 22 carry a time tag that is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] evt_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        evt_valid,
  output logic        evt_ready,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // trigger stream
  output logic [31:0] trg_data,
  output logic        trg_valid,
  output logic        trg_last,
  input  logic        trg_ready,

  // scan, chains are stitched after synthesis
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // the core reset also disables the assertions, which lint takes for a
  // synchronous use
  /* verilator lint_off SYNCASYNCNET */
  logic rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic fe_rst_sync_n;

  rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  rst_sync u_fe_rst_sync (
    .clk       (fe_clk),
    .rst_n_in  (fe_rst_n),
    .test_mode (test_mode),
    .rst_n     (fe_rst_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------
  cfg_t        cfg;
  logic        bus_request;
  logic [9:0]  bus_addr;
  logic        bus_write;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic        bus_error;
  logic [31:0] bus_rdata;
  logic        core_in_reset;
  logic        access_valid;
  logic [9:0]  access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;
  logic        mask_load;
  logic [31:0] mask_load_word;
  logic        mask_read;
  logic [31:0] mask_word;
  logic [4:0]  mask_ptr;
  logic        mask_busy;
  logic        export_taken;
  logic        busy;
  logic        clearing;
  logic        window_open;
  logic [23:0] frame_count;
  logic [31:0] dropped_total;
  logic [15:0] overrun_total;
  logic        shadow_sat_sticky;
  logic        sky_sat_sticky;
  logic        test_start;
  logic        test_ctrl_write;
  logic        test_check_write;
  logic        test_running;
  logic [31:0] test_ctrl;
  logic [31:0] test_check;
  logic [31:0] test_status;
  logic [9:0]  test_fails;
  logic [63:0] test_bits;
  logic [16:0] test_cycles;

  ahb_slave u_ahb_slave (
    .ahb_clk       (ahb_clk),
    .ahb_rst_n     (ahb_rst_n),
    .scan_en       (scan_en),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .bus_request   (bus_request),
    .bus_addr      (bus_addr),
    .bus_write     (bus_write),
    .bus_wdata     (bus_wdata),
    .bus_done      (bus_done),
    .bus_error     (bus_error),
    .bus_rdata     (bus_rdata),
    .core_in_reset (core_in_reset)
  );

  reg_bridge u_reg_bridge (
    .ahb_clk       (ahb_clk),
    .ahb_rst_n     (ahb_rst_n),
    .scan_en       (scan_en),
    .bus_request   (bus_request),
    .bus_addr      (bus_addr),
    .bus_write     (bus_write),
    .bus_wdata     (bus_wdata),
    .bus_done      (bus_done),
    .bus_error     (bus_error),
    .bus_rdata     (bus_rdata),
    .core_in_reset (core_in_reset),
    .core_clk      (core_clk),
    .core_rst_n    (rst_n),
    .access_valid  (access_valid),
    .access_addr   (access_addr),
    .access_write  (access_write),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_error  (access_error),
    .access_rdata  (access_rdata)
  );

  regfile u_regfile (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_addr       (access_addr),
    .access_write      (access_write),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_rdata      (access_rdata),
    .cfg               (cfg),
    .mask_load         (mask_load),
    .mask_load_word    (mask_load_word),
    .mask_read         (mask_read),
    .mask_word         (mask_word),
    .mask_ptr          (mask_ptr),
    .mask_busy         (mask_busy),
    .export_taken      (export_taken),
    .busy              (busy),
    .clearing          (clearing),
    .window_open       (window_open),
    .frame_number      (frame_count),
    .dropped_total     (dropped_total),
    .overrun_total     (overrun_total),
    .shadow_sat_sticky (shadow_sat_sticky),
    .sky_sat_sticky    (sky_sat_sticky),
    .test_start        (test_start),
    .test_ctrl_write   (test_ctrl_write),
    .test_check_write  (test_check_write),
    .test_running      (test_running),
    .test_ctrl         (test_ctrl),
    .test_check        (test_check),
    .test_status       (test_status),
    .test_fails        (test_fails),
    .test_bits         (test_bits),
    .test_cycles       (test_cycles)
  );

  // ---------------------------------------------------------------------------
  // Memory test
  // ---------------------------------------------------------------------------
  // Bank k of the test is, in order, sg_a0, sg_a1, sg_b0, sg_b1, sky0_0,
  // sky0_1, sky1_0, sky1_1, sky2_0 and sky2_1.
  test_req_t   bank_test     [10];
  logic [63:0] bank_mismatch [10];
  logic [9:0]  bank_failed;

  mem_bist u_mem_bist (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (test_start),
    .ctrl_write    (test_ctrl_write),
    .check_write   (test_check_write),
    .write_data    (access_wdata),
    .running       (test_running),
    .ctrl_word     (test_ctrl),
    .check_word    (test_check),
    .status_word   (test_status),
    .fails         (test_fails),
    .fail_bits     (test_bits),
    .cycles        (test_cycles),
    .bank_test     (bank_test),
    .bank_mismatch (bank_mismatch),
    .bank_failed   (bank_failed)
  );

  // ---------------------------------------------------------------------------
  // Event queue and accumulation
  // ---------------------------------------------------------------------------
  logic             head_valid;
  logic [21:0]      head_data;
  logic             pop;
  logic             enable_start;
  logic             window_close;
  logic             acc_pair;
  logic [1:0]       clear_pair;
  logic [8:0]       clear_addr;
  logic [1:0]       frozen_read;
  logic [1:0][8:0]  frozen_addr;
  sram_req_t [3:0]  sg_req;
  logic [3:0][63:0] sg_rdata;
  logic [31:0]      closed_dropped;
  logic [1:0]       pair_sat;
  logic             acc_idle;

  evt_fifo u_evt_fifo (
    .fe_clk     (fe_clk),
    .fe_rst_n   (fe_rst_sync_n),
    .evt_data   (evt_data[21:0]),
    .evt_valid  (evt_valid),
    .evt_ready  (evt_ready),
    .core_clk   (core_clk),
    .core_rst_n (rst_n),
    .scan_en    (scan_en),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop        (pop)
  );

  shadow_acc u_shadow_acc (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .pop               (pop),
    .band_edge         (cfg.band_edge),
    .enable_start      (enable_start),
    .window_open       (window_open),
    .window_close      (window_close),
    .acc_pair          (acc_pair),
    .clear_pair        (clear_pair),
    .clear_addr        (clear_addr),
    .frozen_read       (frozen_read),
    .frozen_addr       (frozen_addr),
    .bank_req          (sg_req),
    .bank_rdata        (sg_rdata),
    .dropped_total     (dropped_total),
    .window_dropped    (closed_dropped),
    .pair_sat          (pair_sat),
    .shadow_sat_sticky (shadow_sat_sticky),
    .idle              (acc_idle)
  );

  // shadowgram banks, even pixels in bank 0
  sram_if sg_a0 (.clk (core_clk), .rst_n (rst_n), .scan_en (scan_en), .req (sg_req[0]), .rdata (sg_rdata[0]),
                 .test (bank_test[0]), .mismatch (bank_mismatch[0]), .failed (bank_failed[0]));
  sram_if sg_a1 (.clk (core_clk), .rst_n (rst_n), .scan_en (scan_en), .req (sg_req[1]), .rdata (sg_rdata[1]),
                 .test (bank_test[1]), .mismatch (bank_mismatch[1]), .failed (bank_failed[1]));
  sram_if sg_b0 (.clk (core_clk), .rst_n (rst_n), .scan_en (scan_en), .req (sg_req[2]), .rdata (sg_rdata[2]),
                 .test (bank_test[2]), .mismatch (bank_mismatch[2]), .failed (bank_failed[2]));
  sram_if sg_b1 (.clk (core_clk), .rst_n (rst_n), .scan_en (scan_en), .req (sg_req[3]), .rdata (sg_rdata[3]),
                 .test (bank_test[3]), .mismatch (bank_mismatch[3]), .failed (bank_failed[3]));

  // ---------------------------------------------------------------------------
  // Frame control
  // ---------------------------------------------------------------------------
  logic        pass_start;
  logic        pass_export;
  logic        reads_done;
  logic        export_cut_event;
  logic        corr_busy;
  logic        ring_rewind;
  logic        enable_clear;
  logic        sky_clear_done;
  logic        frame_start;
  logic        frame_abort;
  logic        frame_done;
  logic [23:0] frame_number;
  logic [2:0]  frame_first;
  logic [2:0]  frame_closing;
  logic        frame_export;
  logic        prev_overrun;
  logic        prev_export_cut;
  logic [31:0] window_dropped;
  logic        window_shadow_sat;

  frame_ctrl u_frame_ctrl (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .enable            (cfg.enable),
    .export_arm        (cfg.export_arm),
    .window            (cfg.window),
    .stack_short       (cfg.stack_short),
    .stack_long        (cfg.stack_long),
    .export_taken      (export_taken),
    .busy              (busy),
    .clearing          (clearing),
    .frame_count       (frame_count),
    .overrun_total     (overrun_total),
    .enable_start      (enable_start),
    .window_open       (window_open),
    .window_close      (window_close),
    .acc_pair          (acc_pair),
    .clear_pair        (clear_pair),
    .clear_addr        (clear_addr),
    .acc_idle          (acc_idle),
    .closed_dropped    (closed_dropped),
    .pair_sat          (pair_sat),
    .pass_start        (pass_start),
    .pass_export       (pass_export),
    .reads_done        (reads_done),
    .export_cut_event  (export_cut_event),
    .corr_busy         (corr_busy),
    .ring_rewind       (ring_rewind),
    .ring_busy         (mask_busy),
    .enable_clear      (enable_clear),
    .sky_clear_done    (sky_clear_done),
    .frame_start       (frame_start),
    .frame_abort       (frame_abort),
    .frame_done        (frame_done),
    .frame_number      (frame_number),
    .frame_first       (frame_first),
    .frame_closing     (frame_closing),
    .frame_export      (frame_export),
    .prev_overrun      (prev_overrun),
    .prev_export_cut   (prev_export_cut),
    .window_dropped    (window_dropped),
    .window_shadow_sat (window_shadow_sat)
  );

  // ---------------------------------------------------------------------------
  // Correlator and mask
  // ---------------------------------------------------------------------------
  logic             ring_rotate;
  logic [LANES-1:0] mask_taps;
  logic             sky_valid;
  logic [9:0]       sky_pixel;
  logic [26:0]      sky_value;
  logic             sky_sat;
  logic             exp_valid;
  logic [63:0]      exp_word;
  logic             exp_last;
  logic             exp_cut;
  logic             exp_ready;

  corr_ctrl #(
    .LANES (LANES)
  ) u_corr_ctrl (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .band_sel         (cfg.band_sel),
    .frozen_pair      (!acc_pair),
    .pass_start       (pass_start),
    .pass_export      (pass_export),
    .export_flush     (frame_abort),
    .reads_done       (reads_done),
    .export_cut_event (export_cut_event),
    .busy             (corr_busy),
    .frozen_read      (frozen_read),
    .frozen_addr      (frozen_addr),
    .bank_rdata       (sg_rdata),
    .ring_rotate      (ring_rotate),
    .mask_taps        (mask_taps),
    .sky_valid        (sky_valid),
    .sky_pixel        (sky_pixel),
    .sky_value        (sky_value),
    .sky_sat          (sky_sat),
    .exp_valid        (exp_valid),
    .exp_word         (exp_word),
    .exp_last         (exp_last),
    .exp_cut          (exp_cut),
    .exp_ready        (exp_ready)
  );

  mask_ring #(
    .LANES (LANES)
  ) u_mask_ring (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .mask_load      (mask_load),
    .mask_load_word (mask_load_word),
    .mask_read      (mask_read),
    .mask_word      (mask_word),
    .mask_ptr       (mask_ptr),
    .mask_busy      (mask_busy),
    .rewind         (ring_rewind),
    .rotate         (ring_rotate),
    .taps           (mask_taps)
  );

  // ---------------------------------------------------------------------------
  // Sky state, peaks and trigger stream
  // ---------------------------------------------------------------------------
  logic [5:0]      tp_rd_en;
  logic [8:0]      tp_rd_addr;
  logic [5:0]      tp_wr_en;
  logic [8:0]      tp_wr_addr;
  logic [63:0]     tp_wdata;
  logic [2:0][5:0] rows_written;
  logic            frame_sky_sat;
  sram_req_t       sky_req [6];
  logic [63:0]     sky_rdata [6];
  logic            rec_valid;
  logic            rec_ready;
  logic [1:0]      rec_timescale;
  logic [9:0]      rec_pixel;
  logic [31:0]     rec_excess;
  logic [26:0]     rec_stack;
  logic [2:0][9:0] trigger_count;
  logic            trigger_cap;
  logic            peak_done;

  test_pipe u_test_pipe (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg            (cfg),
    .enable_clear   (enable_clear),
    .frame_start    (frame_start),
    .frame_first    (frame_first),
    .frame_closing  (frame_closing),
    .sky_valid      (sky_valid),
    .sky_pixel      (sky_pixel),
    .sky_value      (sky_value),
    .sky_sat        (sky_sat),
    .sky_rdata      (sky_rdata),
    .tp_rd_en       (tp_rd_en),
    .tp_rd_addr     (tp_rd_addr),
    .tp_wr_en       (tp_wr_en),
    .tp_wr_addr     (tp_wr_addr),
    .tp_wdata       (tp_wdata),
    .rows_written   (rows_written),
    .frame_sky_sat  (frame_sky_sat),
    .sky_sat_sticky (sky_sat_sticky),
    .sky_clear_done (sky_clear_done)
  );

  peak_find u_peak_find (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg           (cfg),
    .frame_start   (frame_start),
    .frame_closing (frame_closing),
    .frame_abort   (frame_abort),
    .tp_rd_en      (tp_rd_en),
    .tp_rd_addr    (tp_rd_addr),
    .tp_wr_en      (tp_wr_en),
    .tp_wr_addr    (tp_wr_addr),
    .tp_wdata      (tp_wdata),
    .rows_written  (rows_written),
    .sky_req       (sky_req),
    .sky_rdata     (sky_rdata),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_timescale (rec_timescale),
    .rec_pixel     (rec_pixel),
    .rec_excess    (rec_excess),
    .rec_stack     (rec_stack),
    .trigger_count (trigger_count),
    .trigger_cap   (trigger_cap),
    .peak_done     (peak_done)
  );

  // sky state banks, timescale t in sky_req[2t] (even pixels) and [2t+1]
  sram_if sky0_0 (.clk (core_clk), .rst_n (rst_n), .scan_en (scan_en), .req (sky_req[0]), .rdata (sky_rdata[0]),
                  .test (bank_test[4]), .mismatch (bank_mismatch[4]), .failed (bank_failed[4]));
  sram_if sky0_1 (.clk (core_clk), .rst_n (rst_n), .scan_en (scan_en), .req (sky_req[1]), .rdata (sky_rdata[1]),
                  .test (bank_test[5]), .mismatch (bank_mismatch[5]), .failed (bank_failed[5]));
  sram_if sky1_0 (.clk (core_clk), .rst_n (rst_n), .scan_en (scan_en), .req (sky_req[2]), .rdata (sky_rdata[2]),
                  .test (bank_test[6]), .mismatch (bank_mismatch[6]), .failed (bank_failed[6]));
  sram_if sky1_1 (.clk (core_clk), .rst_n (rst_n), .scan_en (scan_en), .req (sky_req[3]), .rdata (sky_rdata[3]),
                  .test (bank_test[7]), .mismatch (bank_mismatch[7]), .failed (bank_failed[7]));
  sram_if sky2_0 (.clk (core_clk), .rst_n (rst_n), .scan_en (scan_en), .req (sky_req[4]), .rdata (sky_rdata[4]),
                  .test (bank_test[8]), .mismatch (bank_mismatch[8]), .failed (bank_failed[8]));
  sram_if sky2_1 (.clk (core_clk), .rst_n (rst_n), .scan_en (scan_en), .req (sky_req[5]), .rdata (sky_rdata[5]),
                  .test (bank_test[9]), .mismatch (bank_mismatch[9]), .failed (bank_failed[9]));

  trg_out u_trg_out (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .frame_number      (frame_number),
    .frame_closing     (frame_closing),
    .frame_export      (frame_export),
    .prev_overrun      (prev_overrun),
    .prev_export_cut   (prev_export_cut),
    .window_dropped    (window_dropped),
    .window_shadow_sat (window_shadow_sat),
    .frame_abort       (frame_abort),
    .frame_done        (frame_done),
    .exp_valid         (exp_valid),
    .exp_word          (exp_word),
    .exp_last          (exp_last),
    .exp_ready         (exp_ready),
    .exp_cut           (exp_cut),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_timescale     (rec_timescale),
    .rec_pixel         (rec_pixel),
    .rec_excess        (rec_excess),
    .rec_stack         (rec_stack),
    .trigger_count     (trigger_count),
    .trigger_cap       (trigger_cap),
    .peak_done         (peak_done),
    .frame_sky_sat     (frame_sky_sat),
    .trg_data          (trg_data),
    .trg_valid         (trg_valid),
    .trg_last          (trg_last),
    .trg_ready         (trg_ready)
  );

endmodule
