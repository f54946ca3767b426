// Reset synchronizer
module fme_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [STAGES-1:0] stage;

  // Assert at once, release on the clock
  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // Follow the pin in scan test
  assign reset_out_n = test_mode ? reset_in_n : stage[STAGES-1];

endmodule
