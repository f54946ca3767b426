// West port skid buffer

module fme_skid_buffer #(
  parameter int WIDTH = 64,
  parameter bit GATED = 1'b1
) (
  input  logic             core_clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             out_free;
  logic             out_load;
  logic             skid_load;
  logic             skid_valid_next;

  // Transfer conditions
  assign accept = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;
  assign out_load = out_free & (skid_valid | accept);
  assign skid_load = accept & ~out_free;
  assign skid_valid_next = skid_valid ? ~out_free : skid_load;

  // Occupancy and ready
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      in_ready <= enable & ~skid_valid_next;
    end
  end

  // Data registers
  // Where out_ready comes from a port, the data registers take plain load
  // enables. A clock gate's enable is due a clock-tree depth earlier, which
  // the east port's 415 ps budget does not leave (top-cts-4).
  if (GATED) begin : g_gated
    logic out_clock;
    logic skid_clock;

    fme_clock_gate u_out_gate (
      .clock       (core_clk),
      .enable      (out_load),
      .test_enable (scan_en),
      .gated_clock (out_clock)
    );

    fme_clock_gate u_skid_gate (
      .clock       (core_clk),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gated_clock (skid_clock)
    );

    always_ff @(posedge out_clock) begin
      out_data <= skid_valid ? skid_data : in_data;
    end

    always_ff @(posedge skid_clock) begin
      skid_data <= in_data;
    end
  end else begin : g_enabled
    always_ff @(posedge core_clk) begin
      if (out_load) begin
        out_data <= skid_valid ? skid_data : in_data;
      end
    end

    always_ff @(posedge core_clk) begin
      if (skid_load) begin
        skid_data <= in_data;
      end
    end
  end

endmodule
