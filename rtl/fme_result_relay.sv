// Result relay between a lane and the collector

module fme_result_relay (
  input  logic        core_clk,

  input  logic        lane_valid,
  input  logic [63:0] lane_data,
  output logic        lane_credit,

  output logic        valid,
  output logic [63:0] data,
  input  logic        credit
);

  // Forward the result
  // The lane drives res_valid low through its reset and the collector holds
  // its credits at zero through its own, so neither register needs a reset.
  // Result bits 53:50 are zero by definition and are not carried.
  always_ff @(posedge core_clk) begin
    valid <= lane_valid;
    data <= {lane_data[63:54], 4'b0000, lane_data[49:0]};
  end

  // Return the credit
  always_ff @(posedge core_clk) begin
    lane_credit <= credit;
  end

endmodule
