// Lane control and pass sequencer
module lane_ctrl (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_en,

  input  logic              descriptor_valid,
  input  logic [71:0]       descriptor_data,
  output logic              descriptor_credit,

  output logic              window_valid,
  output logic              window_select,
  output logic [3:0]        window_ox,
  output logic [1:0]        window_oy,
  input  logic              window_done,

  output logic              window_read_enable,
  output logic              window_read_select,
  output logic [5:0]        window_read_address,

  output logic              row_load,
  output logic              row_load_down,
  output logic              row_load_odd,
  output logic [2:0]        row_offset,
  output logic              issue_valid,
  output logic              issue_right,
  output logic signed [2:0] issue_qx,
  output logic signed [2:0] issue_qy,
  output logic              issue_last,
  output logic              issue_integer,

  input  logic              source_ready,
  output logic              source_claim,
  output logic              source_read_enable,
  output logic [3:0]        source_read_row,
  output logic              source_read_half,
  output logic              source_release,

  output logic              candidate_valid,
  output logic              candidate_first,
  output logic signed [2:0] candidate_qx,
  output logic signed [2:0] candidate_qy,
  output logic [11:0]       mv_x,
  output logic [11:0]       mv_y,
  output logic [13:0]       pmv_x,
  output logic [13:0]       pmv_y,
  output logic [9:0]        tag,
  output logic [7:0]        lambda,
  input  logic              decision_valid,
  input  logic signed [2:0] best_qx,
  input  logic signed [2:0] best_qy,
  input  logic              result_valid,

  input  logic              res_credit,
  output logic              idle
);

  // Look up neighbour offsets in candidate order
  function automatic logic signed [1:0] neighbour_x(input logic [2:0] index);
    case (index)
      3'd0, 3'd3, 3'd5: return -2'sd1;
      3'd1, 3'd6: return 2'sd0;
      default: return 2'sd1;
    endcase
  endfunction

  function automatic logic signed [1:0] neighbour_y(input logic [2:0] index);
    case (index)
      3'd0, 3'd1, 3'd2: return -2'sd1;
      3'd3, 3'd4: return 2'sd0;
      default: return 2'sd1;
    endcase
  endfunction

  // Store descriptors
  // Entries are numbered by macroblock, so the decoder and the sequencer
  // index the same storage: entry k & 3 belongs to macroblock k of the lane.
  logic [69:0] entry [4];
  logic [2:0]  written_count;
  logic [2:0]  freed_count;
  logic        entry_free;
  logic [2:0]  credits_owed;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_clock;
    logic [69:0] fields;

    fme_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (descriptor_valid && written_count[1:0] == 2'(i)),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    // Drop batch end and the reserved bit
    always_ff @(posedge entry_clock) begin
      fields <= {descriptor_data[71:54], descriptor_data[51:0]};
    end

    assign entry[i] = fields;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      written_count <= 3'd0;
      freed_count <= 3'd0;
    end else begin
      if (descriptor_valid) begin
        written_count <= written_count + 3'd1;
      end
      if (entry_free) begin
        freed_count <= freed_count + 3'd1;
      end
    end
  end

  // Return credits, four after reset and one per freed entry
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credits_owed <= 3'd4;
      descriptor_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + 3'(entry_free) - 3'(credits_owed != 3'd0);
      descriptor_credit <= credits_owed != 3'd0;
    end
  end

  // Request window fills
  logic [2:0]  fill_index;
  logic [2:0]  filled_count;
  logic [2:0]  refine_index;
  logic [2:0]  released_count;
  logic [69:0] fill_entry;
  logic        fill_start;
  logic [11:0] fill_mv_x;

  assign fill_entry = entry[fill_index[1:0]];
  assign fill_mv_x = fill_entry[11:0];
  assign fill_start = !window_valid && fill_index != written_count
                      && 3'(fill_index - released_count) < 3'd2;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      window_valid <= 1'b0;
      window_select <= 1'b0;
      window_ox <= 4'd0;
      window_oy <= 2'd0;
      fill_index <= 3'd0;
      filled_count <= 3'd0;
    end else begin
      if (fill_start) begin
        window_valid <= 1'b1;
        window_select <= fill_index[0];
        window_ox <= fill_mv_x[3:0] - 4'd4;
        window_oy <= fill_entry[13:12];
      end else if (window_done) begin
        window_valid <= 1'b0;
        fill_index <= fill_index + 3'd1;
      end
      if (window_done) begin
        filled_count <= filled_count + 3'd1;
      end
    end
  end

  // Count result credits and blocks in flight
  logic [1:0] result_credits;
  logic [1:0] in_flight;
  logic       block_start;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      result_credits <= 2'd0;
      in_flight <= 2'd0;
    end else begin
      result_credits <= result_credits + 2'(res_credit) - 2'(block_start);
      in_flight <= in_flight + 2'(block_start) - 2'(result_valid);
    end
  end

  // Sequence the passes
  // Each cycle plans one row segment. The row it needs is read from the
  // window banks in the plan cycle, shifted into the row buffer in the next
  // cycle, and issued to the interpolator in the cycle after that.
  typedef enum logic [1:0] {
    SEQUENCE_IDLE,
    SEQUENCE_FILL,
    SEQUENCE_PASS,
    SEQUENCE_DECIDE
  } sequence_t;

  sequence_t         mode;
  logic [4:0]        step;
  logic [3:0]        pass;
  logic signed [5:0] buffer_top;
  logic              active_window;
  logic [1:0]        active_entry;
  logic [2:0]        active_offset;
  logic signed [2:0] centre_x;
  logic signed [2:0] centre_y;
  logic [4:0]        held_row [2];
  logic              held_valid [2];

  logic              planning;
  logic signed [2:0] centre_qx;
  logic signed [2:0] centre_qy;
  logic              last_step;
  logic              block_end;
  logic              plan_right;
  logic [3:0]        plan_row;
  logic signed [2:0] plan_qx;
  logic signed [2:0] plan_qy;
  logic signed [5:0] plan_top;
  logic              shift_up;
  logic              shift_down;
  logic signed [5:0] new_row;
  logic              row_held;

  // Plan the first quarter segment in the cycle the decision arrives
  assign planning = mode == SEQUENCE_PASS || (mode == SEQUENCE_DECIDE && decision_valid);
  assign centre_qx = (mode == SEQUENCE_DECIDE) ? best_qx : centre_x;
  assign centre_qy = (mode == SEQUENCE_DECIDE) ? best_qy : centre_y;
  assign last_step = planning && step == 5'd31;
  assign block_end = last_step && pass == 4'd15;
  assign block_start = (mode == SEQUENCE_IDLE || block_end) && source_ready && result_credits != 2'd0
                       && refine_index != filled_count;

  // Derive candidate and row of the plan cycle
  always_comb begin
    plan_right = step[4];
    plan_row = step[4] ? ~step[3:0] : step[3:0];
    // Half passes step by two around (0, 0), quarter passes by one around
    // the winner
    if (!pass[3]) begin
      plan_qx = 3'(neighbour_x(pass[2:0])) <<< 1;
      plan_qy = 3'(neighbour_y(pass[2:0])) <<< 1;
    end else begin
      plan_qx = centre_qx + 3'(neighbour_x(pass[2:0]));
      plan_qy = centre_qy + 3'(neighbour_y(pass[2:0]));
    end
    if (mode == SEQUENCE_FILL) begin
      plan_top = 6'(step) - 6'sd4;
    end else begin
      plan_top = 6'(plan_row) + 6'sd1 + 6'(!plan_qy[2]);
    end
  end

  // Move the row buffer by one row at most
  assign shift_up = (mode == SEQUENCE_FILL || planning) && plan_top == buffer_top + 6'sd1;
  assign shift_down = planning && plan_top == buffer_top - 6'sd1;
  assign new_row = shift_up ? plan_top + 6'sd5 : plan_top;
  assign row_held = held_valid[new_row[0]] && held_row[new_row[0]] == new_row[4:0];

  // Read only rows not on a bank output already, because a bank keeps its
  // last word and a pair read serves both of its rows
  assign window_read_enable = (shift_up || shift_down) && !row_held;
  assign window_read_select = active_window;
  assign window_read_address = {2'b00, new_row[4:1]};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mode <= SEQUENCE_IDLE;
      step <= 5'd0;
      pass <= 4'd0;
      refine_index <= 3'd0;
    end else begin
      if (block_start) begin
        mode <= SEQUENCE_FILL;
        step <= 5'd0;
        pass <= 4'd0;
        refine_index <= refine_index + 3'd1;
      end else begin
        case (mode)
          SEQUENCE_FILL: begin
            step <= step + 5'd1;
            if (step == 5'd5) begin
              mode <= SEQUENCE_PASS;
              step <= 5'd0;
            end
          end
          SEQUENCE_PASS: begin
            step <= step + 5'd1;
            if (last_step) begin
              pass <= pass + 4'd1;
              if (pass == 4'd7) begin
                mode <= SEQUENCE_DECIDE;
              end
              if (pass == 4'd15) begin
                mode <= SEQUENCE_IDLE;
              end
            end
          end
          SEQUENCE_DECIDE: begin
            if (decision_valid) begin
              mode <= SEQUENCE_PASS;
              step <= 5'd1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (block_start) begin
      active_window <= refine_index[0];
      active_entry <= refine_index[1:0];
      active_offset <= entry[refine_index[1:0]][2:0] + 3'd4;
    end
    if (decision_valid) begin
      centre_x <= best_qx;
      centre_y <= best_qy;
    end
  end

  // Track the buffer position and the rows held on the bank outputs
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      buffer_top <= 6'sd0;
      held_valid[0] <= 1'b0;
      held_valid[1] <= 1'b0;
    end else begin
      if (block_start) begin
        buffer_top <= -6'sd5;
        held_valid[0] <= 1'b0;
        held_valid[1] <= 1'b0;
      end else begin
        if (shift_up || shift_down) begin
          buffer_top <= plan_top;
        end
        if (window_read_enable) begin
          held_valid[0] <= 1'b1;
          held_valid[1] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (window_read_enable) begin
      held_row[0] <= {new_row[4:1], 1'b0};
      held_row[1] <= {new_row[4:1], 1'b1};
    end
  end

  // Shift the row buffer
  logic              load_issue;
  logic              load_right;
  logic [3:0]        load_row;
  logic signed [2:0] load_qx;
  logic signed [2:0] load_qy;
  logic              load_last;
  logic              load_integer;
  logic              load_block_end;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      row_load <= 1'b0;
      load_issue <= 1'b0;
      load_block_end <= 1'b0;
    end else begin
      row_load <= shift_up || shift_down;
      load_issue <= planning;
      load_block_end <= block_end;
    end
  end

  always_ff @(posedge core_clk) begin
    row_load_down <= shift_down;
    row_load_odd <= new_row[0];
    row_offset <= active_offset;
    load_right <= plan_right;
    load_row <= plan_row;
    load_qx <= plan_qx;
    load_qy <= plan_qy;
    load_last <= last_step;
    load_integer <= pass[3:1] == 3'd0;
  end

  // Release the window of the finished block
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      released_count <= 3'd0;
    end else if (load_block_end) begin
      released_count <= released_count + 3'd1;
    end
  end

  // Issue to the interpolator
  logic [3:0] issue_row;
  logic       issue_block_end;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      issue_valid <= 1'b0;
      issue_block_end <= 1'b0;
    end else begin
      issue_valid <= load_issue;
      issue_block_end <= load_block_end;
    end
  end

  always_ff @(posedge core_clk) begin
    issue_right <= load_right;
    issue_row <= load_row;
    issue_qx <= load_qx;
    issue_qy <= load_qy;
    issue_last <= load_last;
    issue_integer <= load_integer;
  end

  // Read the source three cycles behind the issue, to meet the prediction
  logic       delay_valid [2];
  logic       delay_block_end [2];
  logic [3:0] delay_row [2];
  logic       delay_right [2];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      delay_valid[0] <= 1'b0;
      delay_valid[1] <= 1'b0;
      delay_block_end[0] <= 1'b0;
      delay_block_end[1] <= 1'b0;
      source_read_enable <= 1'b0;
      source_release <= 1'b0;
    end else begin
      delay_valid[0] <= issue_valid;
      delay_valid[1] <= delay_valid[0];
      delay_block_end[0] <= issue_block_end;
      delay_block_end[1] <= delay_block_end[0];
      source_read_enable <= delay_valid[1];
      source_release <= delay_block_end[1];
    end
  end

  always_ff @(posedge core_clk) begin
    delay_row[0] <= issue_row;
    delay_row[1] <= delay_row[0];
    delay_right[0] <= issue_right;
    delay_right[1] <= delay_right[0];
    source_read_row <= delay_row[1];
    source_read_half <= delay_right[1];
  end

  assign source_claim = block_start;

  // Announce each candidate at the last plan cycle of its pass
  // The cost unit copies the descriptor with the first candidate, which
  // frees the FIFO entry.
  logic [69:0] active_fields;

  assign active_fields = entry[active_entry];
  assign candidate_valid = last_step;
  assign candidate_first = pass == 4'd0;
  assign candidate_qx = plan_qx;
  assign candidate_qy = plan_qy;
  assign mv_x = active_fields[11:0];
  assign mv_y = active_fields[23:12];
  assign pmv_x = active_fields[37:24];
  assign pmv_y = active_fields[51:38];
  assign tag = active_fields[61:52];
  assign lambda = active_fields[69:62];
  assign entry_free = last_step && pass == 4'd0;

  assign idle = written_count == freed_count && in_flight == 2'd0 && mode == SEQUENCE_IDLE;

endmodule
