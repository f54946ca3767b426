// Candidate cost and best select
module lane_cost_select (
  input  logic              core_clk,
  input  logic              core_rst_n,

  input  logic              candidate_valid,
  input  logic              candidate_first,
  input  logic signed [2:0] candidate_qx,
  input  logic signed [2:0] candidate_qy,
  input  logic [11:0]       mv_x,
  input  logic [11:0]       mv_y,
  input  logic [13:0]       pmv_x,
  input  logic [13:0]       pmv_y,
  input  logic [9:0]        tag,
  input  logic [7:0]        lambda,

  input  logic              satd_valid,
  input  logic [17:0]       satd,
  input  logic [17:0]       integer_satd,

  output logic              decision_valid,
  output logic signed [2:0] best_qx,
  output logic signed [2:0] best_qy,

  output logic              result_valid,
  output logic [63:0]       result_data
);

  // Signed Exp-Golomb length of a vector difference
  function automatic logic [4:0] golomb_bits(input logic signed [15:0] v);
    logic [15:0] code;
    logic [4:0]  length;
    code = (v > 0) ? 16'(2 * v) : 16'(1 - 2 * v);
    length = 5'd1;
    for (int b = 1; b < 16; b++) begin
      if (code[b]) begin
        length = 5'(2 * b + 1);
      end
    end
    return length;
  endfunction

  // Macroblock fields
  logic [11:0]        block_mv_x;
  logic [11:0]        block_mv_y;
  logic signed [15:0] offset_x;
  logic signed [15:0] offset_y;
  logic [9:0]         block_tag;
  logic [7:0]         block_lambda;

  always_ff @(posedge core_clk) begin
    if (candidate_valid && candidate_first) begin
      block_mv_x <= mv_x;
      block_mv_y <= mv_y;
      offset_x <= 4 * 16'(signed'(mv_x)) - 16'(signed'(pmv_x));
      offset_y <= 4 * 16'(signed'(mv_y)) - 16'(signed'(pmv_y));
      block_tag <= tag;
      block_lambda <= lambda;
    end
  end

  // Vector cost of the candidate, then of the integer position
  // The code lengths and the product with lambda take one cycle each.
  logic              first_pending;
  logic              evaluate_candidate;
  logic              evaluate_integer;
  logic              length_candidate;
  logic              length_integer;
  logic signed [2:0] pending_qx;
  logic signed [2:0] pending_qy;
  logic [5:0]        length;
  logic [5:0]        length_register;
  logic [13:0]       candidate_vector_cost;
  logic [13:0]       integer_vector_cost;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      evaluate_candidate <= 1'b0;
      evaluate_integer <= 1'b0;
      length_candidate <= 1'b0;
      length_integer <= 1'b0;
    end else begin
      evaluate_candidate <= candidate_valid;
      evaluate_integer <= evaluate_candidate && first_pending;
      length_candidate <= evaluate_candidate;
      length_integer <= evaluate_integer;
    end
  end

  always_ff @(posedge core_clk) begin
    if (candidate_valid) begin
      pending_qx <= candidate_qx;
      pending_qy <= candidate_qy;
    end
  end

  always_comb begin
    logic signed [2:0] qx;
    logic signed [2:0] qy;
    qx = evaluate_candidate ? pending_qx : 3'sd0;
    qy = evaluate_candidate ? pending_qy : 3'sd0;
    length = 6'(golomb_bits(offset_x + 16'(qx))) + 6'(golomb_bits(offset_y + 16'(qy)));
  end

  always_ff @(posedge core_clk) begin
    length_register <= length;
    if (length_candidate) begin
      candidate_vector_cost <= block_lambda * length_register;
    end
    if (length_integer) begin
      integer_vector_cost <= block_lambda * length_register;
    end
  end

  // Compare in candidate order, strictly lower wins
  // The integer SATD is complete with the second candidate's, so the first
  // candidate waits in the best registers until then.
  logic              second_pending;
  logic [4:0]        candidate_count;
  logic [17:0]       best_cost;
  logic [17:0]       candidate_cost;
  logic [17:0]       integer_cost;
  logic              integer_first;
  logic [17:0]       reference_cost;
  logic signed [2:0] reference_qx;
  logic signed [2:0] reference_qy;
  logic              announce_result;

  assign candidate_cost = 18'(satd[17:1]) + 18'(candidate_vector_cost);
  assign integer_cost = 18'(integer_satd[17:1]) + 18'(integer_vector_cost);
  assign integer_first = second_pending && !(best_cost < integer_cost);
  assign reference_cost = integer_first ? integer_cost : best_cost;
  assign reference_qx = integer_first ? 3'sd0 : best_qx;
  assign reference_qy = integer_first ? 3'sd0 : best_qy;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      first_pending <= 1'b0;
      second_pending <= 1'b0;
      candidate_count <= 5'd0;
      decision_valid <= 1'b0;
      announce_result <= 1'b0;
    end else begin
      if (candidate_valid && candidate_first) begin
        first_pending <= 1'b1;
      end else if (satd_valid) begin
        first_pending <= 1'b0;
      end
      if (satd_valid) begin
        second_pending <= first_pending;
      end
      if (candidate_valid && candidate_first) begin
        candidate_count <= 5'd0;
      end else if (satd_valid) begin
        candidate_count <= candidate_count + 5'd1;
      end
      decision_valid <= satd_valid && (candidate_count == 5'd7);
      announce_result <= satd_valid && (candidate_count == 5'd15);
    end
  end

  always_ff @(posedge core_clk) begin
    if (satd_valid) begin
      if (first_pending || candidate_cost < reference_cost) begin
        best_cost <= candidate_cost;
        best_qx <= pending_qx;
        best_qy <= pending_qy;
      end else begin
        best_cost <= reference_cost;
        best_qx <= reference_qx;
        best_qy <= reference_qy;
      end
    end
  end

  // Result word
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= announce_result;
    end
  end

  always_ff @(posedge core_clk) begin
    if (announce_result) begin
      result_data[15:0] <= 4 * 16'(signed'(block_mv_x)) + 16'(best_qx);
      result_data[31:16] <= 4 * 16'(signed'(block_mv_y)) + 16'(best_qy);
      result_data[53:32] <= 22'(best_cost);
      result_data[63:54] <= block_tag;
    end
  end

endmodule
