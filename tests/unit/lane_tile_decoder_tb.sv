// Tile decoder unit testbench
`timescale 1ns / 1ps

module lane_tile_decoder_tb;

  localparam int MAX_WINDOWS = 32;
  localparam int MAX_BEATS = MAX_WINDOWS * 63;
  localparam int TIMEOUT = 100000;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;

  // Vectors
  logic [31:0]  params [MAX_WINDOWS];
  logic [256:0] beats [MAX_BEATS];
  logic [255:0] words [MAX_WINDOWS * 24];
  logic [31:0]  masks [MAX_WINDOWS];
  logic [31:0]  count [2];

  // Lane input
  logic         tile_valid;
  logic         tile_last;
  logic [255:0] tile_data;
  logic         tile_credit;

  // FIFO to decoder
  logic         head_valid;
  logic         head_last;
  logic [255:0] head_data;
  logic         head_pop;

  // Window control
  logic         window_valid;
  logic         window_select;
  logic [3:0]   window_ox;
  logic [1:0]   window_oy;
  logic         window_done;
  logic         decoder_idle;

  // Bank ports
  logic         write_valid;
  logic         write_window;
  logic [4:0]   write_row;
  logic [255:0] write_data;
  logic         read_enable;
  logic         read_window;
  logic [5:0]   read_address_even;
  logic [5:0]   read_address_odd;
  logic [255:0] read_data_even;
  logic [255:0] read_data_odd;
  logic [255:0] bank_read_data [4];

  lane_tile_fifo u_fifo (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (1'b0),
    .tile_valid  (tile_valid),
    .tile_last   (tile_last),
    .tile_data   (tile_data),
    .tile_credit (tile_credit),
    .head_valid  (head_valid),
    .head_last   (head_last),
    .head_data   (head_data),
    .head_pop    (head_pop)
  );

  lane_tile_decoder u_decoder (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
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

  lane_window_banks u_banks (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .write_valid       (write_valid),
    .write_window      (write_window),
    .write_row         (write_row),
    .write_data        (write_data),
    .read_enable       (read_enable),
    .read_window       (read_window),
    .read_address_even (read_address_even),
    .read_address_odd  (read_address_odd),
    .read_data_even    (read_data_even),
    .read_data_odd     (read_data_odd),
    .bist_select       (1'b0),
    .bist_enable       (1'b0),
    .bist_write_enable (1'b0),
    .bist_address      (6'd0),
    .bist_write_data   (256'd0),
    .bank_read_data0   (bank_read_data[0]),
    .bank_read_data1   (bank_read_data[1]),
    .bank_read_data2   (bank_read_data[2]),
    .bank_read_data3   (bank_read_data[3])
  );

  int windows;
  int total_beats;
  int errors = 0;
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Beat feeder on credits, with random idle cycles in the second half
  int credits = 0;
  int credit_pulses = 0;
  int sent = 0;

  always @(posedge core_clk) begin
    if (tile_credit) begin
      credit_pulses <= credit_pulses + 1;
    end
  end

  initial begin
    tile_valid = 1'b0;
    tile_last = 1'b0;
    tile_data = '0;
    wait (core_rst_n);
    forever begin
      @(posedge core_clk);
      #0.1;
      credits = credits + int'(tile_credit);
      tile_valid = 1'b0;
      if (sent < total_beats && credits > 0 && ($urandom % 4 != 0 || sent < total_beats / 2)) begin
        tile_valid = 1'b1;
        tile_last = beats[sent][256];
        tile_data = beats[sent][255:0];
        credits = credits - 1;
        sent = sent + 1;
      end
    end
  end

  // Window offers, one after another on window_done
  int offered = 0;
  int started [MAX_WINDOWS];
  int finished [MAX_WINDOWS];

  task automatic offer(input int index);
    window_valid = index < windows;
    window_select = index[0];
    window_ox = params[index][3:0];
    window_oy = params[index][5:4];
    started[index] = cycle;
  endtask

  // Read back and compare one window
  task automatic check_window(input int index);
    logic [255:0] expected;
    logic [255:0] got;
    int pixel_errors;
    pixel_errors = 0;
    for (int pair = 0; pair < 12; pair++) begin
      @(posedge core_clk);
      #0.1;
      read_enable = 1'b1;
      read_window = index[0];
      read_address_even = 6'(pair);
      read_address_odd = 6'(pair);
      @(posedge core_clk);
      #0.1;
      read_enable = 1'b0;
      for (int half = 0; half < 2; half++) begin
        expected = words[24 * index + 2 * pair + half];
        got = half ? read_data_odd : read_data_even;
        for (int p = 0; p < 32; p++) begin
          if (masks[index][p] && got[8 * p +: 8] !== expected[8 * p +: 8]) begin
            if (pixel_errors < 8) begin
              $display("ERROR window %0d row %0d pixel %0d: %h, expected %h",
                       index, 2 * pair + half, p, got[8 * p +: 8], expected[8 * p +: 8]);
            end
            pixel_errors++;
          end
        end
      end
    end
    errors += pixel_errors;
    $display("window %0d: ox %0d oy %0d, %0d cycles, %0s", index, params[index][3:0],
             params[index][5:4], finished[index] - started[index],
             masks[index] == 0 ? "not checked" : pixel_errors ? "FAIL" : "ok");
  endtask

  initial begin
    $readmemh("vectors/count.hex", count);
    windows = count[0];
    total_beats = count[1];
    $readmemh("vectors/params.hex", params, 0, windows - 1);
    $readmemh("vectors/beats.hex", beats, 0, total_beats - 1);
    $readmemh("vectors/words.hex", words, 0, 24 * windows - 1);
    $readmemh("vectors/masks.hex", masks, 0, windows - 1);
    $display("%0d windows, %0d beats", windows, total_beats);

    window_valid = 1'b0;
    window_select = 1'b0;
    window_ox = '0;
    window_oy = '0;
    read_enable = 1'b0;
    read_window = 1'b0;
    read_address_even = '0;
    read_address_odd = '0;

    repeat (4) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    repeat (12) @(posedge core_clk);
    #0.1;
    if (credit_pulses != 8) begin
      $display("ERROR %0d initial tile credits, expected 8", credit_pulses);
      errors++;
    end

    offer(0);
    for (int index = 0; index < windows; index++) begin
      do begin
        @(posedge core_clk);
        #0.1;
      end while (!window_done);
      finished[index] = cycle;
      offer(index + 1);
      check_window(index);
    end

    repeat (8) @(posedge core_clk);
    if (!decoder_idle || head_valid) begin
      $display("ERROR decoder not idle at the end");
      errors++;
    end
    if (credit_pulses != 8 + total_beats) begin
      $display("ERROR %0d tile credits for %0d beats, expected %0d", credit_pulses, total_beats,
               8 + total_beats);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS lane_tile_decoder: %0d windows", windows);
    end else begin
      $display("FAIL lane_tile_decoder: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(TIMEOUT);
    $display("FAIL lane_tile_decoder: timeout");
    $finish;
  end

endmodule
