// Core reset at the top level

module core_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.9259;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real DRIVE = 0.1;
  localparam real PROBE = 0.01;
  localparam int MAX_BLOCKS = 64;
  localparam int MAX_BEATS = 4096;
  localparam string CASE = "tests/cases/one_ahead";

  // Clocks
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.31;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // Ports
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic w_tile_valid = 1'b0;
  logic w_tile_ready;
  logic [255:0] w_tile_data = '0;
  logic [2:0] w_tile_lane = '0;
  logic w_tile_last = 1'b0;
  logic w_src_valid = 1'b0;
  logic w_src_ready;
  logic [127:0] w_src_data = '0;
  logic w_desc_valid = 1'b0;
  logic w_desc_ready;
  logic [63:0] w_desc_data = '0;
  logic e_res_valid;
  logic e_res_ready = 1'b1;
  logic [63:0] e_res_data;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic [32:0] scan_out;

  aloft_fme dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .w_tile_valid(w_tile_valid),
    .w_tile_ready(w_tile_ready),
    .w_tile_data(w_tile_data),
    .w_tile_lane(w_tile_lane),
    .w_tile_last(w_tile_last),
    .w_src_valid(w_src_valid),
    .w_src_ready(w_src_ready),
    .w_src_data(w_src_data),
    .w_desc_valid(w_desc_valid),
    .w_desc_ready(w_desc_ready),
    .w_desc_data(w_desc_data),
    .e_res_valid(e_res_valid),
    .e_res_ready(e_res_ready),
    .e_res_data(e_res_data),
    .ahb_hsel(1'b0),
    .ahb_haddr(32'h0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hburst(3'b000),
    .ahb_hprot(4'b0011),
    .ahb_hwdata(32'h0),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(33'h0),
    .scan_out(scan_out)
  );

  // Case data
  logic [31:0] meta [0:31];
  logic [63:0] desc_mem [0:MAX_BLOCKS-1];
  logic [127:0] source_mem [0:16*MAX_BLOCKS-1];
  logic [279:0] tile_mem [0:MAX_BEATS-1];
  logic [63:0] result_mem [0:MAX_BLOCKS-1];
  int blocks;
  int beats;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  // Traffic since the last core reset
  // Descriptors and source beats go as fast as the port takes them, and a
  // tile beat as soon as the descriptors it follows are in.
  bit streaming = 1'b0;
  int desc_count = 0;
  int src_count = 0;
  int tile_count = 0;
  int result_count = 0;
  longint core_cycle = 0;
  realtime last_edge = 0;

  // Reset window: from just after edge A until the readies rise again
  bit blocked = 1'b0;
  bit result_waiting = 1'b0;
  logic [63:0] result_held = '0;

  always @(posedge core_clk) begin
    last_edge = $realtime;
    core_cycle <= core_cycle + 1;

    // No transfer and no result in the reset window
    if (blocked) begin
      if ((w_desc_valid && w_desc_ready) || (w_src_valid && w_src_ready) || (w_tile_valid && w_tile_ready))
        fail("west transfer after edge A");
      if (e_res_valid)
        fail("e_res_valid high after edge A");
    end else begin
      if (w_desc_valid && w_desc_ready)
        desc_count++;
      if (w_src_valid && w_src_ready)
        src_count++;
      if (w_tile_valid && w_tile_ready)
        tile_count++;

      // A result is held until it is taken, and results come in order
      if (result_waiting && !(e_res_valid && e_res_data == result_held))
        fail("result dropped or changed before its transfer");
      if (e_res_valid && e_res_ready) begin
        if (result_count >= blocks)
          fail($sformatf("result %0d beyond the %0d descriptors", result_count, blocks));
        else if (e_res_data != result_mem[result_count])
          fail($sformatf("result %0d is %016h, expected %016h", result_count, e_res_data,
                         result_mem[result_count]));
        result_count++;
      end
    end
    result_waiting = e_res_valid && !e_res_ready && !blocked;
    result_held = e_res_data;

    // Offer the next beat of each stream
    #(DRIVE);
    w_desc_valid = streaming && desc_count < blocks;
    w_desc_data = desc_mem[desc_count];
    w_src_valid = streaming && src_count < 16 * blocks;
    w_src_data = source_mem[src_count];
    w_tile_valid = streaming && tile_count < beats && desc_count >= int'(tile_mem[tile_count][279:264]);
    w_tile_data = tile_mem[tile_count][255:0];
    w_tile_last = tile_mem[tile_count][256];
    w_tile_lane = tile_mem[tile_count][262:260];
  end

  // Port outputs and internal resets change only just after a core_clk edge
  always @(w_tile_ready or w_src_ready or w_desc_ready or e_res_valid) begin
    if ($realtime != last_edge && $realtime > 5.0)
      fail($sformatf("a ready or e_res_valid changed between core_clk edges (%0.3f ns after the edge)",
                     $realtime - last_edge));
  end

  always @(dut.core_reset_sync_n or dut.west_reset_n or dut.east_reset_n or dut.south_reset_n
           or dut.tile_reset_n or dut.source_reset_n or dut.lane_reset_n) begin
    if ($realtime != last_edge && $realtime > 5.0)
      fail("an internal core reset changed between core_clk edges");
  end

  task automatic core_step();
    @(posedge core_clk);
    #(DRIVE);
  endtask

  // Readies back up after a reset, only once the lanes and the configuration are ready
  task automatic wait_readies(string what);
    longint start;
    start = core_cycle;
    while (!(w_desc_ready && w_src_ready && w_tile_ready)) begin
      core_step();
      if (core_cycle - start > 500) begin
        fail($sformatf("%s: west readies still low after 500 cycles", what));
        return;
      end
    end
    if (!(dut.u_tile_distributor.credits_full && dut.u_source_router.credits_full
          && dut.u_desc_queue.credits_full))
      fail($sformatf("%s: readies rose before every lane returned its credits", what));
    if (!dut.u_config_crossing.configured)
      fail($sformatf("%s: readies rose before the configuration arrived", what));
    $display("[%0.3f ns] %s: west readies high %0d cycles after the release", $realtime, what,
             core_cycle - start);
  endtask

  // Assert the core reset at a phase of the cycle, hold it, release it
  int readies_at_a = 0;
  int results_at_a = 0;
  int tiles_landed = 0;

  task automatic core_reset(int index, real phase, int length);
    bit valid_at_a;
    bit ready_at_a;
    bit result_at_a;
    bit tile_at_a;
    logic [5:0] ports_at_a;
    longint fall_cycle;

    // Every west valid high
    for (int wait_cycles = 0; wait_cycles < 2000; wait_cycles++) begin
      if (w_desc_valid && w_src_valid && w_tile_valid)
        break;
      core_step();
    end
    @(posedge core_clk);
    #(phase * CORE_PERIOD);
    core_rst_n = 1'b0;
    fall_cycle = core_cycle;

    // Edge 1: the synchronizer has not yet fallen
    @(posedge core_clk);
    #(PROBE);
    if (dut.core_reset_sync_n !== 1'b1)
      fail("core reset synchronizer low after one edge");

    // Edge 2: the synchronizer falls, the strips' registered copies not yet
    @(posedge core_clk);
    #(PROBE);
    if (dut.core_reset_sync_n !== 1'b0)
      fail("core reset synchronizer not low just after the second edge");

    // Edge A, the third edge after the fall
    @(posedge core_clk);
    ready_at_a = (w_desc_valid && w_desc_ready) || (w_src_valid && w_src_ready) || (w_tile_valid && w_tile_ready);
    tile_at_a = w_tile_valid && w_tile_ready;
    result_at_a = e_res_valid;
    ports_at_a = {w_desc_valid, w_desc_ready, w_src_valid, w_src_ready, w_tile_valid, w_tile_ready};
    #(PROBE);
    if (w_desc_ready || w_src_ready || w_tile_ready)
      fail("a west ready still high just after edge A");
    if (e_res_valid)
      fail("e_res_valid still high just after edge A");
    if (dut.lane_reset_n !== 8'hFF)
      fail("a lane reset low at edge A, with the strips");
    if (tile_at_a && !dut.tile_valid)
      fail("tile beat taken at edge A did not land in the input register");
    blocked = 1'b1;
    streaming = 1'b0;
    e_res_ready = 1'b1;
    if (ready_at_a)
      readies_at_a++;
    if (result_at_a)
      results_at_a++;
    if (tile_at_a)
      tiles_landed++;

    // Edge A + 1: the strip copies
    @(posedge core_clk);
    #(PROBE);
    if (dut.west_reset_n !== 1'b0 || dut.east_reset_n !== 1'b0 || dut.south_reset_n !== 1'b0
        || dut.tile_reset_n !== 1'b0 || dut.source_reset_n !== 1'b0)
      fail("a strip copy not low one cycle after edge A");

    // Edge A + 2: the lane reset, and the input registers cleared
    @(posedge core_clk);
    #(PROBE);
    if (dut.lane_reset_n !== 8'h00)
      fail("a lane reset not low two cycles after edge A");
    if (dut.tile_valid || dut.source_valid || dut.descriptor_valid)
      fail("an input register still valid two cycles after edge A");

    // Edge A + 3: the lanes' own reset register, three stages in all
    @(posedge core_clk);
    #(PROBE);
    if (dut.u_lane0.lane_reset_n !== 1'b0 || dut.u_lane7.lane_reset_n !== 1'b0)
      fail("lane logic not in reset three cycles after edge A");

    // Release, with the first beats already offered
    desc_count = 0;
    src_count = 0;
    tile_count = 0;
    result_count = 0;
    streaming = 1'b1;
    while (core_cycle - fall_cycle < length)
      @(posedge core_clk);
    #((1.0 - phase) * CORE_PERIOD);
    core_rst_n = 1'b1;
    $display("[%0.3f ns] core reset %0d at %0.2f of the cycle for %0d cycles: valid and ready at edge A %b %b %b, result held %0b",
             $realtime, index, phase, length, ports_at_a[5:4], ports_at_a[3:2], ports_at_a[1:0], result_at_a);
    wait_readies($sformatf("core reset %0d", index));
    blocked = 1'b0;
  endtask

  // Watchdog
  initial begin
    #(400000 * CORE_PERIOD);
    $display("CORE_RESET FAIL: watchdog, %0d results, %0d errors", result_count, errors);
    $finish;
  end

  initial begin
    real phases [4] = '{0.1, 0.35, 0.6, 0.85};
    int lengths [4] = '{4, 5, 8, 20};

    $readmemh({CASE, "_meta.hex"}, meta);
    $readmemh({CASE, "_desc.hex"}, desc_mem);
    $readmemh({CASE, "_source.hex"}, source_mem);
    $readmemh({CASE, "_tile.hex"}, tile_mem);
    $readmemh({CASE, "_result.hex"}, result_mem);
    blocks = meta[0];
    beats = meta[1];
    $display("core_reset: case %s, %0d macroblocks, %0d tile beats", CASE, blocks, beats);

    // Power-on
    repeat (8) @(posedge fabric_clk);
    fabric_rst_n = 1'b1;
    repeat (4) @(posedge fabric_clk);
    streaming = 1'b1;
    core_rst_n = 1'b1;
    wait_readies("power-on");

    // Resets with the readies high, and with a result held at the east port
    for (int index = 0; index < 4; index++) begin
      if (index % 2 == 0) begin
        repeat (3) core_step();
      end else begin
        while (result_count < 4 + index)
          core_step();
        e_res_ready = 1'b0;
        for (int wait_cycles = 0; wait_cycles < 3000 && !e_res_valid; wait_cycles++)
          core_step();
        repeat (5) core_step();
      end
      core_reset(index, phases[index], lengths[index]);
    end

    // Every result of the case after the last reset, and none beyond
    while (result_count < blocks)
      core_step();
    repeat (300) core_step();
    if (result_count != blocks)
      fail($sformatf("%0d results after the last reset, expected %0d", result_count, blocks));
    if (readies_at_a == 0 || results_at_a == 0 || tiles_landed == 0)
      fail($sformatf("edge A cases not covered: %0d with a transfer, %0d with a result, %0d tile beats",
                     readies_at_a, results_at_a, tiles_landed));

    if (errors == 0)
      $display("CORE_RESET PASS: 4 resets, %0d with a transfer at edge A, %0d with a result held, %0d results after the last",
               readies_at_a, results_at_a, result_count);
    else
      $display("CORE_RESET FAIL: %0d errors", errors);
    $finish;
  end

endmodule
