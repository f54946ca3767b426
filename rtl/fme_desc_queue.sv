// Descriptor queue and batch ranking

module fme_desc_queue (
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [71:0] in_data,
  input  logic        accepted,
  input  logic [52:0] accepted_descriptor,
  output logic        batch_space,

  input  logic [7:0]  lane_credit,
  output logic        feed_request,
  output logic [2:0]  feed_lane,
  output logic [71:0] feed_data,
  input  logic        feed_grant,

  output logic        expected_valid,
  output logic [2:0]  expected_lane,
  input  logic        expected_advance,

  output logic        empty,
  output logic        credits_full
);

  localparam int DEPTH = 16;
  localparam int BATCH = 8;
  localparam int ORDER_DEPTH = 8;

  // Lowest set bit of a rank mask
  function automatic logic [2:0] lowest_rank(input logic [BATCH-1:0] mask);
    logic [2:0] rank;
    rank = 3'd0;
    for (int index = BATCH - 1; index >= 0; index--) begin
      if (mask[index]) begin
        rank = 3'(index);
      end
    end
    return rank;
  endfunction

  // Ranks that still have a tile in a round (12, 14, 18 or 21 tiles a window)
  function automatic logic [BATCH-1:0] active_ranks(
    input logic [BATCH-1:0]   valid,
    input logic [2*BATCH-1:0] shapes,
    input logic [4:0]         round
  );
    logic [BATCH-1:0] active;
    logic             wide;
    logic             tall;
    for (int rank = 0; rank < BATCH; rank++) begin
      wide = shapes[2*rank+1];
      tall = shapes[2*rank];
      active[rank] = valid[rank] & ((round < 5'd12)
                                 | ((round < 5'd14) & (wide | tall))
                                 | ((round < 5'd18) & wide)
                                 | ((round < 5'd21) & wide & tall));
    end
    return active;
  endfunction

  logic                        push;
  logic                        pop;
  logic                        pop_pending;
  logic [3:0]                  write_pointer;
  logic [3:0]                  read_pointer;
  logic [4:0]                  count;
  logic [DEPTH-1:0][71:0]      entry_data;
  logic [BATCH-1:0]            credit_available;
  logic [BATCH-1:0]            lane_send;
  logic [2:0]                  rank_lane;
  logic                        rank_valid;
  logic [28:0]                 rank_vectors;
  logic [3:0]                  rank_column;
  logic [1:0]                  rank_row;
  logic                        insert;
  logic [BATCH-1:0]            key_order;
  logic [BATCH-1:0]            insert_order;
  logic [27:0]                 insert_key;
  logic [1:0]                  insert_shape;
  logic                        insert_end;
  logic                        closing;
  logic [3:0]                  order_count_next;
  logic [27:0]                 new_key;
  logic                        new_wide;
  logic                        new_tall;
  logic [3:0]                  new_offset;
  logic                        batch_end;
  logic [BATCH-1:0]            sort_valid;
  logic [BATCH-1:0]            occupied;
  logic [BATCH-1:0]            stays;
  logic [BATCH-1:0]            moves;
  logic [BATCH-1:0][27:0]      sort_key;
  logic [BATCH-1:0][2:0]       sort_lane;
  logic [BATCH-1:0][1:0]       sort_shape;
  logic                        close_pending;
  logic [2:0]                  order_write_pointer;
  logic [2:0]                  order_read_pointer;
  logic [3:0]                  order_count;
  logic                        order_pop;
  logic [ORDER_DEPTH-1:0][47:0] order_data;
  logic [47:0]                 order_head;
  logic [BATCH-1:0]            head_valid;
  logic [BATCH-1:0][2:0]       head_lane;
  logic [2*BATCH-1:0]          head_shapes;
  logic [4:0]                  round;
  logic [2:0]                  rank;
  logic [BATCH-1:0]            active_now;
  logic [BATCH-1:0]            active_next;
  logic [BATCH-1:0]            active_later;

  // Acceptance into the queue
  assign in_ready = ~count[4];
  assign push = in_valid & in_ready;
  assign empty = (count == 5'd0);

  // Take the feed grant a cycle late
  // The grant comes through the router's row arbitration, so the pointers
  // and credits move on the cycle after it, and the request is held off in
  // that cycle. A descriptor leaves at most every other cycle.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      pop_pending <= 1'b0;
    end else begin
      pop_pending <= feed_grant;
    end
  end

  assign pop = pop_pending;

  // Descriptor credits
  for (genvar lane = 0; lane < BATCH; lane++) begin : g_send
    assign lane_send[lane] = pop & (feed_lane == 3'(lane));
  end

  fme_credit_counter #(.CREDITS(4), .WIDTH(3)) u_credits (
    .core_clk    (core_clk),
    .reset_n     (reset_n),
    .lane_credit (lane_credit),
    .lane_send   (lane_send),
    .available   (credit_available),
    .full        (credits_full)
  );

  // Queue pointers
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
      feed_lane <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
        feed_lane <= feed_lane + 3'd1;
      end
      count <= count + 5'(push) - 5'(pop);
    end
  end

  // Queue storage
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clock;
    logic [71:0] stored;

    fme_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (push && write_pointer == 4'(index)),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= in_data;
    end

    assign entry_data[index] = stored;
  end

  // Head of the queue to the feed arbiter
  assign feed_data = entry_data[read_pointer];
  assign feed_request = ~empty & credit_available[feed_lane] & ~pop_pending;

  // Rank register, loaded at the west pin so that a batch closes at a fixed
  // time after its last descriptor, however long the queue is.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      rank_valid <= 1'b0;
    end else begin
      rank_valid <= accepted;
    end
  end

  always_ff @(posedge core_clk) begin
    if (accepted) begin
      rank_vectors <= accepted_descriptor[52:24];
      rank_row <= accepted_descriptor[13:12];
      rank_column <= accepted_descriptor[3:0];
    end
  end

  // Sort key and window shape
  assign new_key = {~rank_vectors[27], rank_vectors[26:14], ~rank_vectors[13], rank_vectors[12:0]};
  assign new_offset = rank_column - 4'd4;
  assign new_wide = (new_offset > 4'd8);
  assign new_tall = (rank_row != 2'd0);

  // Compare with the ranked entries a cycle ahead of the insertion
  // The west port takes at most one descriptor every other cycle, so no
  // insertion falls between a comparison and the insertion that uses it.
  for (genvar index = 0; index < BATCH; index++) begin : g_compare
    assign key_order[index] = (sort_key[index] <= new_key);
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      insert <= 1'b0;
    end else begin
      insert <= rank_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rank_valid) begin
      insert_order <= key_order;
      insert_key <= new_key;
      insert_shape <= {new_wide, new_tall};
      insert_end <= rank_vectors[28];
    end
  end

  assign batch_end = insert_end;

  // Insertion into the rank order, ties after earlier descriptors
  assign occupied = close_pending ? '0 : sort_valid;
  assign closing = insert & (batch_end | occupied[BATCH-2]);

  for (genvar index = 0; index < BATCH; index++) begin : g_sort
    logic        sort_clock;
    logic [27:0] key;
    logic [2:0]  lane;
    logic [1:0]  shape;

    assign stays[index] = occupied[index] & insert_order[index];

    fme_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (moves[index]),
      .test_enable (scan_en),
      .gated_clock (sort_clock)
    );

    if (index == 0) begin : g_first
      assign moves[index] = insert & ~stays[index];

      always_ff @(posedge sort_clock) begin
        key <= insert_key;
        lane <= rank_lane;
        shape <= insert_shape;
      end
    end else begin : g_next
      assign moves[index] = insert & ~stays[index] & occupied[index-1];

      // Shift down behind the new entry, or take it
      always_ff @(posedge sort_clock) begin
        key <= stays[index-1] ? insert_key : sort_key[index-1];
        lane <= stays[index-1] ? rank_lane : sort_lane[index-1];
        shape <= stays[index-1] ? insert_shape : sort_shape[index-1];
      end
    end

    assign sort_key[index] = key;
    assign sort_lane[index] = lane;
    assign sort_shape[index] = shape;
  end

  // Batch membership and closing
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      sort_valid <= '0;
      close_pending <= 1'b0;
      rank_lane <= 3'd0;
    end else begin
      close_pending <= closing;
      if (insert) begin
        sort_valid <= {occupied[BATCH-2:0], 1'b1} | occupied;
        rank_lane <= rank_lane + 3'd1;
      end else begin
        sort_valid <= occupied;
      end
    end
  end

  // Closed batches waiting for their tiles
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      order_write_pointer <= 3'd0;
      order_read_pointer <= 3'd0;
      order_count <= 4'd0;
    end else begin
      if (close_pending) begin
        order_write_pointer <= order_write_pointer + 3'd1;
      end
      if (order_pop) begin
        order_read_pointer <= order_read_pointer + 3'd1;
      end
      order_count <= order_count_next;
    end
  end

  // Room for every batch that the descriptors in flight can still close
  // The port is held off for the cycle after each acceptance.
  assign order_count_next = order_count + 4'(close_pending) - 4'(order_pop);
  assign batch_space = ((order_count_next + 4'(closing) + 4'(rank_valid) + 4'(accepted)) < 4'(ORDER_DEPTH))
                     & ~accepted;

  for (genvar index = 0; index < ORDER_DEPTH; index++) begin : g_order
    logic        order_clock;
    logic [47:0] stored;

    fme_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (close_pending && order_write_pointer == 3'(index)),
      .test_enable (scan_en),
      .gated_clock (order_clock)
    );

    always_ff @(posedge order_clock) begin
      stored <= {sort_valid, sort_lane, sort_shape};
    end

    assign order_data[index] = stored;
  end

  assign order_head = order_data[order_read_pointer];
  assign head_valid = order_head[47:40];
  assign head_lane = order_head[39:16];
  assign head_shapes = order_head[15:0];

  // Expected tile order: one tile per macroblock in rank order, round by round
  assign expected_valid = (order_count != 4'd0);
  assign expected_lane = head_lane[rank];
  assign active_now = active_ranks(head_valid, head_shapes, round);
  assign active_next = active_ranks(head_valid, head_shapes, round + 5'd1);
  assign active_later = active_now & (8'hFE << rank);
  assign order_pop = expected_advance & expected_valid & (active_later == '0) & (active_next == '0);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      round <= 5'd0;
      rank <= 3'd0;
    end else if (expected_advance && expected_valid) begin
      if (active_later != '0) begin
        rank <= lowest_rank(active_later);
      end else if (active_next != '0) begin
        round <= round + 5'd1;
        rank <= lowest_rank(active_next);
      end else begin
        round <= 5'd0;
        rank <= 3'd0;
      end
    end
  end

endmodule
