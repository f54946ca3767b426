// Register file

module fme_registers (
  input  logic         fabric_clk,
  input  logic         fabric_reset_n,
  input  logic         scan_en,

  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [31:0]  write_data,
  output logic [31:0]  read_data,

  input  logic         core_reset_fabric_n,
  output logic [7:0]   lambda,
  output logic         algorithm,
  output logic         lambda_written,
  output logic         start_written,
  input  logic         config_pending,
  input  logic         start_acknowledged,

  input  logic [163:0] held_status,
  input  logic         status_capture
);

  localparam logic [31:0] IDENTIFICATION = 32'h464D4531;
  localparam logic [7:0]  LAMBDA_RESET = 8'd4;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_LAMBDA = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_ORDER_ERRORS = 8'h0C;
  localparam logic [7:0] ADDRESS_RESULT_COUNT = 8'h10;
  localparam logic [7:0] ADDRESS_TILE_BEATS = 8'h14;
  localparam logic [7:0] ADDRESS_TILE_STALLS = 8'h18;
  localparam logic [7:0] ADDRESS_MBIST_CTRL = 8'h1C;
  localparam logic [7:0] ADDRESS_MBIST_FAIL0 = 8'h20;
  localparam logic [7:0] ADDRESS_MBIST_FAIL1 = 8'h24;

  // MBIST copy states after a start
  localparam logic [1:0] COPY_LIVE = 2'd0;
  localparam logic [1:0] COPY_SECOND = 2'd1;
  localparam logic [1:0] COPY_FIRST = 2'd2;
  localparam logic [1:0] COPY_TRANSFER = 2'd3;

  logic [111:0] counter_copy;
  logic [51:0]  mbist_copy;
  logic [1:0]   copy_state;
  logic         mbist_update;
  logic         mbist_load;
  logic         counter_clock;
  logic         mbist_clock;
  logic [15:0]  order_errors;
  logic [31:0]  result_count;
  logic [31:0]  tile_beats;
  logic [31:0]  tile_stalls;
  logic [3:0]   mbist_status;
  logic [47:0]  fail_bits;

  // Register writes
  assign lambda_written = write_enable & (address == ADDRESS_LAMBDA);
  assign start_written = write_enable & (address == ADDRESS_MBIST_CTRL) & write_data[0];

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      lambda <= LAMBDA_RESET;
      algorithm <= 1'b0;
    end else if (write_enable) begin
      if (address == ADDRESS_LAMBDA) begin
        lambda <= write_data[7:0];
      end
      if (address == ADDRESS_MBIST_CTRL) begin
        algorithm <= write_data[1];
      end
    end
  end

  // A start clears the MBIST copies, which then wait for the second status
  // word after the core acknowledges the start: the first may be older.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      copy_state <= COPY_LIVE;
    end else if (start_written) begin
      copy_state <= COPY_TRANSFER;
    end else if (start_acknowledged && copy_state == COPY_TRANSFER) begin
      copy_state <= COPY_FIRST;
    end else if (status_capture && copy_state != COPY_TRANSFER && copy_state != COPY_LIVE) begin
      copy_state <= copy_state - 2'd1;
    end
  end

  assign mbist_update = status_capture & ((copy_state == COPY_LIVE) | (copy_state == COPY_SECOND));
  assign mbist_load = start_written | mbist_update;

  // Status copies
  fme_clock_gate u_counter_gate (
    .clock       (fabric_clk),
    .enable      (status_capture | ~fabric_reset_n),
    .test_enable (scan_en),
    .gated_clock (counter_clock)
  );

  fme_clock_gate u_mbist_gate (
    .clock       (fabric_clk),
    .enable      (mbist_load | ~fabric_reset_n),
    .test_enable (scan_en),
    .gated_clock (mbist_clock)
  );

  always_ff @(posedge counter_clock) begin
    if (!fabric_reset_n) begin
      counter_copy <= '0;
    end else begin
      counter_copy <= held_status[115:4];
    end
  end

  always_ff @(posedge mbist_clock) begin
    if (!fabric_reset_n || start_written) begin
      mbist_copy <= '0;
    end else begin
      mbist_copy <= {held_status[163:116], held_status[3:0]};
    end
  end

  assign order_errors = counter_copy[15:0];
  assign result_count = counter_copy[47:16];
  assign tile_beats = counter_copy[79:48];
  assign tile_stalls = counter_copy[111:80];
  assign mbist_status = mbist_copy[3:0];
  assign fail_bits = mbist_copy[51:4];

  // Read data
  always_comb begin
    case (address)
      ADDRESS_ID: read_data = IDENTIFICATION;
      ADDRESS_LAMBDA: read_data = {24'd0, lambda};
      ADDRESS_STATUS: read_data = {26'd0, mbist_status, config_pending, ~core_reset_fabric_n};
      ADDRESS_ORDER_ERRORS: read_data = {16'd0, order_errors};
      ADDRESS_RESULT_COUNT: read_data = result_count;
      ADDRESS_TILE_BEATS: read_data = tile_beats;
      ADDRESS_TILE_STALLS: read_data = tile_stalls;
      ADDRESS_MBIST_CTRL: read_data = {30'd0, algorithm, 1'b0};
      ADDRESS_MBIST_FAIL0: read_data = fail_bits[31:0];
      ADDRESS_MBIST_FAIL1: read_data = {16'd0, fail_bits[47:32]};
      default: read_data = 32'd0;
    endcase
  end

endmodule
