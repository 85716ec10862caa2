// -----------------------------------------------------------------------------
// evt_fifo.sv               event queue from fe_clk to core_clk
// -----------------------------------------------------------------------------
module evt_fifo (
  // front-end side
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic [21:0] evt_data,
  input  logic        evt_valid,
  output logic        evt_ready,

  // core side, head visible before the pop
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  output logic        head_valid,
  output logic [21:0] head_data,
  input  logic        pop
);

  localparam int DEPTH = 16;
  localparam int BITS  = $clog2(DEPTH);

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  // Words are never reset. Only the pointers say which of them are valid.
  logic [21:0] word [DEPTH];

  logic [BITS:0] write_bin;
  logic [BITS:0] write_gray;
  logic [BITS:0] read_bin;
  logic [BITS:0] read_gray;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [21:0] entry_word;

    // The entry has no reset and the core may still read it while the front
    // end is in reset, so its gate stays shut through that reset.
    clk_gate u_gate (
      .clk         (fe_clk),
      .enable      (evt_valid && evt_ready && write_bin[BITS-1:0] == BITS'(e)),
      .test_enable (scan_en),
      .reset_n     (1'b1),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= evt_data;
    end

    assign word[e] = entry_word;
  end

  assign head_data = word[read_bin[BITS-1:0]];

  // ---------------------------------------------------------------------------
  // Reset state of each side, sent across from a register
  // ---------------------------------------------------------------------------
  logic fe_live;
  logic core_live;

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      fe_live <= 1'b0;
    end else begin
      fe_live <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_live <= 1'b0;
    end else begin
      core_live <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Front-end side
  // ---------------------------------------------------------------------------
  logic       core_alive;
  logic [BITS:0] read_gray_fe;
  logic [BITS:0] read_bin_fe;
  logic [BITS:0] write_bin_next;
  logic [BITS:0] write_gray_next;
  logic       full_next;

  // core reset state, then the read pointer two stages later
  sync_2ff #(.STAGES(2)) u_core_alive (
    .clk   (fe_clk),
    .rst_n (fe_rst_n),
    .d     (core_live),
    .q     (core_alive)
  );

  for (genvar i = 0; i <= BITS; i++) begin : g_read_sync
    sync_2ff #(.STAGES(4)) u_sync (
      .clk   (fe_clk),
      .rst_n (fe_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_fe[i])
    );
  end

  always_comb begin
    for (int i = 0; i <= BITS; i++)
      read_bin_fe[i] = ^(read_gray_fe >> i);
  end

  assign write_bin_next  = write_bin + (BITS+1)'(evt_valid && evt_ready);
  assign write_gray_next = write_bin_next ^ (write_bin_next >> 1);
  assign full_next       = (write_bin_next[BITS-1:0] == read_bin_fe[BITS-1:0]) &&
                           (write_bin_next[BITS] != read_bin_fe[BITS]);

  // while the core is in reset the queue restarts empty and takes nothing
  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      write_bin  <= '0;
      write_gray <= '0;
      evt_ready  <= 1'b0;
    end else if (!core_alive) begin
      write_bin  <= '0;
      write_gray <= '0;
      evt_ready  <= 1'b0;
    end else begin
      write_bin  <= write_bin_next;
      write_gray <= write_gray_next;
      evt_ready  <= !full_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------
  logic       fe_alive;
  logic [BITS:0] write_gray_core;
  logic [BITS:0] read_bin_next;

  // front-end reset state, then the write pointer two stages later
  sync_2ff #(.STAGES(2)) u_fe_alive (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (fe_live),
    .q     (fe_alive)
  );

  for (genvar i = 0; i <= BITS; i++) begin : g_write_sync
    sync_2ff #(.STAGES(4)) u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_core[i])
    );
  end

  assign head_valid    = fe_alive && (read_gray != write_gray_core);
  assign read_bin_next = read_bin + 1'b1;

  // while the front end is in reset the queue restarts empty
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (!fe_alive) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (pop && head_valid) begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  pop_when_valid: assert property (
    @(posedge core_clk) disable iff (!core_rst_n) pop |-> head_valid
  );

endmodule
