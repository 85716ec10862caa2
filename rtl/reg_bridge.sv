// -----------------------------------------------------------------------------
// reg_bridge.sv             register access crossing, fabric to core clock
// -----------------------------------------------------------------------------
module reg_bridge (
  input  logic        ahb_clk,
  input  logic        ahb_rst_n,
  input  logic        scan_en  ,
  input  logic        bus_request,
  input  logic [9:0]  bus_addr,
  input  logic        bus_write,
  input  logic [31:0] bus_wdata,
  output logic        bus_done,
  output logic        bus_error,
  output logic [31:0] bus_rdata,
  output logic        core_in_reset,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access_valid,
  output logic [9:0]  access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  // fabric side
  logic        ahb_live;
  logic        core_state_valid;
  logic        core_up;
  logic        core_down;
  logic        request_toggle;
  logic        acknowledge_seen;
  logic        sent;
  logic        send;
  logic [9:0]  held_addr;
  logic        held_write;
  logic [31:0] held_wdata;
  logic        held_clk;

  // core side
  logic        core_live;
  logic        ahb_up;
  logic        request_seen;
  logic        acknowledge_toggle;
  logic        serving;
  logic        abandoned;
  logic        accept;
  logic        answer;
  logic        response_error;
  logic [31:0] response_data;
  logic        access_clk;
  logic        response_clk;

  // ---------------------------------------------------------------------------
  // Crossings
  // ---------------------------------------------------------------------------
  // Each reset state crosses in two stages and each toggle in four, so either
  // side sees the far reset before the toggle change that the reset causes.
  sync_2ff u_core_state (
    .clk   (ahb_clk),
    .rst_n (ahb_rst_n),
    .d     (core_live),
    .q     (core_up)
  );

  sync_2ff #(.STAGES(4)) u_acknowledge_sync (
    .clk   (ahb_clk),
    .rst_n (ahb_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_seen)
  );

  sync_2ff u_ahb_state (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ahb_live),
    .q     (ahb_up)
  );

  sync_2ff #(.STAGES(4)) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  // ---------------------------------------------------------------------------
  // Fabric side
  // ---------------------------------------------------------------------------
  // core_up holds its reset value for two cycles after ahb_rst_n ends. Until
  // core_state_valid rises it tells nothing, so an access waits instead of
  // taking an ERROR.
  assign core_down = core_state_valid & ~core_up;
  assign send      = bus_request & ~sent & core_state_valid & core_up;
  assign bus_done  = bus_request & (core_down | (sent & (acknowledge_seen == request_toggle)));
  assign bus_error = core_down | response_error;
  assign bus_rdata = response_data;
  assign core_in_reset = core_down;

  always_ff @(posedge ahb_clk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      ahb_live         <= 1'b0;
      core_state_valid <= 1'b0;
      request_toggle   <= 1'b0;
      sent             <= 1'b0;
    end else begin
      ahb_live         <= 1'b1;
      core_state_valid <= ahb_live;

      if (core_down) begin
        request_toggle <= 1'b0;
      end else if (send) begin
        request_toggle <= ~request_toggle;
      end

      if (bus_done) begin
        sent <= 1'b0;
      end else if (send) begin
        sent <= 1'b1;
      end
    end
  end

  // held access, never reset, stable while sent, so its gate stays shut
  // through a fabric reset too
  clk_gate u_held_gate (
    .clk         (ahb_clk),
    .enable      (send),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_addr  <= bus_addr;
    held_write <= bus_write;
    held_wdata <= bus_wdata;
  end

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------
  // An access taken before the fabric reset is seen runs to its end, but its
  // answer is dropped, because a toggle after the clear would look like a
  // fresh acknowledge to the fabric side.
  assign accept = ~serving & ahb_up & (request_seen != acknowledge_toggle);
  assign answer = serving & access_done & ~abandoned & ahb_up;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_live          <= 1'b0;
      acknowledge_toggle <= 1'b0;
      serving            <= 1'b0;
      abandoned          <= 1'b0;
      access_valid       <= 1'b0;
    end else begin
      core_live    <= 1'b1;
      access_valid <= accept;

      if (accept) begin
        serving <= 1'b1;
      end else if (access_done) begin
        serving <= 1'b0;
      end

      if (accept) begin
        abandoned <= 1'b0;
      end else if (serving & ~ahb_up) begin
        abandoned <= 1'b1;
      end

      if (~ahb_up) begin
        acknowledge_toggle <= 1'b0;
      end else if (answer) begin
        acknowledge_toggle <= ~acknowledge_toggle;
      end
    end
  end

  // access
  clk_gate u_access_gate (
    .clk         (core_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .reset_n     (core_rst_n),
    .gclk        (access_clk)
  );

  always_ff @(posedge access_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_addr  <= '0;
      access_write <= 1'b0;
      access_wdata <= '0;
    end else begin
      access_addr  <= held_addr;
      access_write <= held_write;
      access_wdata <= held_wdata;
    end
  end

  // response, never reset: the fabric side may still take it after a core reset
  // The gate opens for the whole access on serving, because answer comes late
  // through the address decode behind access_done. answer still selects the
  // load.
  clk_gate u_response_gate (
    .clk         (core_clk),
    .enable      (serving),
    .test_enable (scan_en),
    .reset_n     (core_rst_n),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (answer) begin
      response_data  <= access_rdata;
      response_error <= access_error;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  done_only_while_serving: assert property (
    @(posedge core_clk) disable iff (!core_rst_n) !access_done | serving);

endmodule
