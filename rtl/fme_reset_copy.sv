// Registered copy of the core reset

module fme_reset_copy #(
  parameter int STAGES = 1
) (
  input  logic core_clk,
  input  logic reset_sync_n,
  input  logic released,
  input  logic test_mode,
  output logic reset_n
);

  logic [STAGES-1:0] stage;

  // Follow the synchronizer into reset and the stretch out of it
  always_ff @(posedge core_clk) begin
    stage[0] <= reset_sync_n & released;
  end

  // Pipeline stages
  for (genvar index = 1; index < STAGES; index++) begin : g_stage
    always_ff @(posedge core_clk) begin
      stage[index] <= stage[index-1];
    end
  end

  // The synchronizer follows the pin in scan test
  assign reset_n = test_mode ? reset_sync_n : stage[STAGES-1];

endmodule
