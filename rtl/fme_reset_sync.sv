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

  // Assert and release on the clock
  // The stages carry no reset of their own, so the pin reaches nothing but
  // the first stage and every reset behind it changes just after an edge.
  always_ff @(posedge clock) begin
    stage <= {stage[STAGES-2:0], reset_in_n};
  end

  // Follow the pin in scan test
  assign reset_out_n = test_mode ? reset_in_n : stage[STAGES-1];

endmodule
