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

  // Exp-Golomb code number plus one, 2v for v > 0 and 1 - 2v otherwise
  function automatic logic [15:0] golomb_code(input logic signed [15:0] v);
    return (v > 0) ? 16'(2 * v) : 16'(1 - 2 * v);
  endfunction

  // Code length, twice the position of the leading one plus one
  function automatic logic [4:0] golomb_bits(input logic [15:0] code);
    logic [4:0] length;
    length = 5'd1;
    for (int b = 1; b < 16; b++) begin
      if (code[b]) begin
        length = 5'(2 * b + 1);
      end
    end
    return length;
  endfunction

  // Copy the macroblock fields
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

  // Cost the vector of the candidate, then of the integer position
  // Vector differences, code numbers, code lengths and the product with
  // lambda take one cycle each.
  logic              first_pending;
  logic              evaluate_candidate;
  logic              evaluate_integer;
  logic              vector_candidate;
  logic              vector_integer;
  logic              code_candidate;
  logic              code_integer;
  logic              length_candidate;
  logic              length_integer;
  logic signed [2:0] pending_qx;
  logic signed [2:0] pending_qy;
  logic signed [15:0] vector_x;
  logic signed [15:0] vector_y;
  logic [15:0]       code_x;
  logic [15:0]       code_y;
  logic [5:0]        length;
  logic [13:0]       candidate_vector_cost;
  logic [13:0]       integer_vector_cost;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      evaluate_candidate <= 1'b0;
      evaluate_integer <= 1'b0;
      vector_candidate <= 1'b0;
      vector_integer <= 1'b0;
      code_candidate <= 1'b0;
      code_integer <= 1'b0;
      length_candidate <= 1'b0;
      length_integer <= 1'b0;
    end else begin
      evaluate_candidate <= candidate_valid;
      evaluate_integer <= evaluate_candidate && first_pending;
      vector_candidate <= evaluate_candidate;
      vector_integer <= evaluate_integer;
      code_candidate <= vector_candidate;
      code_integer <= vector_integer;
      length_candidate <= code_candidate;
      length_integer <= code_integer;
    end
  end

  always_ff @(posedge core_clk) begin
    if (candidate_valid) begin
      pending_qx <= candidate_qx;
      pending_qy <= candidate_qy;
    end
  end

  always_ff @(posedge core_clk) begin
    logic signed [2:0] qx;
    logic signed [2:0] qy;
    qx = evaluate_candidate ? pending_qx : 3'sd0;
    qy = evaluate_candidate ? pending_qy : 3'sd0;
    vector_x <= offset_x + 16'(qx);
    vector_y <= offset_y + 16'(qy);
    code_x <= golomb_code(vector_x);
    code_y <= golomb_code(vector_y);
    length <= 6'(golomb_bits(code_x)) + 6'(golomb_bits(code_y));
  end

  always_ff @(posedge core_clk) begin
    if (length_candidate) begin
      candidate_vector_cost <= block_lambda * length;
    end
    if (length_integer) begin
      integer_vector_cost <= block_lambda * length;
    end
  end

  // Add SATD and vector costs
  logic        cost_valid;
  logic [17:0] candidate_cost;
  logic [17:0] integer_cost;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= satd_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (satd_valid) begin
      candidate_cost <= 18'(satd[17:1]) + 18'(candidate_vector_cost);
      integer_cost <= 18'(integer_satd[17:1]) + 18'(integer_vector_cost);
    end
  end

  // Compare in candidate order, strictly lower wins
  // The integer SATD is complete with the second candidate's, so the first
  // candidate waits in the best registers until then.
  logic              second_pending;
  logic [4:0]        candidate_count;
  logic [17:0]       best_cost;
  logic              integer_first;
  logic [17:0]       reference_cost;
  logic signed [2:0] reference_qx;
  logic signed [2:0] reference_qy;
  logic              announce_result;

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
      end else if (cost_valid) begin
        first_pending <= 1'b0;
      end
      if (cost_valid) begin
        second_pending <= first_pending;
      end
      if (candidate_valid && candidate_first) begin
        candidate_count <= 5'd0;
      end else if (cost_valid) begin
        candidate_count <= candidate_count + 5'd1;
      end
      decision_valid <= cost_valid && (candidate_count == 5'd7);
      announce_result <= cost_valid && (candidate_count == 5'd15);
    end
  end

  always_ff @(posedge core_clk) begin
    if (cost_valid) begin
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

  // Build the result word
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
