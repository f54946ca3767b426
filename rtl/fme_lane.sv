// Refinement lane
module fme_lane (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         tile_valid,
  input  logic         tile_last,
  input  logic [255:0] tile_data,
  output logic         tile_credit,

  input  logic         feed_valid,
  input  logic         feed_desc,
  input  logic [127:0] feed_data,
  output logic         feed_src_credit,
  output logic         feed_desc_credit,

  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_credit,

  input  logic         bist_start,
  input  logic         bist_algorithm,
  output logic         bist_done,
  output logic [5:0]   bist_fail,
  output logic         bist_idle,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int INTERP_WIDTH = 8;

  // Register the input pins
  // Every input is taken into a flop beside its pin, so the top has the whole
  // cycle to reach a lane across the die. The reset takes the same stage, and
  // the top's reset stretch allows for it.
  logic         lane_reset_n;
  logic         tile_in_valid;
  logic         tile_in_last;
  logic [255:0] tile_in_data;
  logic         feed_in_valid;
  logic         feed_in_desc;
  logic [127:0] feed_in_data;
  logic         res_credit_in;
  logic         bist_start_in;
  logic         bist_algorithm_in;
  logic         tile_in_clock;
  logic         feed_in_clock;

  always_ff @(posedge core_clk) begin
    lane_reset_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tile_in_valid <= 1'b0;
      feed_in_valid <= 1'b0;
      res_credit_in <= 1'b0;
      bist_start_in <= 1'b0;
      bist_algorithm_in <= 1'b0;
    end else begin
      tile_in_valid <= tile_valid;
      feed_in_valid <= feed_valid;
      res_credit_in <= res_credit;
      bist_start_in <= bist_start;
      bist_algorithm_in <= bist_algorithm;
    end
  end

  fme_clock_gate u_tile_in_gate (
    .clock       (core_clk),
    .enable      (tile_valid),
    .test_enable (scan_en),
    .gated_clock (tile_in_clock)
  );

  always_ff @(posedge tile_in_clock) begin
    tile_in_last <= tile_last;
    tile_in_data <= tile_data;
  end

  fme_clock_gate u_feed_in_gate (
    .clock       (core_clk),
    .enable      (feed_valid),
    .test_enable (scan_en),
    .gated_clock (feed_in_clock)
  );

  always_ff @(posedge feed_in_clock) begin
    feed_in_desc <= feed_desc;
    feed_in_data <= feed_data;
  end

  // Buffer and decode tiles
  logic         head_valid;
  logic         head_last;
  logic [255:0] head_data;
  logic         head_pop;
  logic         fifo_credit;
  logic         window_valid;
  logic         window_select;
  logic [3:0]   window_ox;
  logic [1:0]   window_oy;
  logic         window_done;
  logic         write_valid;
  logic         write_window;
  logic [4:0]   write_row;
  logic [255:0] write_data;
  logic         decoder_idle;

  lane_tile_fifo u_tile_fifo (
    .core_clk    (core_clk),
    .core_rst_n  (lane_reset_n),
    .scan_en     (scan_en),
    .tile_valid  (tile_in_valid),
    .tile_last   (tile_in_last),
    .tile_data   (tile_in_data),
    .tile_credit (fifo_credit),
    .head_valid  (head_valid),
    .head_last   (head_last),
    .head_data   (head_data),
    .head_pop    (head_pop)
  );

  lane_tile_decoder u_tile_decoder (
    .core_clk      (core_clk),
    .core_rst_n    (lane_reset_n),
    .scan_en       (scan_en),
    .fifo_valid    (head_valid),
    .fifo_last     (head_last),
    .fifo_data     (head_data),
    .fifo_pop      (head_pop),
    .window_valid  (window_valid),
    .window_select (window_select),
    .window_ox     (window_ox),
    .window_oy     (window_oy),
    .window_done   (window_done),
    .write_valid   (write_valid),
    .write_window  (write_window),
    .write_row     (write_row),
    .write_data    (write_data),
    .idle          (decoder_idle)
  );

  // Store windows
  logic         window_read_enable;
  logic         window_read_select;
  logic [5:0]   window_read_address;
  logic [255:0] window_read_even;
  logic [255:0] window_read_odd;
  logic         bist_select;
  logic         window_bist_enable;
  logic         window_bist_write_enable;
  logic [5:0]   window_bist_address;
  logic [255:0] window_bist_write_data;
  logic [255:0] window_bank_data [4];

  lane_window_banks u_window_banks (
    .core_clk          (core_clk),
    .core_rst_n        (lane_reset_n),
    .write_valid       (write_valid),
    .write_window      (write_window),
    .write_row         (write_row),
    .write_data        (write_data),
    .read_enable       (window_read_enable),
    .read_window       (window_read_select),
    .read_address_even (window_read_address),
    .read_address_odd  (window_read_address),
    .read_data_even    (window_read_even),
    .read_data_odd     (window_read_odd),
    .bist_select       (bist_select),
    .bist_enable       (window_bist_enable),
    .bist_write_enable (window_bist_write_enable),
    .bist_address      (window_bist_address),
    .bist_write_data   (window_bist_write_data),
    .bank_read_data0   (window_bank_data[0]),
    .bank_read_data1   (window_bank_data[1]),
    .bank_read_data2   (window_bank_data[2]),
    .bank_read_data3   (window_bank_data[3])
  );

  // Buffer source blocks
  logic        source_credit;
  logic        source_claim;
  logic        source_ready;
  logic        source_release;
  logic        source_read_enable;
  logic [3:0]  source_read_row;
  logic        source_read_half;
  logic [63:0] source_samples;
  logic        source_idle;
  logic        source_bist_enable;
  logic        source_bist_write_enable;
  logic [6:0]  source_bist_address;
  logic [63:0] source_bist_write_data;
  logic [63:0] source_bank_data [2];

  lane_source_buffer u_source_buffer (
    .core_clk          (core_clk),
    .core_rst_n        (lane_reset_n),
    .scan_en           (scan_en),
    .beat_valid        (feed_in_valid && !feed_in_desc),
    .beat_data         (feed_in_data),
    .source_credit     (source_credit),
    .block_claim       (source_claim),
    .block_ready       (source_ready),
    .block_release     (source_release),
    .read_enable       (source_read_enable),
    .read_row          (source_read_row),
    .read_half         (source_read_half),
    .read_samples      (source_samples),
    .idle              (source_idle),
    .bist_select       (bist_select),
    .bist_enable       (source_bist_enable),
    .bist_write_enable (source_bist_write_enable),
    .bist_address      (source_bist_address),
    .bist_write_data   (source_bist_write_data),
    .bank_read_data0   (source_bank_data[0]),
    .bank_read_data1   (source_bank_data[1])
  );

  // Test the SRAMs
  logic lane_bist_done;

  lane_bist u_bist (
    .core_clk                 (core_clk),
    .core_rst_n               (lane_reset_n),
    .bist_start               (bist_start_in),
    .bist_algorithm           (bist_algorithm_in),
    .bist_done                (lane_bist_done),
    .bist_fail                (bist_fail),
    .bist_select              (bist_select),
    .window_bist_enable       (window_bist_enable),
    .window_bist_write_enable (window_bist_write_enable),
    .window_bist_address      (window_bist_address),
    .window_bist_write_data   (window_bist_write_data),
    .source_bist_enable       (source_bist_enable),
    .source_bist_write_enable (source_bist_write_enable),
    .source_bist_address      (source_bist_address),
    .source_bist_write_data   (source_bist_write_data),
    .window_read_data0        (window_bank_data[0]),
    .window_read_data1        (window_bank_data[1]),
    .window_read_data2        (window_bank_data[2]),
    .window_read_data3        (window_bank_data[3]),
    .source_read_data0        (source_bank_data[0]),
    .source_read_data1        (source_bank_data[1])
  );

  // Sequence the lane
  logic              descriptor_credit;
  logic              row_load;
  logic              row_load_down;
  logic              row_load_odd;
  logic [2:0]        row_offset;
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
  logic              decision_valid;
  logic signed [2:0] best_qx;
  logic signed [2:0] best_qy;
  logic              result_valid;
  logic [63:0]       result_data;
  logic              control_idle;

  lane_ctrl u_ctrl (
    .core_clk            (core_clk),
    .core_rst_n          (lane_reset_n),
    .scan_en             (scan_en),
    .descriptor_valid    (feed_in_valid && feed_in_desc),
    .descriptor_data     (feed_in_data[71:0]),
    .descriptor_credit   (descriptor_credit),
    .window_valid        (window_valid),
    .window_select       (window_select),
    .window_ox           (window_ox),
    .window_oy           (window_oy),
    .window_done         (window_done),
    .window_read_enable  (window_read_enable),
    .window_read_select  (window_read_select),
    .window_read_address (window_read_address),
    .row_load            (row_load),
    .row_load_down       (row_load_down),
    .row_load_odd        (row_load_odd),
    .row_offset          (row_offset),
    .issue_valid         (issue_valid),
    .issue_right         (issue_right),
    .issue_qx            (issue_qx),
    .issue_qy            (issue_qy),
    .issue_last          (issue_last),
    .issue_integer       (issue_integer),
    .source_ready        (source_ready),
    .source_claim        (source_claim),
    .source_read_enable  (source_read_enable),
    .source_read_row     (source_read_row),
    .source_read_half    (source_read_half),
    .source_release      (source_release),
    .candidate_valid     (candidate_valid),
    .candidate_first     (candidate_first),
    .candidate_qx        (candidate_qx),
    .candidate_qy        (candidate_qy),
    .mv_x                (mv_x),
    .mv_y                (mv_y),
    .pmv_x               (pmv_x),
    .pmv_y               (pmv_y),
    .tag                 (tag),
    .lambda              (lambda),
    .decision_valid      (decision_valid),
    .best_qx             (best_qx),
    .best_qy             (best_qy),
    .result_valid        (result_valid),
    .res_credit          (res_credit_in),
    .idle                (control_idle)
  );

  // Interpolate candidates
  logic                      predict_valid;
  logic                      predict_last;
  logic                      predict_integer;
  logic                      predict_integer_high;
  logic [8*INTERP_WIDTH-1:0] predict_samples;
  logic [31:0]               integer_samples;

  lane_interp #(
    .INTERP_WIDTH (INTERP_WIDTH)
  ) u_interp (
    .core_clk        (core_clk),
    .core_rst_n      (lane_reset_n),
    .scan_en         (scan_en),
    .row_load        (row_load),
    .row_load_down   (row_load_down),
    .row_load_odd    (row_load_odd),
    .row_offset      (row_offset),
    .row_even_word   (window_read_even),
    .row_odd_word    (window_read_odd),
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

  // Sum transformed differences of the candidate and the integer position
  // The integer position takes one quad of each row segment, the left one
  // in the first half pass and the right one in the second.
  logic        satd_valid;
  logic [17:0] satd;
  logic        integer_satd_valid;
  logic [17:0] integer_satd;
  logic [31:0] integer_source;

  assign integer_source = predict_integer_high ? source_samples[63:32] : source_samples[31:0];

  lane_satd #(
    .WIDTH (INTERP_WIDTH)
  ) u_satd (
    .core_clk        (core_clk),
    .core_rst_n      (lane_reset_n),
    .scan_en         (scan_en),
    .sample_valid    (predict_valid),
    .sample_last     (predict_last),
    .source_samples  (source_samples),
    .predict_samples (predict_samples),
    .satd_valid      (satd_valid),
    .satd            (satd)
  );

  lane_satd #(
    .WIDTH (4)
  ) u_integer_satd (
    .core_clk        (core_clk),
    .core_rst_n      (lane_reset_n),
    .scan_en         (scan_en),
    .sample_valid    (predict_valid && predict_integer),
    .sample_last     (predict_last && predict_integer_high),
    .source_samples  (integer_source),
    .predict_samples (integer_samples),
    .satd_valid      (integer_satd_valid),
    .satd            (integer_satd)
  );

  // Cost, select and report
  lane_cost_select u_cost_select (
    .core_clk        (core_clk),
    .core_rst_n      (lane_reset_n),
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

  // Register outputs
  // The lane's outputs come straight from flops, so no path runs from a pin to a pin. The top
  // holds its credit counters in reset for longer than the lane, so a credit flop that is still
  // high in the first cycle of a reset is ignored there.
  assign tile_credit = fifo_credit;
  assign feed_src_credit = source_credit;
  assign feed_desc_credit = descriptor_credit;
  assign res_valid = result_valid;
  assign res_data = result_data;
  assign bist_done = lane_bist_done;
  assign bist_idle = control_idle && source_idle && !head_valid && decoder_idle
                     && !tile_in_valid && !feed_in_valid;

  // Tie off scan outputs, since chains are stitched after synthesis
  assign scan_out = 8'h00;

endmodule
