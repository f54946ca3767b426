// Bus relay for the far lanes

module fme_bus_relay #(
  parameter int LANES = 2,
  parameter int WIDTH = 129,
  parameter int CREDITS = 2
) (
  input  logic                     core_clk,
  input  logic                     scan_en,

  input  logic [LANES-1:0]         in_valid,
  input  logic [WIDTH-1:0]         in_data,
  output logic [LANES*CREDITS-1:0] in_credit,

  output logic [LANES-1:0]         out_valid,
  output logic [WIDTH-1:0]         out_data,
  input  logic [LANES*CREDITS-1:0] out_credit
);

  logic bus_clock;

  // Forward the beat
  // The sender drives its valids low through its reset and the lanes drive
  // their credits low through theirs, so no relay register needs a reset.
  // A lane reads the data only with its valid, so the data register holds
  // between beats.
  always_ff @(posedge core_clk) begin
    out_valid <= in_valid;
  end

  fme_clock_gate u_bus_gate (
    .clock       (core_clk),
    .enable      (|in_valid),
    .test_enable (scan_en),
    .gated_clock (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    out_data <= in_data;
  end

  // Return the credits
  always_ff @(posedge core_clk) begin
    in_credit <= out_credit;
  end

endmodule
