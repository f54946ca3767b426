// Configuration crossing, fabric to core

module fme_config_crossing (
  input  logic       fabric_clk,
  input  logic       fabric_reset_n,
  input  logic       core_reset_fabric_n,
  input  logic       lambda_written,
  input  logic       start_written,
  input  logic [7:0] lambda,
  input  logic       algorithm,
  output logic       pending,
  output logic       start_acknowledged,

  input  logic       core_clk,
  input  logic       core_reset_n,
  input  logic       fabric_reset_core_n,
  output logic [7:0] core_lambda,
  output logic       configured,
  output logic       mbist_start,
  output logic       mbist_algorithm
);

  localparam logic [7:0] LAMBDA_RESET = 8'd4;

  logic       changed;
  logic       reload_owed;
  logic       start_waiting;
  logic       request;
  logic       acknowledge_sync;
  logic       launch;
  logic       abort;
  logic [7:0] held_lambda;
  logic       held_start;
  logic       held_algorithm;
  logic       request_sync;
  logic       request_previous;
  logic       capture;
  logic [7:0] received_lambda;
  logic [1:0] apply_count;

  // Fabric side: hold the word, raise the request, wait for the acknowledge
  // The acknowledge synchronizer is not reset, so that after a fabric reset
  // the next launch waits for the core's true acknowledge to fall instead of
  // a reset 0, and the held word stays put while the core may still take it.
  fme_sync u_acknowledge_sync (
    .clock    (fabric_clk),
    .reset_n  (1'b1),
    .data_in  (request_previous),
    .data_out (acknowledge_sync)
  );

  // A core reset aborts the transfer and keeps a full reload owed, which
  // shows as pending only once the core is out of reset.
  assign abort = ~core_reset_fabric_n;
  assign launch = (changed | reload_owed) & ~request & ~acknowledge_sync & core_reset_fabric_n & fabric_reset_n;
  assign pending = (changed | reload_owed | request) & core_reset_fabric_n;
  assign start_acknowledged = request & acknowledge_sync & held_start & ~abort;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      changed <= 1'b0;
      start_waiting <= 1'b0;
      request <= 1'b0;
    end else begin
      if (abort) begin
        changed <= 1'b1;
        start_waiting <= start_waiting | start_written | (request & held_start);
        request <= 1'b0;
      end else if (launch) begin
        changed <= lambda_written | start_written;
        start_waiting <= start_written;
        request <= 1'b1;
      end else begin
        changed <= changed | lambda_written | start_written;
        start_waiting <= start_waiting | start_written;
        if (acknowledge_sync) begin
          request <= 1'b0;
        end
      end
    end
  end

  // Owe a reload from every core reset until it is launched
  // The fabric reset leaves this flag alone, so that releasing both resets
  // close together, in either order, still sends the core the reload it
  // waits for. The core's reset copy sets it at power-on.
  always_ff @(posedge fabric_clk) begin
    if (abort) begin
      reload_owed <= 1'b1;
    end else if (launch) begin
      reload_owed <= 1'b0;
    end
  end

  // Held word, stable from the request until the next launch
  always_ff @(posedge fabric_clk) begin
    if (launch) begin
      held_lambda <= lambda;
      held_start <= start_waiting;
      held_algorithm <= algorithm;
    end
  end

  // Core side: take the word when the synchronized request rises
  fme_sync u_request_sync (
    .clock    (core_clk),
    .reset_n  (core_reset_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // A request that the core has synchronized is taken even if the fabric
  // reset arrives with it, since the held word is not reset. The fabric
  // holds the request low through its reset, so no new one can start.
  assign capture = request_sync & ~request_previous;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      request_previous <= 1'b0;
      received_lambda <= LAMBDA_RESET;
      apply_count <= 2'd0;
      core_lambda <= LAMBDA_RESET;
      configured <= 1'b0;
      mbist_start <= 1'b0;
      mbist_algorithm <= 1'b0;
    end else begin
      request_previous <= request_sync;
      mbist_start <= capture & held_start;
      if (capture) begin
        received_lambda <= held_lambda;
        mbist_algorithm <= held_algorithm;
        apply_count <= 2'd3;
      end else if (apply_count != 2'd0) begin
        apply_count <= apply_count - 2'd1;
      end

      // Lambda applies from the fourth edge after the take
      if (apply_count == 2'd1) begin
        core_lambda <= received_lambda;
      end

      // Without a fabric the reset values stand
      if (apply_count == 2'd1 || !fabric_reset_core_n) begin
        configured <= 1'b1;
      end
    end
  end

endmodule
