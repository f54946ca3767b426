// Lane smoke testbench
`timescale 1ns / 1ps

module fme_lane_smoke_tb;

  localparam int MAX_BLOCKS = 64;
  localparam int MAX_TILE_BEATS = 64 * 63;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;

  // Vectors
  logic [71:0]  descriptors [MAX_BLOCKS];
  logic [127:0] sources [MAX_BLOCKS * 16];
  logic [256:0] tiles [MAX_TILE_BEATS];
  logic [63:0]  results [MAX_BLOCKS];
  logic [31:0]  counts [2];

  // Lane ports
  logic         tile_valid;
  logic         tile_last;
  logic [255:0] tile_data;
  logic         tile_credit;
  logic         feed_valid;
  logic         feed_desc;
  logic [127:0] feed_data;
  logic         feed_src_credit;
  logic         feed_desc_credit;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_credit;
  logic         bist_start;
  logic         bist_algorithm;
  logic         bist_done;
  logic [5:0]   bist_fail;
  logic         bist_idle;
  logic [7:0]   scan_out;

  fme_lane u_lane (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .tile_valid       (tile_valid),
    .tile_last        (tile_last),
    .tile_data        (tile_data),
    .tile_credit      (tile_credit),
    .feed_valid       (feed_valid),
    .feed_desc        (feed_desc),
    .feed_data        (feed_data),
    .feed_src_credit  (feed_src_credit),
    .feed_desc_credit (feed_desc_credit),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_credit       (res_credit),
    .bist_start       (bist_start),
    .bist_algorithm   (bist_algorithm),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_idle        (bist_idle),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );

  // Credits seen from the lane
  int tile_credits = 0;
  int source_credits = 0;
  int descriptor_credits = 0;
  int tile_credit_total = 0;
  int source_credit_total = 0;
  int descriptor_credit_total = 0;
  int cycle = 0;

  always_ff @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (tile_credit) begin
      tile_credit_total <= tile_credit_total + 1;
    end
    if (feed_src_credit) begin
      source_credit_total <= source_credit_total + 1;
    end
    if (feed_desc_credit) begin
      descriptor_credit_total <= descriptor_credit_total + 1;
    end
  end

  // Drive stimulus shortly after the edge, so that flops behind clock gates
  // sample it like flops on the free-running clock
  task automatic tick();
    @(posedge core_clk);
    #0.1;
  endtask

  // Results and result credits
  int blocks;
  int tile_beats;
  int received = 0;
  int errors = 0;
  int last_result_cycle = -1;
  int longest_interval = 0;
  int shortest_interval = 1 << 30;
  int credit_delay [$];
  int result_credit_delay = 3;
  int feed_gap = 0;
  int tile_gap = 0;

  int credits_given = 0;

  always_ff @(posedge core_clk) begin
    if (res_credit) begin
      credits_given <= credits_given + 1;
    end
    if (res_valid) begin
      if (received >= credits_given) begin
        errors++;
        $display("ERROR result %0d sent without a result credit", received);
      end
      if (res_data !== results[received]) begin
        errors++;
        $display("ERROR result %0d: %h, expected %h", received, res_data, results[received]);
      end else begin
        $display("  result %0d at cycle %0d: %h", received, cycle, res_data);
      end
      if (last_result_cycle >= 0 && received >= 2) begin
        if (cycle - last_result_cycle > longest_interval) begin
          longest_interval = cycle - last_result_cycle;
        end
        if (cycle - last_result_cycle < shortest_interval) begin
          shortest_interval = cycle - last_result_cycle;
        end
      end
      last_result_cycle = cycle;
      received++;
      credit_delay.push_back(cycle + result_credit_delay);
    end
  end

  initial begin
    res_credit = 1'b0;
    wait (core_rst_n);
    repeat (3) tick();
    repeat (2) begin
      res_credit = 1'b1;
      tick();
    end
    res_credit = 1'b0;
    forever begin
      tick();
      res_credit = 1'b0;
      if (credit_delay.size() != 0 && credit_delay[0] <= cycle) begin
        void'(credit_delay.pop_front());
        res_credit = 1'b1;
      end
    end
  end

  // Tile driver, one beat per credit
  initial begin
    int beat;
    tile_valid = 1'b0;
    tile_last = 1'b0;
    tile_data = '0;
    beat = 0;
    wait (core_rst_n);
    forever begin
      tick();
      tile_valid = 1'b0;
      if (beat < tile_beats && tile_credit_total - beat > 0) begin
        tile_valid = 1'b1;
        tile_last = tiles[beat][256];
        tile_data = tiles[beat][255:0];
        beat++;
        repeat (tile_gap) begin
          tick();
          tile_valid = 1'b0;
        end
      end
    end
  end

  // Feed driver, descriptors ahead of source beats
  initial begin
    int descriptor;
    int source;
    feed_valid = 1'b0;
    feed_desc = 1'b0;
    feed_data = '0;
    descriptor = 0;
    source = 0;
    wait (core_rst_n);
    forever begin
      tick();
      feed_valid = 1'b0;
      if (descriptor < blocks && descriptor_credit_total - descriptor > 0) begin
        feed_valid = 1'b1;
        feed_desc = 1'b1;
        feed_data = {56'd0, descriptors[descriptor]};
        descriptor++;
      end else if (source < 16 * blocks && source_credit_total - source > 0) begin
        feed_valid = 1'b1;
        feed_desc = 1'b0;
        feed_data = sources[source];
        source++;
        repeat (feed_gap) begin
          tick();
          feed_valid = 1'b0;
        end
      end
    end
  end

  initial begin
    $readmemh("smoke/descriptors.hex", descriptors);
    $readmemh("smoke/sources.hex", sources);
    $readmemh("smoke/tiles.hex", tiles);
    $readmemh("smoke/results.hex", results);
    $readmemh("smoke/counts.hex", counts);
    blocks = int'(counts[0]);
    tile_beats = int'(counts[1]);
    bist_start = 1'b0;
    bist_algorithm = 1'b0;
    void'($value$plusargs("result_credit_delay=%d", result_credit_delay));
    void'($value$plusargs("feed_gap=%d", feed_gap));
    void'($value$plusargs("tile_gap=%d", tile_gap));
    $display("fme_lane smoke: %0d macroblocks, %0d tile beats", blocks, tile_beats);

    // Reset, with every credit output low
    repeat (4) begin
      tick();
      if (tile_credit || feed_src_credit || feed_desc_credit || res_valid || bist_done) begin
        errors++;
        $display("ERROR credit or valid output high in reset");
      end
    end
    core_rst_n = 1'b1;

    // Sustained traffic
    fork
      begin
        wait (received == blocks);
      end
      begin
        repeat (2000 * blocks + 5000) tick();
        errors++;
        $display("ERROR timeout with %0d of %0d results", received, blocks);
      end
    join_any
    disable fork;
    repeat (20) tick();
    $display("initial and returned credits: tile %0d, source %0d, descriptor %0d",
             tile_credit_total, source_credit_total, descriptor_credit_total);
    if (tile_credit_total != tile_beats + 8 || source_credit_total != 16 * blocks + 4
        || descriptor_credit_total != blocks + 4) begin
      errors++;
      $display("ERROR credit totals");
    end
    if (!bist_idle) begin
      errors++;
      $display("ERROR bist_idle low after the last result");
    end
    $display("FIGURE mb_cycles %0d", longest_interval);
    $display("cycles between results from the third on: %0d to %0d", shortest_interval, longest_interval);

    // Memory BIST on the idle lane
    for (int algorithm = 0; algorithm < 2; algorithm++) begin
      bist_algorithm = 1'(algorithm);
      bist_start = 1'b1;
      tick();
      bist_start = 1'b0;
      while (!bist_done) begin
        tick();
      end
      $display("BIST algorithm %0d done at cycle %0d, fail bits %b", algorithm, cycle, bist_fail);
      if (bist_fail != 6'd0) begin
        errors++;
      end
    end

    if (errors == 0 && received == blocks) begin
      $display("PASS fme_lane_smoke_tb: %0d results", received);
    end else begin
      $display("FAIL fme_lane_smoke_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
