// Reset and BIST control registers beside a lane

module fme_lane_control (
  input  logic core_clk,
  input  logic reset_sync_n,
  input  logic released,
  input  logic test_mode,
  input  logic       bist_start,
  input  logic       bist_algorithm,
  output logic       bist_done,
  output logic [5:0] bist_fail,
  output logic       bist_idle,

  output logic       lane_reset_n,
  output logic       lane_bist_start,
  output logic       lane_bist_algorithm,
  input  logic       lane_bist_done,
  input  logic [5:0] lane_bist_fail,
  input  logic       lane_bist_idle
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

  // Register the BIST status
  // The north row's status pins face the north channel, across both rows
  // from the controller in the south strip. The lane holds each output low
  // through its reset, so these registers need no reset of their own.
  always_ff @(posedge core_clk) begin
    bist_done <= lane_bist_done;
    bist_fail <= lane_bist_fail;
    bist_idle <= lane_bist_idle;
  end

endmodule
