// Refinement datapath unit testbench
`timescale 1ns / 1ps

module lane_refine_tb;

  parameter int W = 8;
  localparam int SAMPLE_BITS = 8 * W;
  localparam int MAX_CASES = 64;
  localparam int CANDIDATES = 49;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;

  // Vectors
  logic [255:0] windows [MAX_CASES * 24];
  logic [63:0]  sources [MAX_CASES * 32];
  logic [79:0]  params [MAX_CASES];
  logic [63:0]  predictions [MAX_CASES * CANDIDATES * 32];
  logic [19:0]  satds [MAX_CASES * CANDIDATES];
  logic [63:0]  results [MAX_CASES];
  logic [15:0]  count [1];

  // Stimulus
  logic              row_load;
  logic              row_load_down;
  logic              row_load_odd;
  logic [2:0]        row_offset;
  logic [255:0]      row_even_word;
  logic [255:0]      row_odd_word;
  logic              issue_valid;
  logic              issue_right;
  logic signed [2:0] issue_qx;
  logic signed [2:0] issue_qy;
  logic              issue_last;
  logic              issue_integer;
  logic              candidate_valid;
  logic              candidate_first;
  logic signed [2:0] candidate_qx;
  logic signed [2:0] candidate_qy;
  logic [11:0]       mv_x;
  logic [11:0]       mv_y;
  logic [13:0]       pmv_x;
  logic [13:0]       pmv_y;
  logic [9:0]        tag;
  logic [7:0]        lambda;

  // Responses
  logic              predict_valid;
  logic              predict_last;
  logic              predict_integer;
  logic              predict_integer_high;
  logic [8*W-1:0]    predict_samples;
  logic [31:0]       integer_samples;
  logic [31:0]       integer_source;
  logic [8*W-1:0]    source_samples;
  logic              satd_valid;
  logic [17:0]       satd;
  logic              integer_satd_valid;
  logic [17:0]       integer_satd;
  logic              decision_valid;
  logic signed [2:0] best_qx;
  logic signed [2:0] best_qy;
  logic              result_valid;
  logic [63:0]       result_data;

  lane_interp #(.INTERP_WIDTH(W)) u_interp (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .row_load        (row_load),
    .row_load_down   (row_load_down),
    .row_load_odd    (row_load_odd),
    .row_offset      (row_offset),
    .row_even_word   (row_even_word),
    .row_odd_word    (row_odd_word),
    .issue_valid     (issue_valid),
    .issue_right     (issue_right),
    .issue_qx        (issue_qx),
    .issue_qy        (issue_qy),
    .issue_last      (issue_last),
    .issue_integer   (issue_integer),
    .predict_valid   (predict_valid),
    .predict_last    (predict_last),
    .predict_integer      (predict_integer),
    .predict_integer_high (predict_integer_high),
    .predict_samples (predict_samples),
    .integer_samples (integer_samples)
  );

  lane_satd #(.WIDTH(W)) u_satd (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .sample_valid    (predict_valid),
    .sample_last     (predict_last),
    .source_samples  (source_samples),
    .predict_samples (predict_samples),
    .satd_valid      (satd_valid),
    .satd            (satd)
  );

  assign integer_source = predict_integer_high ? source_samples[63:32] : source_samples[31:0];

  lane_satd #(.WIDTH(4)) u_integer_satd (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .sample_valid    (predict_valid && predict_integer),
    .sample_last     (predict_last && predict_integer_high),
    .source_samples  (integer_source),
    .predict_samples (integer_samples),
    .satd_valid      (integer_satd_valid),
    .satd            (integer_satd)
  );

  lane_cost_select u_cost (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .candidate_valid (candidate_valid),
    .candidate_first (candidate_first),
    .candidate_qx    (candidate_qx),
    .candidate_qy    (candidate_qy),
    .mv_x            (mv_x),
    .mv_y            (mv_y),
    .pmv_x           (pmv_x),
    .pmv_y           (pmv_y),
    .tag             (tag),
    .lambda          (lambda),
    .satd_valid      (satd_valid),
    .satd            (satd),
    .integer_satd    (integer_satd),
    .decision_valid  (decision_valid),
    .best_qx         (best_qx),
    .best_qy         (best_qy),
    .result_valid    (result_valid),
    .result_data     (result_data)
  );

  // Issue tracking through the interpolator latency
  localparam int LATENCY = 5;
  localparam int LAST = LATENCY - 1;

  int current_case;
  int issue_candidate;
  int issue_row;
  int track_candidate [LATENCY];
  int track_row [LATENCY];
  logic track_right [LATENCY];
  logic track_valid [LATENCY];
  int errors = 0;
  int checked_predictions = 0;
  int checked_satds = 0;
  int checked_results = 0;
  bit check_predictions = 1'b0;
  int satd_expected [$];

  always_ff @(posedge core_clk) begin
    track_valid[0] <= issue_valid;
    track_candidate[0] <= issue_candidate;
    track_row[0] <= issue_row;
    track_right[0] <= issue_right;
    for (int s = 1; s < LATENCY; s++) begin
      track_valid[s] <= track_valid[s - 1];
      track_candidate[s] <= track_candidate[s - 1];
      track_row[s] <= track_row[s - 1];
      track_right[s] <= track_right[s - 1];
    end
  end

  // The SATD path is checked at a width of 8 only
  assign source_samples = SAMPLE_BITS'(sources[current_case * 32 + track_row[LAST] * 2 + int'(track_right[LAST])]);

  always_ff @(posedge core_clk) begin
    if (predict_valid !== track_valid[LAST]) begin
      $display("ERROR predict_valid %b, expected %b", predict_valid, track_valid[LAST]);
      errors++;
    end
    if (predict_valid && check_predictions) begin
      logic [127:0]   expected_row;
      logic [8*W-1:0] expected;
      int             base;
      base = (current_case * CANDIDATES + track_candidate[LAST]) * 32 + track_row[LAST] * 2;
      expected_row = {predictions[base + 1], predictions[base]};
      expected = expected_row[(track_right[LAST] ? 8 * (16 - W) : 0) +: 8 * W];
      checked_predictions++;
      if (predict_samples !== expected) begin
        errors++;
        if (errors < 20) begin
          $display("ERROR case %0d candidate (%0d, %0d) row %0d half %0d: prediction %h, expected %h",
                   current_case, track_candidate[LAST] % 7 - 3, track_candidate[LAST] / 7 - 3,
                   track_row[LAST], track_right[LAST], predict_samples, expected);
        end
      end
    end
    if (satd_valid && check_predictions && W == 8) begin
      int expected;
      expected = satd_expected.pop_front();
      checked_satds++;
      if (satd !== 18'(expected)) begin
        errors++;
        $display("ERROR case %0d: SATD %0d, expected %0d", current_case, satd, expected);
      end
    end
  end

  // Drive stimulus shortly after the edge, so that flops behind clock gates
  // sample it like flops on the free-running clock
  task automatic tick();
    @(posedge core_clk);
    #0.1;
  endtask

  // Row buffer tracking
  int buffer_top;
  bit buffer_loaded;

  task automatic load_row(input int row, input bit down);
    logic [255:0] word;
    logic [255:0] other;
    word = windows[current_case * 24 + row];
    other = windows[current_case * 24 + (row ^ 1)];
    row_load <= 1'b1;
    row_load_down <= down;
    row_load_odd <= row[0];
    row_offset <= params[current_case][2:0];
    row_even_word <= row[0] ? other : word;
    row_odd_word <= row[0] ? word : other;
    issue_valid <= 1'b0;
    candidate_valid <= 1'b0;
    tick();
    row_load <= 1'b0;
  endtask

  task automatic hold_rows(input int top);
    if (!buffer_loaded || top > buffer_top + 6 || top < buffer_top - 6) begin
      for (int r = 0; r < 6; r++) begin
        load_row(top + r, 1'b0);
      end
      buffer_top = top;
      buffer_loaded = 1'b1;
    end
    while (buffer_top < top) begin
      load_row(buffer_top + 6, 1'b0);
      buffer_top++;
    end
    while (buffer_top > top) begin
      load_row(buffer_top - 1, 1'b1);
      buffer_top--;
    end
  endtask

  // One pass: left half top down, right half bottom up
  task automatic run_pass(input int qx, input int qy, input bit integer_path,
                          input bit announce, input bit first);
    for (int i = 0; i < 32; i++) begin
      bit right;
      int row;
      right = (i >= 16);
      row = right ? 31 - i : i;
      hold_rows(row + 1 + int'(qy >= 0));
      issue_valid <= 1'b1;
      issue_right <= right;
      issue_qx <= 3'(qx);
      issue_qy <= 3'(qy);
      issue_last <= (i == 31);
      issue_integer <= integer_path;
      issue_candidate <= (qy + 3) * 7 + qx + 3;
      issue_row <= row;
      candidate_valid <= announce && (i == 31);
      candidate_first <= first;
      candidate_qx <= 3'(qx);
      candidate_qy <= 3'(qy);
      tick();
      issue_valid <= 1'b0;
      candidate_valid <= 1'b0;
    end
  endtask

  localparam int HALF_X [8] = '{-2, 0, 2, -2, 2, -2, 0, 2};
  localparam int HALF_Y [8] = '{-2, -2, -2, 0, 0, 2, 2, 2};
  localparam int STEP_X [8] = '{-1, 0, 1, -1, 1, -1, 0, 1};
  localparam int STEP_Y [8] = '{-1, -1, -1, 0, 0, 1, 1, 1};

  task automatic refine_case();
    int bx;
    int by;
    for (int p = 0; p < 8; p++) begin
      run_pass(HALF_X[p], HALF_Y[p], p < 2, 1'b1, p == 0);
    end
    while (!decision_valid) begin
      tick();
    end
    tick();
    bx = int'(best_qx);
    by = int'(best_qy);
    for (int p = 0; p < 8; p++) begin
      run_pass(bx + STEP_X[p], by + STEP_Y[p], 1'b0, 1'b1, 1'b0);
    end
    while (!result_valid) begin
      tick();
    end
    checked_results++;
    if (result_data !== results[current_case]) begin
      errors++;
      $display("ERROR case %0d: result %h, expected %h", current_case, result_data, results[current_case]);
    end
    tick();
  endtask

  initial begin
    int cases;
    $readmemh("vectors/windows.hex", windows);
    $readmemh("vectors/sources.hex", sources);
    $readmemh("vectors/params.hex", params);
    $readmemh("vectors/predictions.hex", predictions);
    $readmemh("vectors/satds.hex", satds);
    $readmemh("vectors/results.hex", results);
    $readmemh("vectors/count.hex", count);
    cases = int'(count[0]);
    row_load = 1'b0;
    row_load_down = 1'b0;
    row_load_odd = 1'b0;
    row_offset = 3'd0;
    row_even_word = '0;
    row_odd_word = '0;
    issue_valid = 1'b0;
    issue_right = 1'b0;
    issue_qx = 3'sd0;
    issue_qy = 3'sd0;
    issue_last = 1'b0;
    issue_integer = 1'b0;
    candidate_valid = 1'b0;
    candidate_first = 1'b0;
    candidate_qx = 3'sd0;
    candidate_qy = 3'sd0;
    current_case = 0;
    issue_candidate = 0;
    issue_row = 0;
    repeat (4) tick();
    core_rst_n <= 1'b1;
    repeat (2) tick();

    // Every candidate position
    $display("checking all 49 candidate positions of %0d windows", cases);
    check_predictions = 1'b1;
    for (int c = 0; c < cases; c++) begin
      current_case = c;
      buffer_loaded = 1'b0;
      for (int q = 0; q < CANDIDATES; q++) begin
        satd_expected.push_back(int'(satds[c * CANDIDATES + q]));
        run_pass(q % 7 - 3, q / 7 - 3, 1'b0, 1'b0, 1'b0);
      end
      repeat (10) tick();
      $display("  case %0d: %0d predictions, %0d SATDs checked, %0d errors",
               c, checked_predictions, checked_satds, errors);
    end
    check_predictions = 1'b0;

    // Full refinements
    if (W == 8) begin
      $display("checking %0d full refinements", cases);
    end else begin
      cases = 0;
    end
    for (int c = 0; c < cases; c++) begin
      current_case = c;
      buffer_loaded = 1'b0;
      mv_x <= params[c][14:3];
      mv_y <= params[c][26:15];
      pmv_x <= params[c][40:27];
      pmv_y <= params[c][54:41];
      tag <= params[c][64:55];
      lambda <= params[c][72:65];
      refine_case();
      $display("  case %0d: result %h", c, result_data);
    end

    if (errors == 0 && checked_results == cases) begin
      $display("PASS lane_refine_tb: %0d predictions, %0d SATDs, %0d results",
               checked_predictions, checked_satds, checked_results);
    end else begin
      $display("FAIL lane_refine_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
