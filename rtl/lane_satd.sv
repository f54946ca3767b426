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

  localparam int COLUMNS = WIDTH;

  function automatic logic [10:0] magnitude(input logic signed [11:0] value);
    return value < 0 ? 11'(-value) : 11'(value);
  endfunction

  // Residual rows and horizontal transform
  logic signed [10:0] row_transform [COLUMNS];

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
  logic signed [10:0] row_register [COLUMNS];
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
    row_register <= row_transform;
  end

  // Vertical transform of four rows
  // The last butterfly is not formed: for any x and y, |x + y| + |x - y| is
  // 2 max(|x|, |y|). Each column keeps the magnitudes of the row 0/1 sum and
  // difference, and row 3 replaces them with the maxima against rows 2/3.
  logic signed [10:0] held_row [COLUMNS];
  logic [10:0]        sum_peak [COLUMNS];
  logic [10:0]        difference_peak [COLUMNS];
  logic               held_clock;
  logic               peak_clock;
  logic               peak_valid;
  logic               peak_last;

  fme_clock_gate u_held_gate (
    .clock       (core_clk),
    .enable      (row_valid && !row_phase[0]),
    .test_enable (scan_en),
    .gated_clock (held_clock)
  );

  fme_clock_gate u_peak_gate (
    .clock       (core_clk),
    .enable      (row_valid && row_phase[0]),
    .test_enable (scan_en),
    .gated_clock (peak_clock)
  );

  always_ff @(posedge held_clock) begin
    held_row <= row_register;
  end

  always_ff @(posedge peak_clock) begin
    for (int v = 0; v < COLUMNS; v++) begin
      logic [10:0] sum_magnitude;
      logic [10:0] difference_magnitude;
      sum_magnitude = magnitude(12'(held_row[v]) + 12'(row_register[v]));
      difference_magnitude = magnitude(12'(held_row[v]) - 12'(row_register[v]));
      if (!row_phase[1] || sum_magnitude > sum_peak[v]) begin
        sum_peak[v] <= sum_magnitude;
      end
      if (!row_phase[1] || difference_magnitude > difference_peak[v]) begin
        difference_peak[v] <= difference_magnitude;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      peak_valid <= 1'b0;
      peak_last <= 1'b0;
    end else begin
      peak_valid <= row_valid && row_phase == 2'd3;
      peak_last <= row_valid && row_phase == 2'd3 && row_last;
    end
  end

  // Sum of the peaks, read before the next block's row 1 overwrites them
  logic [13:0] peak_sum;
  logic [13:0] group_sum;
  logic        group_valid;
  logic        group_last;
  logic        group_clock;

  always_comb begin
    peak_sum = 14'd0;
    for (int v = 0; v < COLUMNS; v++) begin
      peak_sum = peak_sum + 14'(sum_peak[v]) + 14'(difference_peak[v]);
    end
  end

  fme_clock_gate u_group_gate (
    .clock       (core_clk),
    .enable      (peak_valid),
    .test_enable (scan_en),
    .gated_clock (group_clock)
  );

  always_ff @(posedge group_clock) begin
    group_sum <= peak_sum;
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

  // Pass total, twice the sum of the peaks
  logic [17:0] running;
  logic [17:0] total;

  assign total = running + {3'b000, group_sum, 1'b0};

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
