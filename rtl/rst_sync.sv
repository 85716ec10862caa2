// -----------------------------------------------------------------------------
// rst_sync.sv               reset release synchronizer of one domain
// -----------------------------------------------------------------------------
module rst_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // Scan controls every reset from the pin. The bypass is the kit's mux cell,
  // so that the reset passes one known cell rather than loose gates that
  // could glitch when test_mode and an input turn together.
  sg13g2_mux2_1 u_bypass (
    .X  (rst_n),
    .A0 (stage[STAGES-1]),
    .A1 (rst_n_in),
    .S  (test_mode)
  );

endmodule
