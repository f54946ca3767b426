// Luma interpolator
module lane_interp #(
  parameter int INTERP_WIDTH = 8
) (
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,

  input  logic                          row_load,
  input  logic                          row_load_down,
  input  logic                          row_load_odd,
  input  logic [2:0]                    row_offset,
  input  logic [255:0]                  row_even_word,
  input  logic [255:0]                  row_odd_word,

  input  logic                          issue_valid,
  input  logic                          issue_right,
  input  logic signed [2:0]             issue_qx,
  input  logic signed [2:0]             issue_qy,
  input  logic                          issue_last,
  input  logic                          issue_integer,

  output logic                          predict_valid,
  output logic                          predict_last,
  output logic                          predict_integer,
  output logic                          predict_integer_high,
  output logic [8*INTERP_WIDTH-1:0]     predict_samples,
  output logic [31:0]                   integer_samples
);

  localparam int W = INTERP_WIDTH;
  localparam int PATCH = W + 5;
  localparam int ROWS = 6;
  localparam int COLUMNS = 22;
  localparam int RIGHT_START = 16 - W;

  // Six-tap sums, written as one sum of shifted terms so that each maps to a
  // carry-save tree and a single carry-propagate adder
  function automatic logic signed [14:0] tap_narrow(input logic [7:0] p0,
                                                    input logic [7:0] p1,
                                                    input logic [7:0] p2,
                                                    input logic [7:0] p3,
                                                    input logic [7:0] p4,
                                                    input logic [7:0] p5);
    return 15'(p0) + 15'(p5) - 15'(p1) - 15'(p4) - 15'({p1, 2'b00}) - 15'({p4, 2'b00})
           + 15'({p2, 4'b0000}) + 15'({p3, 4'b0000}) + 15'({p2, 2'b00}) + 15'({p3, 2'b00});
  endfunction

  function automatic logic signed [19:0] tap_wide(input logic signed [14:0] p0,
                                                  input logic signed [14:0] p1,
                                                  input logic signed [14:0] p2,
                                                  input logic signed [14:0] p3,
                                                  input logic signed [14:0] p4,
                                                  input logic signed [14:0] p5);
    return 20'(p0) + 20'(p5) - 20'(p1) - 20'(p4) - (20'(p1) <<< 2) - (20'(p4) <<< 2)
           + (20'(p2) <<< 4) + (20'(p3) <<< 4) + (20'(p2) <<< 2) + (20'(p3) <<< 2);
  endfunction

  // Round, shift and clip to a sample
  function automatic logic [7:0] clip_half(input logic signed [14:0] sum);
    logic signed [14:0] rounded;
    rounded = (sum + 15'sd16) >>> 5;
    if (rounded < 0) begin
      return 8'd0;
    end
    if (rounded > 255) begin
      return 8'd255;
    end
    return rounded[7:0];
  endfunction

  function automatic logic [7:0] clip_centre(input logic signed [19:0] sum);
    logic signed [19:0] rounded;
    rounded = (sum + 20'sd512) >>> 10;
    if (rounded < 0) begin
      return 8'd0;
    end
    if (rounded > 255) begin
      return 8'd255;
    end
    return rounded[7:0];
  endfunction

  // Align and hold window columns 1 to 22
  logic [7:0]   rows [ROWS][COLUMNS];
  logic [255:0] load_word;
  logic [255:0] load_aligned;
  logic [7:0]   load_row [COLUMNS];
  logic         row_clock;

  assign load_word = row_load_odd ? row_odd_word : row_even_word;
  assign load_aligned = load_word >> {row_offset, 3'b000};

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      load_row[c] = load_aligned[8 * (c + 1) +: 8];
    end
  end

  fme_clock_gate u_row_gate (
    .clock       (core_clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clock (row_clock)
  );

  // Shift rows toward the free end
  always_ff @(posedge row_clock) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (row_load_down) begin
        rows[0][c] <= load_row[c];
        for (int r = 1; r < ROWS; r++) begin
          rows[r][c] <= rows[r - 1][c];
        end
      end else begin
        rows[ROWS - 1][c] <= load_row[c];
        for (int r = 0; r < ROWS - 1; r++) begin
          rows[r][c] <= rows[r + 1][c];
        end
      end
    end
  end

  // Select the patch
  logic [7:0] patch [ROWS][PATCH];

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      for (int k = 0; k < PATCH; k++) begin
        logic [7:0] left_sample;
        logic [7:0] right_sample;
        left_sample = issue_qx[2] ? rows[r][k] : rows[r][k + 1];
        right_sample = issue_qx[2] ? rows[r][RIGHT_START + k] : rows[r][RIGHT_START + k + 1];
        patch[r][k] = issue_right ? right_sample : left_sample;
      end
    end
  end

  // Register the patch
  // The patch select fans out to every filter input, so it gets a stage of
  // its own ahead of the adders.
  logic       patch_valid;
  logic       patch_last;
  logic       patch_integer;
  logic       patch_integer_high;
  logic       patch_lower_row;
  logic [1:0] patch_fx;
  logic [1:0] patch_fy;
  logic [7:0] patch_register [ROWS][PATCH];
  logic       patch_clock;

  fme_clock_gate u_patch_gate (
    .clock       (core_clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clock (patch_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      patch_valid <= 1'b0;
    end else begin
      patch_valid <= issue_valid;
    end
  end

  always_ff @(posedge patch_clock) begin
    patch_last <= issue_last;
    patch_integer <= issue_integer;
    patch_integer_high <= !issue_qx[2];
    patch_lower_row <= issue_qy[1:0] == 2'd3;
    patch_fx <= issue_qx[1:0];
    patch_fy <= issue_qy[1:0];
    for (int r = 0; r < ROWS; r++) begin
      for (int k = 0; k < PATCH; k++) begin
        patch_register[r][k] <= patch[r][k];
      end
    end
  end

  // Filter the columns and one row
  // No position averages b with s, so one horizontal filter row serves both:
  // row Y gives b, and row Y + 1 gives s for vertical quarter 3.
  logic signed [14:0] vertical_sum [PATCH];
  logic [7:0]         horizontal_row [PATCH];
  logic signed [14:0] horizontal_sum [W];

  always_comb begin
    for (int k = 0; k < PATCH; k++) begin
      vertical_sum[k] = tap_narrow(patch_register[0][k], patch_register[1][k], patch_register[2][k],
                                   patch_register[3][k], patch_register[4][k], patch_register[5][k]);
      horizontal_row[k] = patch_lower_row ? patch_register[3][k] : patch_register[2][k];
    end
    for (int i = 0; i < W; i++) begin
      horizontal_sum[i] = tap_narrow(horizontal_row[i], horizontal_row[i + 1], horizontal_row[i + 2],
                                     horizontal_row[i + 3], horizontal_row[i + 4], horizontal_row[i + 5]);
    end
  end

  logic               stage0_valid;
  logic               stage0_last;
  logic               stage0_integer;
  logic               stage0_integer_high;
  logic [1:0]         stage0_fx;
  logic [1:0]         stage0_fy;
  logic signed [14:0] stage0_vertical [PATCH];
  logic signed [14:0] stage0_horizontal [W];
  logic [7:0]         stage0_top [W + 1];
  logic [7:0]         stage0_bottom [W + 1];
  logic               stage0_clock;

  fme_clock_gate u_stage0_gate (
    .clock       (core_clk),
    .enable      (patch_valid),
    .test_enable (scan_en),
    .gated_clock (stage0_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= patch_valid;
    end
  end

  always_ff @(posedge stage0_clock) begin
    stage0_last <= patch_last;
    stage0_integer <= patch_integer;
    stage0_integer_high <= patch_integer_high;
    stage0_fx <= patch_fx;
    stage0_fy <= patch_fy;
    for (int k = 0; k < PATCH; k++) begin
      stage0_vertical[k] <= vertical_sum[k];
    end
    for (int i = 0; i < W; i++) begin
      stage0_horizontal[i] <= horizontal_sum[i];
    end
    for (int i = 0; i <= W; i++) begin
      stage0_top[i] <= patch_register[2][i + 2];
      stage0_bottom[i] <= patch_register[3][i + 2];
    end
  end

  // Filter the centre and pick operands
  logic signed [19:0] centre_sum [W];
  logic [7:0]         half_column [W + 1];
  logic [7:0]         half_row [W];
  logic [7:0]         operand_a [W];
  logic [7:0]         operand_b [W];
  logic               a_is_centre;
  logic               b_is_centre;

  always_comb begin
    for (int k = 0; k <= W; k++) begin
      half_column[k] = clip_half(stage0_vertical[k + 2]);
    end
    for (int i = 0; i < W; i++) begin
      half_row[i] = clip_half(stage0_horizontal[i]);
    end
    for (int i = 0; i < W; i++) begin
      centre_sum[i] = tap_wide(stage0_vertical[i], stage0_vertical[i + 1], stage0_vertical[i + 2],
                               stage0_vertical[i + 3], stage0_vertical[i + 4], stage0_vertical[i + 5]);
    end
  end

  // Pick the averaged pair (G, H, M integer; b, s, h, m half)
  always_comb begin
    a_is_centre = 1'b0;
    b_is_centre = 1'b0;
    for (int i = 0; i < W; i++) begin
      operand_a[i] = stage0_top[i];
      operand_b[i] = stage0_top[i];
      case ({stage0_fx, stage0_fy})
        4'b01_00: operand_b[i] = half_row[i];
        4'b10_00: begin
          operand_a[i] = half_row[i];
          operand_b[i] = half_row[i];
        end
        4'b11_00: begin
          operand_a[i] = stage0_top[i + 1];
          operand_b[i] = half_row[i];
        end
        4'b00_01: operand_b[i] = half_column[i];
        4'b00_10: begin
          operand_a[i] = half_column[i];
          operand_b[i] = half_column[i];
        end
        4'b00_11: begin
          operand_a[i] = stage0_bottom[i];
          operand_b[i] = half_column[i];
        end
        4'b01_01: begin
          operand_a[i] = half_row[i];
          operand_b[i] = half_column[i];
        end
        4'b11_01: begin
          operand_a[i] = half_column[i + 1];
          operand_b[i] = half_row[i];
        end
        4'b01_11: begin
          operand_a[i] = half_column[i];
          operand_b[i] = half_row[i];
        end
        4'b11_11: begin
          operand_a[i] = half_column[i + 1];
          operand_b[i] = half_row[i];
        end
        4'b10_01: begin
          operand_a[i] = half_row[i];
          b_is_centre = 1'b1;
        end
        4'b10_11: begin
          operand_a[i] = half_row[i];
          b_is_centre = 1'b1;
        end
        4'b01_10: begin
          operand_a[i] = half_column[i];
          b_is_centre = 1'b1;
        end
        4'b11_10: begin
          operand_a[i] = half_column[i + 1];
          b_is_centre = 1'b1;
        end
        4'b10_10: begin
          a_is_centre = 1'b1;
          b_is_centre = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  logic               stage1_valid;
  logic               stage1_last;
  logic               stage1_integer;
  logic               stage1_a_is_centre;
  logic               stage1_b_is_centre;
  logic signed [19:0] stage1_centre [W];
  logic [7:0]         stage1_a [W];
  logic [7:0]         stage1_b [W];
  logic               stage1_integer_high;
  logic [7:0]         stage1_whole [4];
  logic               stage1_clock;

  fme_clock_gate u_stage1_gate (
    .clock       (core_clk),
    .enable      (stage0_valid),
    .test_enable (scan_en),
    .gated_clock (stage1_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
    end
  end

  // Keep the integer samples, the left quad in the first half pass (-2, -2)
  // and the right quad in the second (0, -2)
  always_ff @(posedge stage1_clock) begin
    stage1_last <= stage0_last;
    stage1_integer <= stage0_integer;
    stage1_integer_high <= stage0_integer_high;
    stage1_a_is_centre <= a_is_centre;
    stage1_b_is_centre <= b_is_centre;
    for (int i = 0; i < W; i++) begin
      stage1_centre[i] <= centre_sum[i];
      stage1_a[i] <= operand_a[i];
      stage1_b[i] <= operand_b[i];
    end
    for (int i = 0; i < 4; i++) begin
      stage1_whole[i] <= stage0_integer_high ? stage0_bottom[i + 4] : stage0_bottom[i + 1];
    end
  end

  // Round the centre and average
  logic [8*W-1:0] average;

  always_comb begin
    for (int i = 0; i < W; i++) begin
      logic [7:0] centre;
      logic [7:0] first;
      logic [7:0] second;
      logic [8:0] total;
      centre = clip_centre(stage1_centre[i]);
      first = stage1_a_is_centre ? centre : stage1_a[i];
      second = stage1_b_is_centre ? centre : stage1_b[i];
      total = 9'(first) + 9'(second) + 9'd1;
      average[8 * i +: 8] = total[8:1];
    end
  end

  logic stage2_clock;

  fme_clock_gate u_stage2_gate (
    .clock       (core_clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clock (stage2_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      predict_valid <= 1'b0;
    end else begin
      predict_valid <= stage1_valid;
    end
  end

  always_ff @(posedge stage2_clock) begin
    predict_last <= stage1_last;
    predict_integer <= stage1_integer;
    predict_integer_high <= stage1_integer_high;
    predict_samples <= average;
    for (int i = 0; i < 4; i++) begin
      integer_samples[8 * i +: 8] <= stage1_whole[i];
    end
  end

endmodule
