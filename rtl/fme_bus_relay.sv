// Bus relay for the far lanes

module fme_bus_relay #(
  parameter int LANES = 2,
  parameter int WIDTH = 129,
  parameter int CREDITS = 2,
  parameter bit GATED = 1'b1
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

  // Forward the beat
  // The sender drives its valids low through its reset and the lanes drive
  // their credits low through theirs, so no relay register needs a reset.
  // A lane reads the data only with its valid, so the data register may
  // hold between beats or follow the sender's held data.
  always_ff @(posedge core_clk) begin
    out_valid <= in_valid;
  end

  // Data register
  // A clock gate's enable is due a clock-tree depth before the registers.
  // Where the valids come from across the die, the data register loads
  // every cycle instead (top-route-10).
  if (GATED) begin : g_gated
    logic bus_clock;

    fme_clock_gate u_bus_gate (
      .clock       (core_clk),
      .enable      (|in_valid),
      .test_enable (scan_en),
      .gated_clock (bus_clock)
    );

    always_ff @(posedge bus_clock) begin
      out_data <= in_data;
    end
  end else begin : g_free
    always_ff @(posedge core_clk) begin
      out_data <= in_data;
    end
  end

  // Return the credits
  always_ff @(posedge core_clk) begin
    in_credit <= out_credit;
  end

endmodule
