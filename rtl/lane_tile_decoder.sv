// Tile decoder
module lane_tile_decoder (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         fifo_valid,
  input  logic         fifo_last,
  input  logic [255:0] fifo_data,
  output logic         fifo_pop,

  input  logic         window_valid,
  input  logic         window_select,
  input  logic [3:0]   window_ox,
  input  logic [1:0]   window_oy,
  output logic         window_done,

  output logic         write_valid,
  output logic         write_window,
  output logic [4:0]   write_row,
  output logic [255:0] write_data,

  output logic         idle
);

  localparam int ROWS = 4;
  localparam int WORDS = 17;

  typedef struct packed {
    logic [1:0] column;
    logic [2:0] row;
    logic       row_end;
    logic       window_last;
  } tile_info_t;

  logic             decode_active;
  logic             advance;
  logic             tile_start;
  logic [ROWS-1:0]  row_fetched;

  // Tile register
  logic [255:0] tile_low;
  logic [255:0] tile_high;
  logic [47:0]  tile_tail;
  logic [559:0] tile_bits;
  logic [1:0]   load_beat;
  logic         tile_full;
  logic         starts_valid;
  logic         window_closed;
  logic         register_free;
  logic         load_low;
  logic         load_high;
  logic         load_tail;
  logic         low_clock;
  logic         high_clock;
  logic         tail_clock;

  // Free once every row holds the rest of its codes
  assign register_free = !tile_full && (!decode_active || &row_fetched);
  assign fifo_pop = fifo_valid && register_free && (load_beat != 2'd0 || (window_valid && !window_closed));
  assign load_low = fifo_pop && load_beat == 2'd0;
  assign load_high = fifo_pop && load_beat == 2'd1;
  assign load_tail = fifo_pop && load_beat == 2'd2;

  fme_clock_gate u_low_gate (
    .clock       (core_clk),
    .enable      (load_low),
    .test_enable (scan_en),
    .gated_clock (low_clock)
  );

  fme_clock_gate u_high_gate (
    .clock       (core_clk),
    .enable      (load_high),
    .test_enable (scan_en),
    .gated_clock (high_clock)
  );

  fme_clock_gate u_tail_gate (
    .clock       (core_clk),
    .enable      (load_tail),
    .test_enable (scan_en),
    .gated_clock (tail_clock)
  );

  always_ff @(posedge low_clock) begin
    tile_low <= fifo_data;
  end

  always_ff @(posedge high_clock) begin
    tile_high <= fifo_data;
  end

  always_ff @(posedge tail_clock) begin
    tile_tail <= fifo_data[47:0];
  end

  assign tile_bits = {tile_tail, tile_high, tile_low};

  // Beat count and window gating
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      load_beat <= '0;
      tile_full <= 1'b0;
      starts_valid <= 1'b0;
      window_closed <= 1'b0;
    end else begin
      if (fifo_pop) begin
        if (fifo_last) begin
          load_beat <= '0;
        end else if (load_beat != 2'd2) begin
          load_beat <= load_beat + 2'd1;
        end
      end
      if (fifo_pop && fifo_last) begin
        tile_full <= 1'b1;
      end else if (tile_start) begin
        tile_full <= 1'b0;
      end
      starts_valid <= !load_low;
      if (load_low && fifo_data[6]) begin
        window_closed <= 1'b1;
      end else if (window_done) begin
        window_closed <= 1'b0;
      end
    end
  end

  // Row start positions
  // Fetch words are counted from tile bit 16, so row 0 (bit 48) and every
  // row of a raw tile begin on a word boundary. The sums are kept to ten
  // bits, which covers every tile of 560 bits or less.
  logic [9:0] length [ROWS];
  logic [9:0] length_sum [ROWS + 1];
  logic [9:0] row_begin [ROWS];
  logic [9:0] row_last_bit [ROWS];
  logic [4:0] start_word [ROWS];
  logic [4:0] start_skip [ROWS];
  logic [4:0] last_word [ROWS];

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      length[r] = {1'b0, tile_low[8 + 9 * r +: 9]};
    end
    length_sum[0] = '0;
    length_sum[1] = length[0];
    length_sum[2] = length[0] + length[1];
    length_sum[3] = length_sum[2] + length[2];
    length_sum[4] = length_sum[2] + (length[2] + length[3]);
    for (int r = 0; r < ROWS; r++) begin
      if (tile_low[0]) begin
        row_begin[r] = 10'(32 + 128 * r);
        row_last_bit[r] = 10'(31 + 128 * (r + 1));
      end else begin
        row_begin[r] = length_sum[r] + 10'd32;
        row_last_bit[r] = length_sum[r + 1] + 10'd31;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int r = 0; r < ROWS; r++) begin
      start_word[r] <= row_begin[r][9:5];
      start_skip[r] <= row_begin[r][4:0];
      last_word[r] <= row_last_bit[r][9:5];
    end
  end

  // Tile sequencing
  logic       tile_ready;
  logic       preloaded;
  logic       last_code;
  logic [3:0] code_index;
  logic [1:0] gap;
  logic [1:0] last_column;
  logic       tile_raw;
  logic [ROWS-1:0] rows_ready;
  tile_info_t tile_info;

  assign tile_ready = tile_full && starts_valid;
  assign last_code = code_index == 4'd15;
  assign advance = decode_active && gap == 2'd0 && &rows_ready;
  assign tile_start = preloaded && (!decode_active || (advance && last_code));
  assign last_column = (window_ox > 4'd8) ? 2'd2 : 2'd1;

  // Decode state
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      decode_active <= 1'b0;
      preloaded <= 1'b0;
      code_index <= '0;
      gap <= '0;
    end else begin
      preloaded <= tile_ready && !tile_start;
      if (tile_start) begin
        decode_active <= 1'b1;
        code_index <= '0;
      end else if (advance) begin
        if (last_code) begin
          decode_active <= 1'b0;
        end
        code_index <= code_index + 4'd1;
      end
      // Hold the next tile row back while the assembled rows drain. With the
      // window words starting at grid column 0, the next tile row's first
      // samples would otherwise reach the assembly buffer before its last
      // row has been written out.
      if (advance && last_code && tile_info.row_end && !window_ox[3]) begin
        gap <= 2'd3;
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (tile_start) begin
      tile_raw <= tile_low[0];
      tile_info.column <= tile_low[2:1];
      tile_info.row <= tile_low[5:3];
      tile_info.row_end <= tile_low[2:1] == last_column || tile_low[6];
      tile_info.window_last <= tile_low[6];
    end
  end

  // Word fetch from the tile register
  function automatic logic [31:0] tile_word(input logic [559:0] bits, input logic [4:0] index);
    logic [31:0] word;
    word = '0;
    for (int k = 0; k < WORDS; k++) begin
      if (index == 5'(k)) begin
        word = bits[16 + 32 * k +: 32];
      end
    end
    return word;
  endfunction

  // Row decoders
  // Each row keeps its next bits in a shift register, so the code length
  // loop is a trailing-zero detect on eight flops and a one-hot select of
  // the shifted bits and of the new bit count. A word is added above the
  // valid bits while at most 40 are held, which keeps 17 or more (the
  // longest code) in every row once a tile is under way. Each row reads its
  // next word from the tile register a cycle ahead into a word flop, so the
  // tile register select and the insert shift fall in different cycles. The
  // next tile's first word is read into a flop of its own in the cycle after
  // its start positions are ready, while the current tile may still be
  // using up its last word.
  localparam int BUFFER = 72;
  localparam int REFILL_LIMIT = BUFFER - 32;
  localparam int LONGEST_CODE = 17;

  logic [BUFFER-1:0] row_bits [ROWS];
  logic [6:0]        row_count [ROWS];
  logic [ROWS-1:0]   row_refill;
  logic [31:0]       row_next_word [ROWS];
  logic [31:0]       row_start_word [ROWS];
  logic [4:0]        row_word [ROWS];
  logic [3:0]        row_zeros [ROWS];

  logic preload;
  logic start_idle;
  logic start_after;

  // Start cases split by whether a code is taken in the same cycle
  assign preload = tile_ready && !preloaded;
  assign start_idle = preloaded && !decode_active;
  assign start_after = preloaded && last_code;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [4:0]        fetch_index;
    logic [31:0]       fetched_word;
    logic              fetch;
    logic              refill;
    logic [6:0]        filled;
    logic [BUFFER-1:0] merged;
    logic [8:0]        first_one;
    logic [8:0]        take_code;
    logic              take_raw;
    logic              hold;
    logic [BUFFER-1:0] next_bits;
    logic [6:0]        next_count;
    logic              next_ready;
    logic              next_refill;

    assign refill = decode_active && row_refill[r];
    assign filled = row_count[r] + (refill ? 7'd32 : 7'd0);
    assign merged = row_bits[r] | (refill ? BUFFER'(row_next_word[r]) << row_count[r][5:0] : '0);

    // Zero run of the next code, m = 8 when the first eight bits are zero
    always_comb begin
      for (int i = 0; i < 8; i++) begin
        first_one[i] = row_bits[r][i] && (row_bits[r][7:0] & 8'((1 << i) - 1)) == 8'd0;
      end
      first_one[8] = row_bits[r][7:0] == 8'd0;
      row_zeros[r] = '0;
      for (int m = 0; m <= 8; m++) begin
        if (first_one[m]) begin
          row_zeros[r] = row_zeros[r] | 4'(m);
        end
      end
    end

    // Next bits and count as one flat one-hot select
    // The code length arrives last, so the start, hold and raw cases are
    // folded into the same AND-OR instead of muxes behind it. The count
    // thresholds (ready for a code, room for a word) are selected the same
    // way and kept in flops, which keeps the compares off the advance path.
    assign hold = !advance && !start_idle;
    assign take_raw = advance && tile_raw && !start_after;
    assign take_code = {9{advance && !tile_raw && !start_after}} & first_one;

    always_comb begin
      next_bits = ({BUFFER{tile_start}} & BUFFER'(row_start_word[r] >> start_skip[r]))
                  | ({BUFFER{hold}} & merged)
                  | ({BUFFER{take_raw}} & (merged >> 8));
      next_count = ({7{tile_start}} & (7'd32 - 7'(start_skip[r])))
                   | ({7{hold}} & filled)
                   | ({7{take_raw}} & (filled - 7'd8));
      next_ready = (tile_start && start_skip[r] <= 5'(32 - LONGEST_CODE))
                   || (hold && filled >= 7'(LONGEST_CODE))
                   || (take_raw && filled >= 7'(LONGEST_CODE + 8));
      next_refill = tile_start
                    || (hold && filled <= 7'(REFILL_LIMIT))
                    || (take_raw && filled <= 7'(REFILL_LIMIT + 8));
      for (int m = 0; m <= 8; m++) begin
        next_bits = next_bits | ({BUFFER{take_code[m]}} & (merged >> (2 * m + 1)));
        next_count = next_count | ({7{take_code[m]}} & (filled - 7'(2 * m + 1)));
        next_ready = next_ready || (take_code[m] && filled >= 7'(LONGEST_CODE + 2 * m + 1));
        next_refill = next_refill || (take_code[m] && filled <= 7'(REFILL_LIMIT + 2 * m + 1));
      end
    end

    always_ff @(posedge core_clk) begin
      row_bits[r] <= next_bits;
    end

    // Word read ahead
    assign fetch_index = preload ? start_word[r] : row_word[r];
    assign fetched_word = tile_word(tile_bits, fetch_index);
    assign fetch = tile_start || (refill && !preloaded && !preload);

    always_ff @(posedge core_clk) begin
      if (fetch) begin
        row_next_word[r] <= fetched_word;
      end
      if (preload) begin
        row_start_word[r] <= fetched_word;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        row_count[r] <= '0;
        rows_ready[r] <= 1'b0;
        row_refill[r] <= 1'b0;
        row_word[r] <= '0;
        row_fetched[r] <= 1'b0;
      end else begin
        row_count[r] <= next_count;
        rows_ready[r] <= next_ready;
        row_refill[r] <= next_refill;
        if (preload || fetch) begin
          row_word[r] <= fetch_index + 5'd1;
        end
        if (preload) begin
          row_fetched[r] <= start_word[r] == last_word[r];
        end else if (fetch && row_word[r] == last_word[r]) begin
          row_fetched[r] <= 1'b1;
        end
      end
    end
  end

  // Stage 1: code value
  logic        value_valid;
  logic        value_raw;
  logic [3:0]  value_column;
  tile_info_t  value_info;
  logic [16:0] value_code [ROWS];
  logic [3:0]  value_zeros [ROWS];
  logic [7:0]  residual [ROWS];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= advance;
    end
  end

  always_ff @(posedge core_clk) begin
    value_raw <= tile_raw;
    value_column <= code_index;
    value_info <= tile_info;
    for (int r = 0; r < ROWS; r++) begin
      value_code[r] <= row_bits[r][16:0];
      value_zeros[r] <= row_zeros[r];
    end
  end

  // The m + 1 bits after the zero run are k + 1, most significant first
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      logic [8:0] code_number;
      code_number = '0;
      for (int m = 0; m <= 8; m++) begin
        if (value_zeros[r] == 4'(m)) begin
          for (int i = 0; i <= 8; i++) begin
            if (i <= m) begin
              code_number[i] = value_code[r][2 * m - i];
            end
          end
        end
      end
      if (value_raw) begin
        residual[r] = value_code[r][7:0];
      end else if (code_number[0]) begin
        residual[r] = 8'd0 - code_number[8:1];
      end else begin
        residual[r] = code_number[8:1];
      end
    end
  end

  // Stage 2: prediction
  logic       predict_valid;
  logic       predict_raw;
  logic [3:0] predict_column;
  tile_info_t predict_info;
  logic [7:0] predict_residual [ROWS];
  logic [7:0] sample [ROWS];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      predict_valid <= 1'b0;
    end else begin
      predict_valid <= value_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    predict_raw <= value_raw;
    predict_column <= value_column;
    predict_info <= value_info;
    for (int r = 0; r < ROWS; r++) begin
      predict_residual[r] <= residual[r];
    end
  end

  // Stage 3: assembly
  logic       assemble_valid;
  logic [3:0] assemble_column;
  tile_info_t assemble_info;
  logic [7:0] assemble_sample [ROWS];

  // Column 0 takes the sample above
  // Each row's first sample is summed on its own (128 plus the residuals of
  // column 0 down to that row) to avoid a ripple through four adders.
  always_comb begin
    logic [7:0] column_sum [ROWS];
    column_sum[0] = 8'd128 + predict_residual[0];
    column_sum[1] = 8'd128 + predict_residual[0] + predict_residual[1];
    column_sum[2] = 8'd128 + predict_residual[0] + predict_residual[1] + predict_residual[2];
    column_sum[3] = 8'd128 + predict_residual[0] + predict_residual[1] + predict_residual[2]
                    + predict_residual[3];
    for (int r = 0; r < ROWS; r++) begin
      if (predict_raw) begin
        sample[r] = predict_residual[r];
      end else if (predict_column == 4'd0) begin
        sample[r] = column_sum[r];
      end else begin
        sample[r] = assemble_sample[r] + predict_residual[r];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      assemble_valid <= 1'b0;
    end else begin
      assemble_valid <= predict_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    assemble_column <= predict_column;
    assemble_info <= predict_info;
    if (predict_valid) begin
      for (int r = 0; r < ROWS; r++) begin
        assemble_sample[r] <= sample[r];
      end
    end
  end

  // Row assembly buffer, one clock gate per pixel column
  logic [6:0]  word_pixel;
  logic        pixel_stored;
  logic [31:0] assembly [32];

  assign word_pixel = {1'b0, assemble_info.column, assemble_column} - (window_ox[3] ? 7'd8 : 7'd0);
  assign pixel_stored = assemble_valid && !word_pixel[6] && !word_pixel[5];

  for (genvar p = 0; p < 32; p++) begin : g_pixel
    logic        pixel_clock;
    logic [31:0] column_samples;

    fme_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (pixel_stored && word_pixel[4:0] == 5'(p)),
      .test_enable (scan_en),
      .gated_clock (pixel_clock)
    );

    always_ff @(posedge pixel_clock) begin
      column_samples <= {assemble_sample[3], assemble_sample[2], assemble_sample[1], assemble_sample[0]};
    end

    assign assembly[p] = column_samples;
  end

  // Row write-out after the last tile of a tile row
  logic       writeout_trigger;
  logic       writeout_active;
  logic [1:0] writeout_index;
  logic       writeout_window_last;
  logic [5:0] writeout_window_row;

  assign writeout_trigger = assemble_valid && assemble_column == 4'd15 && assemble_info.row_end;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      writeout_active <= 1'b0;
      writeout_index <= '0;
      window_done <= 1'b0;
    end else begin
      window_done <= writeout_active && writeout_index == 2'd3 && writeout_window_last;
      if (writeout_trigger) begin
        writeout_active <= 1'b1;
        writeout_index <= '0;
      end else if (writeout_active) begin
        writeout_index <= writeout_index + 2'd1;
        if (writeout_index == 2'd3) begin
          writeout_active <= 1'b0;
        end
      end
    end
  end

  // Window row of the grid row, rows outside 0 to 23 are dropped
  always_ff @(posedge core_clk) begin
    if (writeout_trigger) begin
      writeout_window_row <= {1'b0, assemble_info.row, 2'b00} - {4'b0000, window_oy};
      writeout_window_last <= assemble_info.window_last;
    end else if (writeout_active) begin
      writeout_window_row <= writeout_window_row + 6'd1;
    end
  end

  assign write_valid = writeout_active && !writeout_window_row[5] && writeout_window_row[4:0] <= 5'd23;
  assign write_row = writeout_window_row[4:0];
  assign write_window = window_select;

  // Row select as an AND-OR, which maps to fewer cells than a mux tree
  always_comb begin
    write_data = '0;
    for (int p = 0; p < 32; p++) begin
      for (int r = 0; r < ROWS; r++) begin
        write_data[8 * p +: 8] = write_data[8 * p +: 8] | ({8{writeout_index == 2'(r)}} & assembly[p][8 * r +: 8]);
      end
    end
  end

  assign idle = !tile_full && load_beat == 2'd0 && !decode_active && !value_valid && !predict_valid
                && !assemble_valid && !writeout_active && !window_done;

endmodule
