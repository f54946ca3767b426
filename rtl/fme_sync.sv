// Two-flop synchronizer
module fme_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] capture;

  // The first stage feeds nothing but the second
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      capture <= '0;
      data_out <= '0;
    end else begin
      capture <= data_in;
      data_out <= capture;
    end
  end

endmodule
