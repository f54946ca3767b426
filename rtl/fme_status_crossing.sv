// Status crossing, core to fabric

module fme_status_crossing #(
  parameter int WIDTH = 164
) (
  input  logic             core_clk,
  input  logic             core_reset_n,
  input  logic             fabric_reset_core_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] status,

  input  logic             fabric_clk,
  input  logic             fabric_reset_n,
  input  logic             core_reset_fabric_n,
  output logic [WIDTH-1:0] held_status,
  output logic             capture
);

  logic request;
  logic acknowledge_sync;
  logic launch;
  logic held_clock;
  logic request_sync;
  logic request_previous;

  // Core side: snapshot whenever the handshake is idle
  // As in the configuration crossing, the acknowledge synchronizer is not
  // reset, so that a launch after a core reset waits for the true acknowledge.
  fme_sync u_acknowledge_sync (
    .clock    (core_clk),
    .reset_n  (1'b1),
    .data_in  (request_previous),
    .data_out (acknowledge_sync)
  );

  // Launch only with both sides out of reset
  assign launch = ~request & ~acknowledge_sync & core_reset_n & fabric_reset_core_n;

  // End a request on its acknowledge, or in a fabric reset
  // A core reset leaves the request up and the held word with it, because the
  // fabric may still take the word. The fabric acknowledges during a core reset
  // too, only without taking the word. The fabric reset copy clears the
  // request, and the next launch waits until the copy rises, by which time
  // the fabric side has been cleared.
  always_ff @(posedge core_clk) begin
    if (!fabric_reset_core_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  fme_clock_gate u_held_gate (
    .clock       (core_clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clock (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_status <= status;
  end

  // Fabric side: take the word when the synchronized request rises
  fme_sync u_request_sync (
    .clock    (fabric_clk),
    .reset_n  (fabric_reset_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      request_previous <= 1'b0;
    end else begin
      request_previous <= request_sync;
    end
  end

  assign capture = request_sync & ~request_previous & core_reset_fabric_n;

endmodule
