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

  // scan controls every reset from the pin
  assign rst_n = test_mode ? rst_n_in : stage[STAGES-1];

endmodule
