// Per-lane credit counters

module fme_credit_counter #(
  parameter int CREDITS = 4,
  parameter int WIDTH = 3
) (
  input  logic       core_clk,
  input  logic       reset_n,

  input  logic [7:0] lane_credit,
  input  logic [7:0] lane_send,

  output logic [7:0] available,
  output logic       full
);

  localparam int LANES = 8;

  logic [LANES-1:0]            credit_return;
  logic [LANES-1:0][WIDTH-1:0] credit;

  // Count returns up and sends down
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      credit_return <= '0;
      full <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        credit[lane] <= '0;
      end
    end else begin
      credit_return <= lane_credit;
      full <= 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        credit[lane] <= credit[lane] + WIDTH'(credit_return[lane]) - WIDTH'(lane_send[lane]);
        if (credit[lane] != WIDTH'(CREDITS)) begin
          full <= 1'b0;
        end
      end
    end
  end

  // Flag each lane with credit left
  for (genvar lane = 0; lane < LANES; lane++) begin : g_available
    assign available[lane] = (credit[lane] != '0);
  end

endmodule
