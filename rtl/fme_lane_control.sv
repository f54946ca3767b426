// Reset and BIST control registers beside a lane

module fme_lane_control (
  input  logic core_clk,
  input  logic reset_sync_n,
  input  logic released,
  input  logic test_mode,
  input  logic bist_start,
  input  logic bist_algorithm,

  output logic lane_reset_n,
  output logic lane_bist_start,
  output logic lane_bist_algorithm
);

  // Lane reset pipeline
  // Each lane has its own two stages, so that no stage drives all eight
  // lanes across the die.
  fme_reset_copy #(.STAGES(2)) u_reset (
    .core_clk     (core_clk),
    .reset_sync_n (reset_sync_n),
    .released     (released),
    .test_mode    (test_mode),
    .reset_n      (lane_reset_n)
  );

  // Register the BIST controls
  // The controller waits for every lane's done to fall and then to rise, so
  // the extra cycle needs no allowance there.
  always_ff @(posedge core_clk) begin
    lane_bist_start <= bist_start;
    lane_bist_algorithm <= bist_algorithm;
  end

endmodule
