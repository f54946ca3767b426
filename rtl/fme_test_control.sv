// Resets and west port enable

module fme_test_control (
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic core_rst_n,
  input  logic fabric_rst_n,
  input  logic test_mode,

  input  logic core_reset_sync_n,
  output logic core_released,
  output logic fabric_reset_n,
  output logic core_reset_fabric_n,
  output logic fabric_reset_core_n,

  input  logic core_reset_n,
  input  logic west_idle,
  input  logic configured,
  input  logic mbist_hold,
  output logic init_done,
  output logic west_enable
);

  localparam logic [2:0] STRETCH_CYCLES = 3'd4;

  logic [2:0] stretch_count;

  // Fabric reset and the cross-domain copies
  fme_reset_sync u_fabric_reset (
    .clock       (fabric_clk),
    .reset_in_n  (fabric_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (fabric_reset_n)
  );

  fme_reset_sync u_core_reset_fabric (
    .clock       (fabric_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_fabric_n)
  );

  fme_reset_sync u_fabric_reset_core (
    .clock       (core_clk),
    .reset_in_n  (fabric_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (fabric_reset_core_n)
  );

  // Stretch the core reset
  // The strip copies stay low for at least six cycles. The last credit that a
  // far lane sends before its own reset reaches the counter's input register
  // in the fourth, through the relay, so it is cleared with the counter.
  always_ff @(posedge core_clk) begin
    if (!core_reset_sync_n) begin
      stretch_count <= 3'd0;
      core_released <= 1'b0;
    end else begin
      if (stretch_count != STRETCH_CYCLES) begin
        stretch_count <= stretch_count + 3'd1;
      end
      core_released <= (stretch_count == STRETCH_CYCLES);
    end
  end

  // West port enable
  // Nothing is taken before the readies first rise, so an idle west strip
  // means that every lane has returned its initial credits.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      init_done <= 1'b0;
      west_enable <= 1'b0;
    end else begin
      if (west_idle) begin
        init_done <= 1'b1;
      end
      west_enable <= init_done & configured & ~mbist_hold;
    end
  end

endmodule
