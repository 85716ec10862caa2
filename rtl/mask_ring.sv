// -----------------------------------------------------------------------------
// mask_ring.sv              rotating 1,024-bit mask register
// -----------------------------------------------------------------------------
module mask_ring #(
  parameter int LANES = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // register port, word MASKPTR sits in ring[31:0]
  input  logic             mask_load,
  input  logic [31:0]      mask_load_word,
  input  logic             mask_read,
  output logic [31:0]      mask_word,
  output logic [4:0]       mask_ptr,
  output logic             mask_busy,

  // correlator
  input  logic             rewind,
  input  logic             rotate,
  output logic [LANES-1:0] taps
);

  // Word k of the mask sits in ring[32k+31:32k] while mask_ptr is 0. A word
  // shift moves every word one place down, so word MASKPTR+1 comes to the
  // bottom. A load puts the new word into the top in place of the one leaving.
  logic [1023:0] ring;
  logic          rewinding;
  logic          word_shift;
  logic          ring_clk;
  logic [31:0]   top_word;

  assign word_shift = mask_load || mask_read || rewinding;
  assign top_word   = mask_load ? mask_load_word : ring[31:0];

  clk_gate u_gate (
    .clk         (clk),
    .enable      (word_shift || rotate),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gclk        (ring_clk)
  );

  // ---------------------------------------------------------------------------
  // Ring, not reset
  // ---------------------------------------------------------------------------
  always_ff @(posedge ring_clk) begin
    if (word_shift) begin
      ring <= {top_word, ring[1023:32]};
    end else begin
      ring <= {ring[0], ring[1023:1]};
    end
  end

  // ---------------------------------------------------------------------------
  // Word pointer and rewind
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_ptr  <= '0;
      rewinding <= 1'b0;
    end else begin
      if (word_shift) begin
        mask_ptr <= mask_ptr + 5'd1;
      end
      if (rewind) begin
        rewinding <= (mask_ptr != 5'd0);
      end else if (rewinding && (mask_ptr == 5'd31)) begin
        rewinding <= 1'b0;
      end
    end
  end

  assign mask_word = ring[31:0];
  assign mask_busy = rewind || rewinding || rotate;
  assign taps      = ring[LANES-1:0];

  no_shift_while_rotating: assert property (
    @(posedge clk) disable iff (!rst_n) !(rotate && word_shift)
  );

endmodule
