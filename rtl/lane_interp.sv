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

  // Register arrays are packed, so that every tool names their flops alike
  // (unpacked arrays become memories, whose words synthesis may widen and
  // rename). Signed elements keep their sign through these named types.
  typedef logic signed [9:0]  half_t;
  typedef logic signed [11:0] inner_t;
  typedef logic signed [13:0] middle_t;
  typedef logic signed [15:0] taps_t;

  // Six-tap filter parts
  // A filter is taken as outer + 5 inner, with outer = p0 + p5 and
  // inner = 4 (p2 + p3) - p1 - p4, so that no stage adds more than six terms.
  // The centre splits its column parts the same way once more.
  function automatic logic signed [15:0] outer_taps(input logic signed [15:0] p0,
                                                    input logic signed [15:0] p5);
    return p0 + p5;
  endfunction

  function automatic logic signed [15:0] inner_taps(input logic signed [15:0] p1,
                                                    input logic signed [15:0] p2,
                                                    input logic signed [15:0] p3,
                                                    input logic signed [15:0] p4);
    return (p2 <<< 2) + (p3 <<< 2) - p1 - p4;
  endfunction

  // Add the parts of a half sample and round
  function automatic logic signed [9:0] half_taps(input logic [8:0] outer,
                                                  input logic signed [11:0] inner);
    logic [14:0] sum;
    sum = 15'(outer) + 15'(inner) + (15'(inner) << 2) + 15'd16;
    return sum[14:5];
  endfunction

  // Add the parts of the centre sample and round
  function automatic logic signed [9:0] centre_taps(input logic [9:0] outer,
                                                    input logic signed [13:0] middle,
                                                    input logic signed [15:0] inner);
    logic [19:0] sum;
    sum = 20'(outer) + 20'(middle) + (20'(middle) << 2) + 20'(inner) + (20'(inner) << 3) + (20'(inner) << 4)
          + 20'd512;
    return sum[19:10];
  endfunction

  // Clip to a sample
  function automatic logic [7:0] clip_sample(input logic signed [9:0] rounded);
    if (rounded < 0) begin
      return 8'd0;
    end
    if (rounded > 255) begin
      return 8'd255;
    end
    return rounded[7:0];
  endfunction

  // Align and hold window columns 1 to 22
  // Row r, column c is rows[(r * COLUMNS + c) * 8 +: 8]
  logic [ROWS*COLUMNS*8-1:0] rows;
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
        rows[(0 * COLUMNS + c) * 8 +: 8] <= load_row[c];
        for (int r = 1; r < ROWS; r++) begin
          rows[(r * COLUMNS + c) * 8 +: 8] <= rows[((r - 1) * COLUMNS + c) * 8 +: 8];
        end
      end else begin
        rows[((ROWS - 1) * COLUMNS + c) * 8 +: 8] <= load_row[c];
        for (int r = 0; r < ROWS - 1; r++) begin
          rows[(r * COLUMNS + c) * 8 +: 8] <= rows[((r + 1) * COLUMNS + c) * 8 +: 8];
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
        left_sample = issue_qx[2] ? rows[(r * COLUMNS + k) * 8 +: 8] : rows[(r * COLUMNS + (k + 1)) * 8 +: 8];
        right_sample = issue_qx[2] ? rows[(r * COLUMNS + (RIGHT_START + k)) * 8 +: 8] : rows[(r * COLUMNS + (RIGHT_START + k + 1)) * 8 +: 8];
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
  // Row r, sample k is patch_register[(r * PATCH + k) * 8 +: 8]
  logic [ROWS*PATCH*8-1:0] patch_register;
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
        patch_register[(r * PATCH + k) * 8 +: 8] <= patch[r][k];
      end
    end
  end

  // Split the column filters and one row filter
  // No position averages b with s, so one horizontal filter row serves both:
  // row Y gives b, and row Y + 1 gives s for vertical quarter 3.
  logic [8:0]         column_outer [PATCH];
  logic signed [11:0] column_inner [PATCH];
  logic [7:0]         horizontal_row [PATCH];
  logic [8:0]         row_outer [W];
  logic signed [11:0] row_inner [W];
  logic [7:0]         integer_sample [W];
  logic [7:0]         whole_sample [4];

  always_comb begin
    for (int k = 0; k < PATCH; k++) begin
      column_outer[k] = 9'(outer_taps(16'(patch_register[(0 * PATCH + k) * 8 +: 8]), 16'(patch_register[(5 * PATCH + k) * 8 +: 8])));
      column_inner[k] = 12'(inner_taps(16'(patch_register[(1 * PATCH + k) * 8 +: 8]), 16'(patch_register[(2 * PATCH + k) * 8 +: 8]),
                                       16'(patch_register[(3 * PATCH + k) * 8 +: 8]), 16'(patch_register[(4 * PATCH + k) * 8 +: 8])));
      horizontal_row[k] = patch_lower_row ? patch_register[(3 * PATCH + k) * 8 +: 8] : patch_register[(2 * PATCH + k) * 8 +: 8];
    end
    for (int i = 0; i < W; i++) begin
      row_outer[i] = 9'(outer_taps(16'(horizontal_row[i]), 16'(horizontal_row[i + 5])));
      row_inner[i] = 12'(inner_taps(16'(horizontal_row[i + 1]), 16'(horizontal_row[i + 2]),
                                    16'(horizontal_row[i + 3]), 16'(horizontal_row[i + 4])));
    end
  end

  // Pick the integer operand of the average (G, or H and M for quarter 3)
  always_comb begin
    for (int i = 0; i < W; i++) begin
      integer_sample[i] = patch_register[(2 * PATCH + (i + 2)) * 8 +: 8];
      if (patch_fx == 2'd3 && patch_fy == 2'd0) begin
        integer_sample[i] = patch_register[(2 * PATCH + (i + 3)) * 8 +: 8];
      end
      if (patch_fx == 2'd0 && patch_fy == 2'd3) begin
        integer_sample[i] = patch_register[(3 * PATCH + (i + 2)) * 8 +: 8];
      end
    end
  end

  // Keep the integer samples, the left quad in the first half pass (-2, -2)
  // and the right quad in the second (0, -2)
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      whole_sample[i] = patch_integer_high ? patch_register[(3 * PATCH + (i + 6)) * 8 +: 8] : patch_register[(3 * PATCH + (i + 3)) * 8 +: 8];
    end
  end

  logic               stage0_valid;
  logic               stage0_last;
  logic               stage0_integer;
  logic               stage0_integer_high;
  logic [1:0]         stage0_fx;
  logic [1:0]         stage0_fy;
  logic [PATCH-1:0][8:0] stage0_column_outer;
  inner_t [PATCH-1:0]  stage0_column_inner;
  logic [W-1:0][8:0]   stage0_row_outer;
  inner_t [W-1:0]      stage0_row_inner;
  logic [W-1:0][7:0]   stage0_integer_sample;
  logic [3:0][7:0]     stage0_whole;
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
      stage0_column_outer[k] <= column_outer[k];
      stage0_column_inner[k] <= column_inner[k];
    end
    for (int i = 0; i < W; i++) begin
      stage0_row_outer[i] <= row_outer[i];
      stage0_row_inner[i] <= row_inner[i];
      stage0_integer_sample[i] <= integer_sample[i];
    end
    for (int i = 0; i < 4; i++) begin
      stage0_whole[i] <= whole_sample[i];
    end
  end

  // Combine the half samples and split the centre
  // The centre is outer + 5 middle + 25 inner. Outer and inner split the
  // column outers and the column inners, and middle is the inner split of the
  // column outers plus the outer split of the column inners.
  logic signed [9:0]  half_column_sum [W + 1];
  logic signed [9:0]  half_row_sum [W];
  logic [9:0]         centre_outer [W];
  logic signed [13:0] centre_middle [W];
  logic signed [15:0] centre_inner [W];

  always_comb begin
    for (int k = 0; k <= W; k++) begin
      half_column_sum[k] = half_taps(stage0_column_outer[k + 2], stage0_column_inner[k + 2]);
    end
    for (int i = 0; i < W; i++) begin
      half_row_sum[i] = half_taps(stage0_row_outer[i], stage0_row_inner[i]);
      centre_outer[i] = 10'(outer_taps(16'(stage0_column_outer[i]), 16'(stage0_column_outer[i + 5])));
      centre_middle[i] = 14'(inner_taps(16'(stage0_column_outer[i + 1]), 16'(stage0_column_outer[i + 2]),
                                        16'(stage0_column_outer[i + 3]), 16'(stage0_column_outer[i + 4]))
                             + outer_taps(16'(stage0_column_inner[i]), 16'(stage0_column_inner[i + 5])));
      centre_inner[i] = inner_taps(16'(stage0_column_inner[i + 1]), 16'(stage0_column_inner[i + 2]),
                                   16'(stage0_column_inner[i + 3]), 16'(stage0_column_inner[i + 4]));
    end
  end

  logic               stage1_valid;
  logic               stage1_last;
  logic               stage1_integer;
  logic               stage1_integer_high;
  logic [1:0]         stage1_fx;
  logic [1:0]         stage1_fy;
  half_t [W:0]         stage1_half_column;
  half_t [W-1:0]       stage1_half_row;
  logic [W-1:0][9:0]   stage1_centre_outer;
  middle_t [W-1:0]     stage1_centre_middle;
  taps_t [W-1:0]       stage1_centre_inner;
  logic [W-1:0][7:0]   stage1_integer_sample;
  logic [3:0][7:0]     stage1_whole;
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

  always_ff @(posedge stage1_clock) begin
    stage1_last <= stage0_last;
    stage1_integer <= stage0_integer;
    stage1_integer_high <= stage0_integer_high;
    stage1_fx <= stage0_fx;
    stage1_fy <= stage0_fy;
    for (int k = 0; k <= W; k++) begin
      stage1_half_column[k] <= half_column_sum[k];
    end
    for (int i = 0; i < W; i++) begin
      stage1_half_row[i] <= half_row_sum[i];
      stage1_centre_outer[i] <= centre_outer[i];
      stage1_centre_middle[i] <= centre_middle[i];
      stage1_centre_inner[i] <= centre_inner[i];
      stage1_integer_sample[i] <= stage0_integer_sample[i];
    end
    for (int i = 0; i < 4; i++) begin
      stage1_whole[i] <= stage0_whole[i];
    end
  end

  // Combine the centre and pick operands
  logic signed [9:0]  centre_sum [W];
  logic [7:0]         half_column [W + 1];
  logic [7:0]         half_row [W];
  logic [7:0]         operand_a [W];
  logic [7:0]         operand_b [W];
  logic               a_is_centre;
  logic               b_is_centre;

  always_comb begin
    for (int k = 0; k <= W; k++) begin
      half_column[k] = clip_sample(stage1_half_column[k]);
    end
    for (int i = 0; i < W; i++) begin
      half_row[i] = clip_sample(stage1_half_row[i]);
      centre_sum[i] = centre_taps(stage1_centre_outer[i], stage1_centre_middle[i], stage1_centre_inner[i]);
    end
  end

  // Pick the averaged pair (G, H, M integer; b, s, h, m half)
  always_comb begin
    a_is_centre = 1'b0;
    b_is_centre = 1'b0;
    for (int i = 0; i < W; i++) begin
      operand_a[i] = stage1_integer_sample[i];
      operand_b[i] = stage1_integer_sample[i];
      case ({stage1_fx, stage1_fy})
        4'b01_00: operand_b[i] = half_row[i];
        4'b10_00: begin
          operand_a[i] = half_row[i];
          operand_b[i] = half_row[i];
        end
        4'b11_00: operand_b[i] = half_row[i];
        4'b00_01: operand_b[i] = half_column[i];
        4'b00_10: begin
          operand_a[i] = half_column[i];
          operand_b[i] = half_column[i];
        end
        4'b00_11: operand_b[i] = half_column[i];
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

  logic               stage2_valid;
  logic               stage2_last;
  logic               stage2_integer;
  logic               stage2_integer_high;
  logic               stage2_a_is_centre;
  logic               stage2_b_is_centre;
  half_t [W-1:0]       stage2_centre;
  logic [W-1:0][7:0]   stage2_a;
  logic [W-1:0][7:0]   stage2_b;
  logic [3:0][7:0]     stage2_whole;
  logic               stage2_clock;

  fme_clock_gate u_stage2_gate (
    .clock       (core_clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clock (stage2_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge stage2_clock) begin
    stage2_last <= stage1_last;
    stage2_integer <= stage1_integer;
    stage2_integer_high <= stage1_integer_high;
    stage2_a_is_centre <= a_is_centre;
    stage2_b_is_centre <= b_is_centre;
    for (int i = 0; i < W; i++) begin
      stage2_centre[i] <= centre_sum[i];
      stage2_a[i] <= operand_a[i];
      stage2_b[i] <= operand_b[i];
    end
    for (int i = 0; i < 4; i++) begin
      stage2_whole[i] <= stage1_whole[i];
    end
  end

  // Clip the centre and average
  logic [8*W-1:0] average;

  always_comb begin
    for (int i = 0; i < W; i++) begin
      logic [7:0] centre;
      logic [7:0] first;
      logic [7:0] second;
      logic [8:0] total;
      centre = clip_sample(stage2_centre[i]);
      first = stage2_a_is_centre ? centre : stage2_a[i];
      second = stage2_b_is_centre ? centre : stage2_b[i];
      total = 9'(first) + 9'(second) + 9'd1;
      average[8 * i +: 8] = total[8:1];
    end
  end

  logic predict_clock;

  fme_clock_gate u_predict_gate (
    .clock       (core_clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clock (predict_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      predict_valid <= 1'b0;
    end else begin
      predict_valid <= stage2_valid;
    end
  end

  always_ff @(posedge predict_clock) begin
    predict_last <= stage2_last;
    predict_integer <= stage2_integer;
    predict_integer_high <= stage2_integer_high;
    predict_samples <= average;
    for (int i = 0; i < 4; i++) begin
      integer_samples[8 * i +: 8] <= stage2_whole[i];
    end
  end

endmodule
