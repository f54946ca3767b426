// Lane BIST unit testbench
`timescale 1ns / 1ps

module lane_bist_tb;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;

  logic         bist_start;
  logic         bist_algorithm;
  logic         bist_done;
  logic [5:0]   bist_fail;
  logic         bist_select;
  logic         window_bist_enable;
  logic         window_bist_write_enable;
  logic [5:0]   window_bist_address;
  logic [255:0] window_bist_write_data;
  logic         source_bist_enable;
  logic         source_bist_write_enable;
  logic [6:0]   source_bist_address;
  logic [63:0]  source_bist_write_data;
  logic [255:0] window_read_data [4];
  logic [63:0]  source_read_data [2];
  logic [255:0] read_data_even;
  logic [255:0] read_data_odd;

  lane_bist u_bist (
    .core_clk                 (core_clk),
    .core_rst_n               (core_rst_n),
    .bist_start               (bist_start),
    .bist_algorithm           (bist_algorithm),
    .bist_done                (bist_done),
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
    .window_read_data0        (window_read_data[0]),
    .window_read_data1        (window_read_data[1]),
    .window_read_data2        (window_read_data[2]),
    .window_read_data3        (window_read_data[3]),
    .source_read_data0        (source_read_data[0]),
    .source_read_data1        (source_read_data[1])
  );

  lane_window_banks u_banks (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .write_valid       (1'b0),
    .write_window      (1'b0),
    .write_row         (5'd0),
    .write_data        (256'd0),
    .read_enable       (1'b0),
    .read_window       (1'b0),
    .read_address_even (6'd0),
    .read_address_odd  (6'd0),
    .read_data_even    (read_data_even),
    .read_data_odd     (read_data_odd),
    .bist_select       (bist_select),
    .bist_enable       (window_bist_enable),
    .bist_write_enable (window_bist_write_enable),
    .bist_address      (window_bist_address),
    .bist_write_data   (window_bist_write_data),
    .bank_read_data0   (window_read_data[0]),
    .bank_read_data1   (window_read_data[1]),
    .bank_read_data2   (window_read_data[2]),
    .bank_read_data3   (window_read_data[3])
  );

  for (genvar s = 0; s < 2; s++) begin : g_source
    fme_sram_128x64 u_sram (
      .clock             (core_clk),
      .enable            (1'b0),
      .write_enable      (1'b0),
      .address           (7'd0),
      .write_data        (64'd0),
      .read_data         (source_read_data[s]),
      .bist_select       (bist_select),
      .bist_enable       (source_bist_enable),
      .bist_write_enable (source_bist_write_enable),
      .bist_address      (source_bist_address),
      .bist_write_data   (source_bist_write_data)
    );
  end

  int errors = 0;

  // Run one algorithm and check the fail bits
  task automatic run(input logic algorithm, input logic [5:0] expected, input int cycles);
    int count;
    @(posedge core_clk);
    #0.1;
    bist_start = 1'b1;
    bist_algorithm = algorithm;
    @(posedge core_clk);
    #0.1;
    bist_start = 1'b0;
    if (bist_done) begin
      $display("ERROR done still high after start");
      errors++;
    end
    count = 1;
    while (!bist_done && count < 4 * cycles) begin
      @(posedge core_clk);
      #0.1;
      count++;
    end
    if (!bist_done) begin
      $display("ERROR algorithm %0d: no done after %0d cycles", algorithm, count);
      errors++;
    end else if (bist_fail !== expected) begin
      $display("ERROR algorithm %0d: fail bits %b, expected %b", algorithm, bist_fail, expected);
      errors++;
    end else begin
      $display("algorithm %0d: done after %0d cycles, fail bits %b", algorithm, count, bist_fail);
    end
    if (count > cycles + 4) begin
      $display("ERROR algorithm %0d took %0d cycles, expected about %0d", algorithm, count, cycles);
      errors++;
    end
  endtask

  initial begin
    logic [5:0] expected;
    if (!$value$plusargs("expect_fail=%b", expected)) begin
      expected = '0;
    end
    bist_start = 1'b0;
    bist_algorithm = 1'b0;
    repeat (3) @(posedge core_clk);
    #0.1;
    if (bist_done !== 1'b0 || bist_fail !== 6'd0 || bist_select !== 1'b0) begin
      $display("ERROR BIST outputs not cleared in reset");
      errors++;
    end
    core_rst_n = 1'b1;

    // March C- is ten operations a word, solid is four
    run(1'b0, expected, 10 * 128);
    run(1'b1, expected, 4 * 128);
    run(1'b0, expected, 10 * 128);

    if (errors == 0) begin
      $display("PASS lane_bist: expected fail bits %b", expected);
    end else begin
      $display("FAIL lane_bist: %0d errors", errors);
    end
    $finish;
  end

endmodule
