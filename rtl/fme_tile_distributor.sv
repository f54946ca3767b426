// Tile distributor and order check

module fme_tile_distributor (
  input  logic         core_clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [2:0]   in_lane,
  input  logic         in_last,
  input  logic [7:0]   lane_credit,

  input  logic         expected_valid,
  input  logic [2:0]   expected_lane,
  output logic         expected_advance,

  input  logic         tile_accepted,
  input  logic         tile_stalled,

  output logic [7:0]   tile_valid,
  output logic         tile_last,
  output logic [255:0] tile_data,

  output logic [15:0]  order_errors,
  output logic [31:0]  tile_beats,
  output logic [31:0]  tile_stalls,
  output logic         credits_full
);

  localparam int LANES = 8;

  logic [LANES-1:0]      credit_available;
  logic [LANES-1:0]      lane_send;
  logic                  first_beat;
  logic                  tile_start;
  logic [2:0]            start_lane;
  logic                  tile_check;
  logic [2:0]            check_lane;
  logic                  order_error;
  logic                  bus_clock;

  // Tile credits
  fme_credit_counter #(.CREDITS(8), .WIDTH(4)) u_credits (
    .core_clk    (core_clk),
    .reset_n     (reset_n),
    .lane_credit (lane_credit),
    .lane_send   (lane_send),
    .available   (credit_available),
    .full        (credits_full)
  );

  // Forward a beat when its lane has room
  assign in_ready = in_valid & credit_available[in_lane];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_send
    assign lane_send[lane] = in_ready & (in_lane == 3'(lane));
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      tile_valid <= '0;
      tile_last <= 1'b0;
    end else begin
      tile_valid <= lane_send;
      tile_last <= in_last;
    end
  end

  fme_clock_gate u_bus_gate (
    .clock       (core_clk),
    .enable      (in_ready),
    .test_enable (scan_en),
    .gated_clock (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    tile_data <= in_data;
  end

  // Order check at the first beat of each tile, two cycles behind the bus so
  // that a batch closed by the descriptor just before is already ranked.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      first_beat <= 1'b1;
      tile_start <= 1'b0;
      tile_check <= 1'b0;
      order_error <= 1'b0;
    end else begin
      if (in_ready) begin
        first_beat <= in_last;
      end
      tile_start <= in_ready & first_beat;
      tile_check <= tile_start;
      order_error <= tile_check & (~expected_valid | (check_lane != expected_lane));
    end
  end

  always_ff @(posedge core_clk) begin
    start_lane <= in_lane;
    check_lane <= start_lane;
  end

  assign expected_advance = tile_check;

  // Error and port counters
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      order_errors <= 16'd0;
      tile_beats <= 32'd0;
      tile_stalls <= 32'd0;
    end else begin
      if (order_error && order_errors != 16'hFFFF) begin
        order_errors <= order_errors + 16'd1;
      end
      if (tile_accepted) begin
        tile_beats <= tile_beats + 32'd1;
      end
      if (tile_stalled) begin
        tile_stalls <= tile_stalls + 32'd1;
      end
    end
  end

endmodule
