// Source router and feed buses

module fme_source_router (
  input  logic              core_clk,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic              in_valid,
  output logic              in_ready,
  input  logic [127:0]      in_data,
  input  logic [7:0]        lane_credit,

  input  logic              descriptor_request,
  input  logic [2:0]        descriptor_lane,
  input  logic [71:0]       descriptor_data,
  output logic              descriptor_grant,

  output logic [7:0]        feed_valid,
  output logic [1:0]        feed_desc,
  output logic [1:0][127:0] feed_data,
  output logic              credits_full
);

  localparam int LANES = 8;

  logic [LANES-1:0]      credit_available;
  logic [LANES-1:0]      lane_send;
  logic [2:0]            source_lane;
  logic [3:0]            source_beat;
  logic                  source_request;
  logic [1:0]            source_wants;
  logic [1:0]            descriptor_wants;
  logic [1:0]            source_wins;
  logic [1:0]            descriptor_wins;
  logic [1:0]            favor_source;

  // Source credits
  fme_credit_counter #(.CREDITS(4), .WIDTH(3)) u_credits (
    .core_clk    (core_clk),
    .reset_n     (reset_n),
    .lane_credit (lane_credit),
    .lane_send   (lane_send),
    .available   (credit_available),
    .full        (credits_full)
  );

  // Source block position, 16 beats a block
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      source_beat <= 4'd0;
      source_lane <= 3'd0;
    end else if (in_ready) begin
      source_beat <= source_beat + 4'd1;
      if (source_beat == 4'd15) begin
        source_lane <= source_lane + 3'd1;
      end
    end
  end

  assign source_request = in_valid & credit_available[source_lane];

  // Row arbitration, alternating under contention
  for (genvar row = 0; row < 2; row++) begin : g_row
    logic         row_clock;
    logic [127:0] row_data;

    assign source_wants[row] = source_request & (source_lane[2] == 1'(row));
    assign descriptor_wants[row] = descriptor_request & (descriptor_lane[2] == 1'(row));
    assign source_wins[row] = source_wants[row] & (~descriptor_wants[row] | favor_source[row]);
    assign descriptor_wins[row] = descriptor_wants[row] & ~source_wins[row];

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        favor_source[row] <= 1'b0;
        feed_valid[4*row +: 4] <= 4'd0;
        feed_desc[row] <= 1'b0;
      end else begin
        if (source_wants[row] && descriptor_wants[row]) begin
          favor_source[row] <= descriptor_wins[row];
        end
        for (int column = 0; column < 4; column++) begin
          feed_valid[4*row+column] <= (source_wins[row] && source_lane[1:0] == 2'(column))
                                    | (descriptor_wins[row] && descriptor_lane[1:0] == 2'(column));
        end
        feed_desc[row] <= descriptor_wins[row];
      end
    end

    fme_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (source_wins[row] | descriptor_wins[row]),
      .test_enable (scan_en),
      .gated_clock (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_data <= descriptor_wins[row] ? {56'd0, descriptor_data} : in_data;
    end

    assign feed_data[row] = row_data;
  end

  assign in_ready = |source_wins;
  assign descriptor_grant = |descriptor_wins;

  // Decode the beat's lane for its credit
  for (genvar lane = 0; lane < LANES; lane++) begin : g_send
    assign lane_send[lane] = in_ready & (source_lane == 3'(lane));
  end

endmodule
