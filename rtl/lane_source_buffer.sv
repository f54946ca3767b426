// Source block buffer
module lane_source_buffer (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  output logic         source_credit,

  input  logic         block_claim,
  output logic         block_ready,
  input  logic         block_release,
  input  logic         read_enable,
  input  logic [3:0]   read_row,
  input  logic         read_half,
  output logic [63:0]  read_samples,
  output logic         idle,

  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write_enable,
  input  logic [6:0]   bist_address,
  input  logic [63:0]  bist_write_data,
  output logic [63:0]  bank_read_data0,
  output logic [63:0]  bank_read_data1
);

  // Buffer input beats
  logic [127:0] beat [4];
  logic [1:0]   fifo_write;
  logic [1:0]   fifo_read;
  logic [2:0]   fifo_count;
  logic         fifo_pop;
  logic [2:0]   credits_owed;

  for (genvar i = 0; i < 4; i++) begin : g_beat
    logic         beat_clock;
    logic [127:0] pixels;

    fme_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (beat_valid && fifo_write == 2'(i)),
      .test_enable (scan_en),
      .gated_clock (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      pixels <= beat_data;
    end

    assign beat[i] = pixels;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fifo_write <= 2'd0;
      fifo_read <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (beat_valid) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(beat_valid) - 3'(fifo_pop);
    end
  end

  // Return credits, four after reset and one per beat written
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credits_owed <= 3'd4;
      source_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + 3'(fifo_pop) - 3'(credits_owed != 3'd0);
      source_credit <= credits_owed != 3'd0;
    end
  end

  // Count blocks
  // Up to four blocks are held, in slots 0 to 3, from the first write of a
  // block to the release of its reads.
  logic [2:0] write_block;
  logic [2:0] claim_count;
  logic [2:0] release_count;
  logic [3:0] write_row;
  logic       slot_free;
  logic       head_valid;
  logic       read_bank;

  assign slot_free = 3'(write_block - release_count) != 3'd4;
  assign head_valid = fifo_count != 3'd0 && slot_free;
  assign block_ready = write_block != claim_count;

  // Split each row across the banks
  // Half h of row r is in bank r[0] ^ h. The passes read the halves of
  // successive rows in turn and turn round on one row, so the read moves to
  // the other bank every cycle, and each half of a beat is written in a
  // cycle in which its bank is not read.
  assign read_bank = read_row[0] ^ read_half;

  logic [1:0] half_written;
  logic [1:0] half_go;
  logic [1:0] half_bank;

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_bank[h] = write_row[0] ^ 1'(h);
    assign half_go[h] = head_valid && !half_written[h] && !(read_enable && read_bank == half_bank[h]);
  end

  assign fifo_pop = head_valid && (half_written[0] || half_go[0]) && (half_written[1] || half_go[1]);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_block <= 3'd0;
      claim_count <= 3'd0;
      release_count <= 3'd0;
      write_row <= 4'd0;
      half_written <= 2'b00;
    end else begin
      if (fifo_pop) begin
        half_written <= 2'b00;
      end else begin
        half_written <= half_written | half_go;
      end
      if (fifo_pop) begin
        write_row <= write_row + 4'd1;
      end
      if (fifo_pop && write_row == 4'd15) begin
        write_block <= write_block + 3'd1;
      end
      if (block_claim) begin
        claim_count <= claim_count + 3'd1;
      end
      if (block_release) begin
        release_count <= release_count + 3'd1;
      end
    end
  end

  // Write and read the SRAMs
  // A bank takes a write only in a cycle in which it is not read, because
  // the SRAMs are single-port.
  logic [63:0] bank_data [2];
  logic [6:0]  write_address;
  logic [6:0]  read_address;

  assign write_address = {1'b0, write_block[1:0], write_row};
  assign read_address = {1'b0, release_count[1:0], read_row};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        write_hit;
    logic        read_hit;
    logic [63:0] write_word;

    assign write_hit = half_go[0] && half_bank[0] == 1'(b) || half_go[1] && half_bank[1] == 1'(b);
    assign read_hit = read_enable && read_bank == 1'(b);
    assign write_word = half_bank[0] == 1'(b) ? beat[fifo_read][63:0] : beat[fifo_read][127:64];

    fme_sram_128x64 u_sram (
      .clock             (core_clk),
      .enable            (write_hit || read_hit),
      .write_enable      (write_hit),
      .address           (write_hit ? write_address : read_address),
      .write_data        (write_word),
      .read_data         (bank_data[b]),
      .bist_select       (bist_select),
      .bist_enable       (bist_enable),
      .bist_write_enable (bist_write_enable),
      .bist_address      (bist_address),
      .bist_write_data   (bist_write_data)
    );
  end

  assign bank_read_data0 = bank_data[0];
  assign bank_read_data1 = bank_data[1];

  // Register the read data
  logic read_pending;
  logic read_pending_bank;
  logic read_clock;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge core_clk) begin
    read_pending_bank <= read_bank;
  end

  fme_clock_gate u_read_gate (
    .clock       (core_clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_samples <= read_pending_bank ? bank_data[1] : bank_data[0];
  end

  assign idle = fifo_count == 3'd0 && write_row == 4'd0 && write_block == release_count;

endmodule
