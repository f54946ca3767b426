// Hadamard SATD accumulator
module lane_satd #(
  parameter int WIDTH = 8
) (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               scan_en,

  input  logic               sample_valid,
  input  logic               sample_last,
  input  logic [8*WIDTH-1:0] source_samples,
  input  logic [8*WIDTH-1:0] predict_samples,

  output logic               satd_valid,
  output logic [17:0]        satd
);

  // Register arrays are packed, so that every tool names their flops alike
  // (unpacked arrays become memories, whose words synthesis may widen and
  // rename). Signed elements keep their sign through this named type.
  typedef logic signed [10:0] residual_t;

  function automatic logic [10:0] magnitude(input logic signed [11:0] value);
    return value < 0 ? 11'(-value) : 11'(value);
  endfunction

  // Transform residual rows
  logic signed [10:0] row_transform [WIDTH];

  always_comb begin
    for (int q = 0; q < WIDTH / 4; q++) begin
      logic signed [10:0] d [4];
      logic signed [10:0] pair_sum [2];
      logic signed [10:0] pair_difference [2];
      for (int v = 0; v < 4; v++) begin
        d[v] = 11'(source_samples[8 * (4 * q + v) +: 8]) - 11'(predict_samples[8 * (4 * q + v) +: 8]);
      end
      pair_sum[0] = d[0] + d[1];
      pair_sum[1] = d[2] + d[3];
      pair_difference[0] = d[0] - d[1];
      pair_difference[1] = d[2] - d[3];
      row_transform[4 * q] = pair_sum[0] + pair_sum[1];
      row_transform[4 * q + 1] = pair_sum[0] - pair_sum[1];
      row_transform[4 * q + 2] = pair_difference[0] - pair_difference[1];
      row_transform[4 * q + 3] = pair_difference[0] + pair_difference[1];
    end
  end

  logic               row_valid;
  logic               row_last;
  logic [1:0]         row_phase;
  residual_t [WIDTH-1:0] row_register;
  logic               row_clock;

  fme_clock_gate u_row_gate (
    .clock       (core_clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clock (row_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      row_valid <= 1'b0;
      row_phase <= 2'd0;
    end else begin
      row_valid <= sample_valid;
      if (row_valid) begin
        row_phase <= row_phase + 2'd1;
      end
    end
  end

  always_ff @(posedge row_clock) begin
    row_last <= sample_last;
    for (int v = 0; v < WIDTH; v++) begin
      row_register[v] <= row_transform[v];
    end
  end

  // Combine four rows
  // The last butterfly is not formed: for any x and y, |x + y| + |x - y| is
  // 2 max(|x|, |y|). Each column keeps the magnitudes of the row 0/1 sum and
  // difference, and row 3 replaces them with the maxima against rows 2/3.
  residual_t [WIDTH-1:0] held_row;
  logic [WIDTH-1:0][10:0] sum_magnitude;
  logic [WIDTH-1:0][10:0] difference_magnitude;
  logic               magnitude_valid;
  logic               magnitude_second;
  logic               magnitude_last;
  logic               held_clock;
  logic               magnitude_clock;

  fme_clock_gate u_held_gate (
    .clock       (core_clk),
    .enable      (row_valid && !row_phase[0]),
    .test_enable (scan_en),
    .gated_clock (held_clock)
  );

  fme_clock_gate u_magnitude_gate (
    .clock       (core_clk),
    .enable      (row_valid && row_phase[0]),
    .test_enable (scan_en),
    .gated_clock (magnitude_clock)
  );

  always_ff @(posedge held_clock) begin
    for (int v = 0; v < WIDTH; v++) begin
      held_row[v] <= row_register[v];
    end
  end

  always_ff @(posedge magnitude_clock) begin
    for (int v = 0; v < WIDTH; v++) begin
      sum_magnitude[v] <= magnitude(12'(held_row[v]) + 12'(row_register[v]));
      difference_magnitude[v] <= magnitude(12'(held_row[v]) - 12'(row_register[v]));
    end
    magnitude_second <= row_phase[1];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_last <= 1'b0;
    end else begin
      magnitude_valid <= row_valid && row_phase[0];
      magnitude_last <= row_valid && row_phase == 2'd3 && row_last;
    end
  end

  // Keep the peaks of rows 0/1 against rows 2/3
  logic [WIDTH-1:0][10:0] sum_peak;
  logic [WIDTH-1:0][10:0] difference_peak;
  logic        peak_valid;
  logic        peak_last;
  logic        peak_clock;

  fme_clock_gate u_peak_gate (
    .clock       (core_clk),
    .enable      (magnitude_valid),
    .test_enable (scan_en),
    .gated_clock (peak_clock)
  );

  always_ff @(posedge peak_clock) begin
    for (int v = 0; v < WIDTH; v++) begin
      if (!magnitude_second || sum_magnitude[v] > sum_peak[v]) begin
        sum_peak[v] <= sum_magnitude[v];
      end
      if (!magnitude_second || difference_magnitude[v] > difference_peak[v]) begin
        difference_peak[v] <= difference_magnitude[v];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      peak_valid <= 1'b0;
      peak_last <= 1'b0;
    end else begin
      peak_valid <= magnitude_valid && magnitude_second;
      peak_last <= magnitude_last;
    end
  end

  // Sum the peaks in four groups, before the next block's row 1 overwrites
  // them
  localparam int GROUP = WIDTH / 4;

  logic [13:0] peak_sum [4];
  logic [3:0][13:0] group_sum;
  logic        group_valid;
  logic        group_last;
  logic        group_clock;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      peak_sum[g] = 14'd0;
      for (int j = 0; j < GROUP; j++) begin
        peak_sum[g] = peak_sum[g] + 14'(sum_peak[g * GROUP + j]) + 14'(difference_peak[g * GROUP + j]);
      end
    end
  end

  fme_clock_gate u_group_gate (
    .clock       (core_clk),
    .enable      (peak_valid),
    .test_enable (scan_en),
    .gated_clock (group_clock)
  );

  always_ff @(posedge group_clock) begin
    for (int g = 0; g < 4; g++) begin
      group_sum[g] <= peak_sum[g];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      group_valid <= 1'b0;
      group_last <= 1'b0;
    end else begin
      group_valid <= peak_valid;
      group_last <= peak_last;
    end
  end

  // Total the pass, twice the sum of the peaks
  logic [17:0] running;
  logic [17:0] total;

  assign total = running + {3'b000, group_sum[0], 1'b0} + {3'b000, group_sum[1], 1'b0}
                 + {3'b000, group_sum[2], 1'b0} + {3'b000, group_sum[3], 1'b0};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      running <= 18'd0;
      satd_valid <= 1'b0;
      satd <= 18'd0;
    end else begin
      satd_valid <= group_valid && group_last;
      if (group_valid) begin
        running <= group_last ? 18'd0 : total;
      end
      if (group_valid && group_last) begin
        satd <= total;
      end
    end
  end

endmodule
