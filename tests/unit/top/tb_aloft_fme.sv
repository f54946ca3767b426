// Top-level unit test
`timescale 1ps / 1ps

module tb_aloft_fme;

  localparam int CORE_HALF = 463;
  localparam int FABRIC_HALF = 1250;
  localparam int LAMBDA_RESET = 4;

  localparam logic [31:0] ADDRESS_ID = 32'h00;
  localparam logic [31:0] ADDRESS_LAMBDA = 32'h04;
  localparam logic [31:0] ADDRESS_STATUS = 32'h08;
  localparam logic [31:0] ADDRESS_ORDER_ERRORS = 32'h0C;
  localparam logic [31:0] ADDRESS_RESULT_COUNT = 32'h10;
  localparam logic [31:0] ADDRESS_TILE_BEATS = 32'h14;
  localparam logic [31:0] ADDRESS_TILE_STALLS = 32'h18;
  localparam logic [31:0] ADDRESS_MBIST_CTRL = 32'h1C;
  localparam logic [31:0] ADDRESS_MBIST_FAIL0 = 32'h20;
  localparam logic [31:0] ADDRESS_MBIST_FAIL1 = 32'h24;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fabric_rst_n = 1'b1;
  logic         w_tile_valid = 1'b0;
  logic         w_tile_ready;
  logic [255:0] w_tile_data = '0;
  logic [2:0]   w_tile_lane = '0;
  logic         w_tile_last = 1'b0;
  logic         w_src_valid = 1'b0;
  logic         w_src_ready;
  logic [127:0] w_src_data = '0;
  logic         w_desc_valid = 1'b0;
  logic         w_desc_ready;
  logic [63:0]  w_desc_data = '0;
  logic         e_res_valid;
  logic         e_res_ready = 1'b1;
  logic [63:0]  e_res_data;
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [32:0]  scan_in = '0;
  logic [32:0]  scan_out;

  aloft_fme dut (.*);

  always #CORE_HALF core_clk = ~core_clk;
  always #FABRIC_HALF fabric_clk = ~fabric_clk;

  // Bookkeeping
  int errors = 0;
  int core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL  %0t ps: %s", $time, message);
    end
  endtask

  // West traffic queues
  typedef struct {
    logic [255:0] data;
    logic [2:0]   lane;
    logic         last;
  } tile_beat_t;

  typedef struct {
    logic [63:0] descriptor;
    int          lambda;
  } expected_t;

  logic [63:0]  descriptor_queue [$];
  logic [127:0] source_queue [$];
  tile_beat_t   tile_queue [$];
  expected_t    expected_queue [$];
  logic [63:0]  open_batch [$];
  int           open_batch_lane;

  bit  descriptor_fire;
  bit  source_fire;
  bit  tile_fire;
  bit  result_fire;
  bit  west_drive = 1'b1;
  bit  hold_tiles = 1'b0;
  bit  random_ready = 1'b0;
  int  descriptor_count;
  int  results_seen;
  int  results_total;
  int  tile_beats_seen;
  int  tile_stalls_seen;
  int  corrupt_tiles;
  int  probe_tile_accept = 0;
  int  probe_tile_bus = 0;
  int  probe_lane_result = 0;
  int  probe_east = 0;
  bit  probe_armed = 1'b0;
  int  lambda_current = LAMBDA_RESET;
  int  lambda_pending;
  int  lambda_apply_edge = -1;

  // Drive at the falling edge from the queues
  always @(negedge core_clk) begin
    if (descriptor_fire) begin
      void'(descriptor_queue.pop_front());
    end
    if (source_fire) begin
      void'(source_queue.pop_front());
    end
    if (tile_fire) begin
      void'(tile_queue.pop_front());
    end
    w_desc_valid = west_drive && descriptor_queue.size() > 0;
    if (w_desc_valid) begin
      w_desc_data = descriptor_queue[0];
    end
    w_src_valid = west_drive && source_queue.size() > 0;
    if (w_src_valid) begin
      w_src_data = source_queue[0];
    end
    w_tile_valid = west_drive && !hold_tiles && tile_queue.size() > 0;
    if (w_tile_valid) begin
      w_tile_data = tile_queue[0].data;
      w_tile_lane = tile_queue[0].lane;
      w_tile_last = tile_queue[0].last;
    end
    if (random_ready) begin
      e_res_ready = ($urandom_range(0, 2) != 0);
    end else begin
      e_res_ready = 1'b1;
    end
  end

  // Expected tile lanes of a closed batch
  function automatic void queue_batch_tiles(input logic [63:0] batch [$], input int first_lane);
    int order [$];
    int count [8];
    int lanes [$];
    for (int index = 0; index < batch.size(); index++) begin
      int position = order.size();
      for (int other = order.size() - 1; other >= 0; other--) begin
        logic signed [13:0] y_new = batch[index][51:38];
        logic signed [13:0] x_new = batch[index][37:24];
        logic signed [13:0] y_old = batch[order[other]][51:38];
        logic signed [13:0] x_old = batch[order[other]][37:24];
        if (y_old > y_new || (y_old == y_new && x_old > x_new)) begin
          position = other;
        end
      end
      order.insert(position, index);
    end
    for (int index = 0; index < batch.size(); index++) begin
      int mv_x = int'(signed'(batch[index][11:0]));
      int mv_y = int'(signed'(batch[index][23:12]));
      int offset_x = ((mv_x - 4) % 16 + 16) % 16;
      int offset_y = (mv_y % 4 + 4) % 4;
      count[index] = ((offset_x > 8) ? 3 : 2) * ((offset_y > 0) ? 7 : 6);
    end
    for (int round = 0; round < 21; round++) begin
      foreach (order[rank]) begin
        if (count[order[rank]] > round) begin
          lanes.push_back((first_lane + order[rank]) % 8);
        end
      end
    end
    foreach (lanes[tile]) begin
      int beats = 1 + (tile % 3);
      for (int beat = 0; beat < beats; beat++) begin
        tile_beat_t item;
        item.data = {8{$urandom()}};
        item.lane = 3'(lanes[tile]);
        if (corrupt_tiles > 0 && tile == 5) begin
          item.lane = 3'(lanes[tile] + 1);
        end
        item.last = (beat == beats - 1);
        tile_queue.push_back(item);
      end
    end
    if (corrupt_tiles > 0) begin
      corrupt_tiles--;
    end
  endfunction

  // Sample just before each rising edge
  always @(negedge core_clk) begin
    #(CORE_HALF - 2);
    descriptor_fire = w_desc_valid & w_desc_ready;
    source_fire = w_src_valid & w_src_ready;
    tile_fire = w_tile_valid & w_tile_ready;
    result_fire = e_res_valid & e_res_ready;

    // Take of a configuration word: new lambda from the fourth edge on
    if (dut.u_config_crossing.capture) begin
      lambda_pending = int'(dut.u_config_crossing.held_lambda);
      lambda_apply_edge = core_cycle + 1 + 4;
    end
    if (lambda_apply_edge >= 0 && core_cycle + 1 >= lambda_apply_edge) begin
      lambda_current = lambda_pending;
      lambda_apply_edge = -1;
    end

    if (descriptor_fire) begin
      expected_t item;
      item.descriptor = w_desc_data;
      item.lambda = lambda_current;
      expected_queue.push_back(item);
      if (open_batch.size() == 0) begin
        open_batch_lane = descriptor_count % 8;
      end
      open_batch.push_back(w_desc_data);
      descriptor_count++;
      if (w_desc_data[52] || open_batch.size() == 8) begin
        queue_batch_tiles(open_batch, open_batch_lane);
        open_batch.delete();
      end
    end
    if (tile_fire) begin
      tile_beats_seen++;
      if (probe_tile_accept < 0) begin
        probe_tile_accept = core_cycle + 1;
      end
    end
    if (probe_tile_accept >= 0 && probe_tile_bus < 0 && dut.lane_tile_valid != 8'd0) begin
      probe_tile_bus = core_cycle;
    end
    if (probe_armed && probe_lane_result < 0 && dut.lane_res_valid != 8'd0) begin
      probe_lane_result = core_cycle;
    end
    if (probe_lane_result >= 0 && probe_east < 0 && e_res_valid) begin
      probe_east = core_cycle;
    end
    if (w_tile_valid && !w_tile_ready) begin
      tile_stalls_seen++;
    end
    if (result_fire) begin
      check(expected_queue.size() > 0, "result without a descriptor");
      if (expected_queue.size() > 0) begin
        expected_t   item;
        logic [63:0] want;
        item = expected_queue.pop_front();
        want = {item.descriptor[63:54], 14'd0, 8'(item.lambda),
                16'(signed'(item.descriptor[23:12])) * 16'sd4,
                16'(signed'(item.descriptor[11:0])) * 16'sd4};
        check(e_res_data == want, $sformatf("result %0d is %h, expected %h", results_seen, e_res_data, want));
      end
      results_seen++;
      results_total++;
    end
    if (!core_rst_n) begin
      check(!w_desc_ready && !w_src_ready && !w_tile_ready && !e_res_valid, "port open during core reset");
    end
  end

  // AHB-Lite master
  task automatic ahb_write(input logic [31:0] address, input logic [31:0] data, input logic [2:0] size = 3'b010);
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    ahb_hsize = size;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    check(ahb_hreadyout && !ahb_hresp, "write response");
  endtask

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] data, input logic [2:0] size = 3'b010);
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = address;
    ahb_hsize = size;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    data = ahb_hrdata;
    check(ahb_hreadyout && !ahb_hresp, "read response");
  endtask

  task automatic expect_register(input logic [31:0] address, input logic [31:0] want, input string name);
    logic [31:0] value;
    ahb_read(address, value);
    check(value == want, $sformatf("%s reads %h, expected %h", name, value, want));
  endtask

  task automatic wait_config_idle();
    logic [31:0] value;
    int          polls = 0;
    do begin
      ahb_read(ADDRESS_STATUS, value);
      polls++;
    end while (value[1] && polls < 200);
    check(!value[1], "configuration transfer stays pending");
  endtask

  task automatic wait_ready(input int limit);
    int cycles = 0;
    while (!(w_desc_ready && w_src_ready && w_tile_ready) && cycles < limit) begin
      @(negedge core_clk);
      cycles++;
    end
    check(cycles < limit, "west readies never rise");
  endtask

  task automatic wait_drained(input int limit);
    int cycles = 0;
    while ((descriptor_queue.size() > 0 || source_queue.size() > 0 || tile_queue.size() > 0
            || expected_queue.size() > 0) && cycles < limit) begin
      @(negedge core_clk);
      cycles++;
    end
    check(cycles < limit, $sformatf("traffic not drained: %0d descriptors, %0d results owed",
                                    descriptor_queue.size(), expected_queue.size()));
  endtask

  // Descriptor with source block
  function automatic logic [63:0] make_descriptor(input int tag, input int mv_x, input int mv_y,
                                                  input int pmv_x, input int pmv_y, input bit batch_end);
    return {10'(tag), 1'b0, batch_end, 14'(pmv_y), 14'(pmv_x), 12'(mv_y), 12'(mv_x)};
  endfunction

  task automatic queue_macroblock(input logic [63:0] descriptor, input bit with_source = 1'b1);
    descriptor_queue.push_back(descriptor);
    if (with_source) begin
      for (int row = 0; row < 16; row++) begin
        source_queue.push_back({4{$urandom()}});
      end
    end
  endtask

  task automatic queue_random(input int count);
    for (int index = 0; index < count; index++) begin
      queue_macroblock(make_descriptor($urandom_range(0, 1023), $urandom_range(0, 200) - 100,
                                       $urandom_range(0, 200) - 100, $urandom_range(0, 64) - 32,
                                       $urandom_range(0, 8) - 4, $urandom_range(0, 9) == 0));
    end
  endtask

  task automatic flush_traffic();
    descriptor_queue.delete();
    source_queue.delete();
    tile_queue.delete();
    expected_queue.delete();
    open_batch.delete();
    descriptor_count = 0;
    lambda_current = LAMBDA_RESET;
    lambda_apply_edge = -1;
    descriptor_fire = 1'b0;
    source_fire = 1'b0;
    tile_fire = 1'b0;
  endtask

  task automatic check_lanes();
    check(dut.u_lane0.overflow_errors == 0 && dut.u_lane1.overflow_errors == 0
          && dut.u_lane2.overflow_errors == 0 && dut.u_lane3.overflow_errors == 0
          && dut.u_lane4.overflow_errors == 0 && dut.u_lane5.overflow_errors == 0
          && dut.u_lane6.overflow_errors == 0 && dut.u_lane7.overflow_errors == 0,
          "a lane buffer overflowed");
    check(dut.u_lane0.result_credit_errors == 0 && dut.u_lane3.result_credit_errors == 0
          && dut.u_lane7.result_credit_errors == 0, "a lane holds more than two result credits");
  endtask

  // Core reset at a phase of the cycle, with every west valid high
  task automatic core_reset_pulse(input int phase, input int cycles, input bit write_during);
    logic [31:0] value;
    @(posedge core_clk);
    #(phase);
    core_rst_n = 1'b0;
    #1;
    check(!w_desc_ready && !w_src_ready && !w_tile_ready && !e_res_valid,
          $sformatf("ports open %0d ps after core reset", phase + 1));
    flush_traffic();
    repeat (cycles) @(posedge core_clk);
    if (cycles >= 8) begin
      ahb_read(ADDRESS_STATUS, value);
      check(value == 32'h1, $sformatf("STATUS reads %h during core reset", value));
      if (write_during) begin
        ahb_write(ADDRESS_LAMBDA, 32'd23);
      end
      expect_register(ADDRESS_LAMBDA, write_during ? 32'd23 : 32'd17, "LAMBDA during core reset");
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Reset-time checks at the moment the readies rise
  bit after_core_reset = 1'b1;

  always @(negedge core_rst_n) begin
    after_core_reset = 1'b1;
  end

  always @(posedge w_desc_ready) begin
    if (core_rst_n && after_core_reset) begin
      after_core_reset = 1'b0;
      check(dut.u_tile_distributor.credits_full && dut.u_source_router.credits_full
            && dut.u_desc_queue.credits_full, "readies rise before every lane returned its credits");
      check(dut.u_config_crossing.configured, "readies rise before the configuration arrived");
      if (fabric_rst_n) begin
        check(dut.u_config_crossing.core_lambda == dut.u_registers.lambda,
              "readies rise before the core holds the register lambda");
      end
    end
  end

  initial begin
    logic [31:0] value;

    $display("tb_aloft_fme: reset");
    #1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #1;
    check(!w_desc_ready && !w_src_ready && !w_tile_ready && !e_res_valid, "ports open at time 0");
    repeat (10) @(posedge core_clk);
    fabric_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_ready(200);
    check(dut.u_config_crossing.core_lambda == 8'(LAMBDA_RESET), "lambda after reset");
    scan_in[32] = 1'b1;
    #1;
    check(scan_out[32] == 1'b1, "fabric scan chain feedthrough");

    // Registers
    $display("tb_aloft_fme: registers");
    expect_register(ADDRESS_ID, 32'h464D4531, "ID");
    expect_register(ADDRESS_LAMBDA, 32'd4, "LAMBDA reset");
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS idle");
    expect_register(ADDRESS_MBIST_CTRL, 32'h0, "MBIST_CTRL reset");
    expect_register(32'h28, 32'h0, "unmapped 0x28");
    expect_register(32'h05, 32'h0, "unaligned 0x05");
    ahb_write(ADDRESS_LAMBDA, 32'hFFFF_FF0B);
    expect_register(ADDRESS_LAMBDA, 32'h0B, "LAMBDA write");
    ahb_write(ADDRESS_LAMBDA, 32'h55, 3'b000);
    expect_register(ADDRESS_LAMBDA, 32'h0B, "LAMBDA after byte write");
    ahb_read(ADDRESS_LAMBDA, value, 3'b001);
    check(value == 32'h0, "halfword read returns 0");
    ahb_write(ADDRESS_ID, 32'h0);
    expect_register(ADDRESS_ID, 32'h464D4531, "ID after write");
    ahb_write(ADDRESS_MBIST_CTRL, 32'h2);
    expect_register(ADDRESS_MBIST_CTRL, 32'h2, "MBIST_CTRL algorithm");
    ahb_write(ADDRESS_MBIST_CTRL, 32'h0);

    // Write then read in consecutive cycles
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = ADDRESS_LAMBDA;
    @(negedge fabric_clk);
    ahb_hwdata = 32'h21;
    ahb_hwrite = 1'b0;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    check(ahb_hrdata == 32'h21, "read right after write");
    wait_config_idle();
    check(dut.u_config_crossing.core_lambda == 8'h21, "lambda reached the core");

    // Ordered traffic, lambda change in mid-stream, results in rotation
    $display("tb_aloft_fme: traffic, tile order and result rotation");
    queue_macroblock(make_descriptor(1, 0, 0, 3, 5, 0));
    queue_macroblock(make_descriptor(2, 4, -1, 7, -2, 0));
    queue_macroblock(make_descriptor(3, -3, 4, 3, 5, 0));
    queue_macroblock(make_descriptor(4, 12, 1, -1, 5, 0));
    queue_macroblock(make_descriptor(5, 13, 2, -8, -2, 0));
    queue_macroblock(make_descriptor(6, 3, -8, 0, 100, 0));
    queue_macroblock(make_descriptor(7, -100, 7, 20, -300, 0));
    queue_macroblock(make_descriptor(8, 8, 0, 0, 0, 0));
    queue_macroblock(make_descriptor(9, 1, 1, 9, 9, 0));
    queue_macroblock(make_descriptor(10, 2, 2, -9, 9, 0));
    queue_macroblock(make_descriptor(11, 5, 3, 0, -9, 1));
    queue_random(30);
    repeat (300) @(negedge core_clk);
    ahb_write(ADDRESS_LAMBDA, 32'h5A);
    random_ready = 1'b1;
    wait_drained(40000);
    random_ready = 1'b0;
    check(results_seen == 41, $sformatf("%0d results, expected 41", results_seen));
    check(dut.u_config_crossing.core_lambda == 8'h5A, "lambda 0x5A reached the core");

    // Order errors: one wrong lane, one tile without a batch
    $display("tb_aloft_fme: order errors");
    corrupt_tiles = 1;
    queue_random(8);
    wait_drained(20000);
    begin
      tile_beat_t stray;
      stray.data = '1;
      stray.lane = 3'd6;
      stray.last = 1'b1;
      tile_queue.push_back(stray);
    end
    wait_drained(2000);
    repeat (200) @(negedge core_clk);
    expect_register(ADDRESS_ORDER_ERRORS, 32'd2, "ORDER_ERRORS");
    expect_register(ADDRESS_RESULT_COUNT, 32'(results_total), "RESULT_COUNT");
    expect_register(ADDRESS_TILE_BEATS, 32'(tile_beats_seen), "TILE_BEATS");
    expect_register(ADDRESS_TILE_STALLS, 32'(tile_stalls_seen), "TILE_STALLS");
    check(tile_stalls_seen > 0, "no tile stall was exercised");

    // Complete batches waiting for tiles hold back the descriptor port
    $display("tb_aloft_fme: batches waiting for tiles");
    begin
      int accepted_before;
      accepted_before = descriptor_count;
      hold_tiles = 1'b1;
      for (int index = 0; index < 10; index++) begin
        queue_macroblock(make_descriptor(500 + index, index, 0, 0, 0, 1));
      end
      repeat (400) @(negedge core_clk);
      check(descriptor_count - accepted_before >= 6 && descriptor_count - accepted_before < 10,
            $sformatf("%0d single-descriptor batches accepted without tiles", descriptor_count - accepted_before));
      hold_tiles = 1'b0;
      wait_drained(5000);
      repeat (100) @(negedge core_clk);
      expect_register(ADDRESS_ORDER_ERRORS, 32'd2, "ORDER_ERRORS after waiting batches");
    end

    // Latency without contention
    $display("tb_aloft_fme: latency");
    begin
      probe_tile_bus = -1;
      probe_lane_result = -1;
      probe_east = -1;
      probe_armed = 1'b1;
      probe_tile_accept = -1;
      queue_macroblock(make_descriptor(77, 0, 0, 0, 0, 1));
      wait_drained(5000);
      probe_armed = 1'b0;
      check(probe_tile_bus - probe_tile_accept == 1,
            $sformatf("tile reaches the lane pins %0d cycles after acceptance", probe_tile_bus - probe_tile_accept));
      check(probe_east - probe_lane_result <= 5,
            $sformatf("result leaves %0d cycles after the lane register", probe_east - probe_lane_result));
      $display("  tile accepted to lane pins: %0d cycle(s); lane result register to east port: %0d cycle(s)",
               probe_tile_bus - probe_tile_accept, probe_east - probe_lane_result);
    end

    // Lambda boundary: descriptors accepted every cycle across the take
    $display("tb_aloft_fme: lambda boundary");
    begin
      int lambda_changes = 0;
      west_drive = 1'b0;
      queue_random(12);
      ahb_write(ADDRESS_LAMBDA, 32'h33);
      wait (dut.u_config_crossing.request);
      @(negedge core_clk);
      west_drive = 1'b1;
      for (int index = 1; index < expected_queue.size(); index++) begin
        if (expected_queue[index].lambda != expected_queue[index-1].lambda) begin
          lambda_changes++;
        end
      end
      repeat (20) @(negedge core_clk);
      for (int index = 1; index < expected_queue.size(); index++) begin
        if (expected_queue[index].lambda != expected_queue[index-1].lambda) begin
          lambda_changes++;
        end
      end
      check(lambda_changes == 1, "lambda change did not fall inside the descriptor burst");
      wait_drained(20000);
      check(dut.u_config_crossing.core_lambda == 8'h33, "lambda 0x33 reached the core");
    end

    // MBIST
    $display("tb_aloft_fme: MBIST");
    repeat (20) @(negedge core_clk);
    ahb_write(ADDRESS_MBIST_CTRL, 32'h1);
    ahb_read(ADDRESS_STATUS, value);
    check(value[5:2] == 4'b0000, "MBIST copies cleared by the start");
    repeat (40) @(negedge core_clk);
    check(!w_desc_ready && !w_src_ready && !w_tile_ready, "west readies high while MBIST runs");
    repeat (300) @(negedge core_clk);
    expect_register(ADDRESS_STATUS, 32'h08, "STATUS after a clean MBIST");
    expect_register(ADDRESS_MBIST_FAIL0, 32'h0, "MBIST_FAIL0 clean");
    // Status words older than the start must not show the last run as done
    ahb_write(ADDRESS_MBIST_CTRL, 32'h3);
    for (int poll = 0; poll < 6; poll++) begin
      ahb_read(ADDRESS_STATUS, value);
      check(value[3] == 1'b0, "STATUS shows the previous MBIST run as done");
    end
    repeat (400) @(negedge core_clk);
    expect_register(ADDRESS_STATUS, 32'h18, "STATUS after a failing MBIST");
    expect_register(ADDRESS_MBIST_FAIL0, 32'h0000_0100, "MBIST_FAIL0");
    expect_register(ADDRESS_MBIST_FAIL1, 32'h0000_0004, "MBIST_FAIL1");
    check(w_desc_ready && w_src_ready && w_tile_ready, "west readies low after MBIST");

    // Busy engine refuses a start
    queue_macroblock(make_descriptor(99, 0, 0, 0, 0, 1), 1'b0);
    repeat (30) @(negedge core_clk);
    ahb_write(ADDRESS_MBIST_CTRL, 32'h1);
    repeat (100) @(negedge core_clk);
    expect_register(ADDRESS_STATUS, 32'h20, "STATUS after a refused start");
    expect_register(ADDRESS_MBIST_FAIL0, 32'h0, "MBIST_FAIL0 cleared by the start");
    for (int row = 0; row < 16; row++) begin
      source_queue.push_back({4{$urandom()}});
    end
    wait_drained(5000);

    // Fabric reset alone in mid-traffic, after an odd and an even number of writes
    $display("tb_aloft_fme: fabric reset alone");
    for (int writes = 1; writes <= 2; writes++) begin
      int core_lambda_before;
      int results_before;
      for (int index = 0; index < writes; index++) begin
        ahb_write(ADDRESS_LAMBDA, 32'(40 + 10 * writes + index));
      end
      if (writes == 1) begin
        wait_config_idle();
      end
      queue_random(24);
      repeat (200 + 37 * writes) @(negedge core_clk);
      core_lambda_before = int'(dut.u_config_crossing.core_lambda);
      results_before = results_total;
      #(300 * writes);
      fabric_rst_n = 1'b0;
      repeat (3) @(posedge fabric_clk);
      #(700);
      fabric_rst_n = 1'b1;
      // Access in the first cycle after the synchronized release
      repeat (2) @(posedge fabric_clk);
      ahb_read(ADDRESS_RESULT_COUNT, value);
      check(value == 32'd0, "status copy not cleared by fabric reset");
      ahb_read(ADDRESS_LAMBDA, value);
      check(value == 32'd4, "LAMBDA not back to reset after fabric reset");
      repeat (100) @(negedge core_clk);
      check(int'(dut.u_config_crossing.core_lambda) != LAMBDA_RESET, "core lambda reloaded by a fabric reset");
      check(int'(dut.u_config_crossing.core_lambda) == core_lambda_before
            || int'(dut.u_config_crossing.core_lambda) == 40 + 10 * writes + writes - 1,
            "core lambda changed by a fabric reset");
      check(results_total > results_before, "traffic stopped by a fabric reset");
      ahb_read(ADDRESS_RESULT_COUNT, value);
      check(value != 32'd0, "status copies not resent after fabric reset");
      ahb_write(ADDRESS_LAMBDA, 32'd17);
      wait_config_idle();
      check(dut.u_config_crossing.core_lambda == 8'd17, "write after fabric reset not sent");
      wait_drained(20000);
    end

    // Core reset alone at several phases, with every west valid high
    $display("tb_aloft_fme: core reset alone");
    for (int run = 0; run < 4; run++) begin
      int phases [4] = '{100, 300, 461, 800};
      int lengths [4] = '{1, 8, 2, 20};
      int beats_at_release;
      queue_random(40);
      for (int beat = 0; beat < 20; beat++) begin
        tile_beat_t item;
        item.data = '0;
        item.lane = 3'd3;
        item.last = 1'b1;
        tile_queue.push_back(item);
      end
      repeat (150 + 13 * run) @(negedge core_clk);
      core_reset_pulse(phases[run], lengths[run], run == 3);
      beats_at_release = tile_beats_seen;
      for (int beat = 0; beat < 12; beat++) begin
        tile_beat_t item;
        item.data = '0;
        item.lane = 3'd3;
        item.last = 1'b1;
        tile_queue.push_back(item);
      end
      wait_ready(400);
      check(int'(dut.u_config_crossing.core_lambda) == ((run == 3) ? 23 : 17),
            "configuration not reloaded after core reset");
      wait_drained(2000);
      repeat (100) @(negedge core_clk);
      expect_register(ADDRESS_ORDER_ERRORS, 32'(tile_beats_seen - beats_at_release), "ORDER_ERRORS after core reset");
      queue_random(16);
      wait_drained(20000);
    end
    ahb_write(ADDRESS_LAMBDA, 32'd17);
    wait_config_idle();

    // Both resets together
    $display("tb_aloft_fme: both resets");
    for (int run = 0; run < 2; run++) begin
      queue_random(24);
      repeat (200) @(negedge core_clk);
      #(250);
      core_rst_n = 1'b0;
      fabric_rst_n = 1'b0;
      #1;
      check(!w_desc_ready && !w_src_ready && !w_tile_ready && !e_res_valid, "ports open after both resets");
      flush_traffic();
      repeat (10) @(posedge core_clk);
      if (run == 0) begin
        fabric_rst_n = 1'b1;
        repeat (10) @(posedge core_clk);
        core_rst_n = 1'b1;
        wait_ready(400);
      end else begin
        core_rst_n = 1'b1;
        wait_ready(400);
        check(!fabric_rst_n, "fabric left reset too early");
        fabric_rst_n = 1'b1;
        repeat (2) @(posedge fabric_clk);
      end
      check(dut.u_config_crossing.core_lambda == 8'(LAMBDA_RESET), "core lambda after both resets");
      expect_register(ADDRESS_LAMBDA, 32'd4, "LAMBDA after both resets");
      queue_random(16);
      wait_drained(20000);
    end

    check_lanes();
    if (errors == 0) begin
      $display("tb_aloft_fme: PASS (%0d results checked)", results_total);
    end else begin
      $display("tb_aloft_fme: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2000 * 1000 * 1000);
    $display("tb_aloft_fme: FAIL (timeout)");
    $finish;
  end

endmodule
