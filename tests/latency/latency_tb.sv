// Tile and result latency check

module latency_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.9259;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real DRIVE = 0.1;
  localparam int BLOCKS = 16;
  localparam int MAX_BEATS = 4096;
  localparam string CASE = "tests/cases/one_ahead";

  // Clocks
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  initial forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;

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
    .e_res_ready(1'b1),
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

  // Lane probes
  // Tile beats leave the lane FIFO when the decoder pops them, and a
  // result is registered when the lane raises res_valid.
  logic [7:0] tile_pop;
  logic [7:0] lane_result;
  logic [7:0] decoder_free;
  logic [7:0] fifo_empty;
  logic [7:0] window_open;

  `define LANE_PROBES(l) \
    assign tile_pop[l] = dut.u_lane``l.u_tile_decoder.fifo_pop; \
    assign lane_result[l] = dut.u_lane``l.res_valid; \
    assign decoder_free[l] = dut.u_lane``l.u_tile_decoder.register_free; \
    assign fifo_empty[l] = !dut.u_lane``l.u_tile_decoder.fifo_valid; \
    assign window_open[l] = dut.u_lane``l.u_tile_decoder.window_valid && !dut.u_lane``l.u_tile_decoder.window_closed;

  `LANE_PROBES(0)
  `LANE_PROBES(1)
  `LANE_PROBES(2)
  `LANE_PROBES(3)
  `LANE_PROBES(4)
  `LANE_PROBES(5)
  `LANE_PROBES(6)
  `LANE_PROBES(7)

  // Case data
  logic [31:0] meta [0:31];
  logic [63:0] desc_mem [0:63];
  logic [127:0] source_mem [0:1023];
  logic [279:0] tile_mem [0:MAX_BEATS-1];
  logic [63:0] result_mem [0:63];

  // Event times in core cycles, matched per lane in order
  longint cycle = 0;
  longint tile_accepted [8][$];
  longint result_registered [8][$];
  int tile_worst = -1;
  int result_worst = -1;
  int tile_events = 0;
  int result_events = 0;
  int desc_count = 0;
  int src_count = 0;
  int tile_count = 0;
  int result_count = 0;
  int errors = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (core_rst_n) begin
      if (w_desc_valid && w_desc_ready)
        desc_count <= desc_count + 1;
      if (w_src_valid && w_src_ready)
        src_count <= src_count + 1;
      if (w_tile_valid && w_tile_ready) begin
        tile_accepted[w_tile_lane].push_back(cycle);
        tile_count <= tile_count + 1;
      end

      for (int l = 0; l < 8; l++) begin
        if (tile_pop[l]) begin
          if (tile_accepted[l].size() == 0) begin
            $display("ERROR lane %0d popped a tile beat that the port never accepted", l);
            errors++;
          end else begin
            int latency;
            latency = int'(cycle - tile_accepted[l].pop_front());
            tile_events++;
            if (latency > tile_worst)
              tile_worst = latency;
          end
        end
        if (lane_result[l])
          result_registered[l].push_back(cycle);
      end

      if (e_res_valid) begin
        int lane;
        lane = result_count % 8;
        if (e_res_data != result_mem[result_count]) begin
          $display("ERROR result %0d is %016h, expected %016h", result_count, e_res_data, result_mem[result_count]);
          errors++;
        end
        if (result_registered[lane].size() == 0) begin
          $display("ERROR result %0d left the east port before lane %0d registered it", result_count, lane);
          errors++;
        end else begin
          int latency;
          latency = int'(cycle - result_registered[lane].pop_front());
          result_events++;
          if (latency > result_worst)
            result_worst = latency;
        end
        result_count <= result_count + 1;
      end
    end
  end

  task automatic step();
    @(posedge core_clk);
    #(DRIVE);
  endtask

  // Descriptor and source block of one macroblock
  task automatic send_block(int index);
    w_desc_data = desc_mem[index];
    w_desc_valid = 1'b1;
    while (desc_count <= index)
      step();
    w_desc_valid = 1'b0;
    for (int row = 0; row < 16; row++) begin
      w_src_data = source_mem[16 * index + row];
      w_src_valid = 1'b1;
      while (src_count <= 16 * index + row)
        step();
    end
    w_src_valid = 1'b0;
  endtask

  // One tile beat into an idle lane, so that nothing delays it
  task automatic send_beat(int index);
    int lane;
    bit first;
    lane = tile_mem[index][262:260];
    first = index == 0 || tile_mem[index - 1][256];
    while (!(fifo_empty[lane] && decoder_free[lane] && (!first || window_open[lane])))
      step();
    w_tile_data = tile_mem[index][255:0];
    w_tile_last = tile_mem[index][256];
    w_tile_lane = 3'(lane);
    w_tile_valid = 1'b1;
    while (tile_count <= index)
      step();
    w_tile_valid = 1'b0;
    while (tile_accepted[lane].size() != 0)
      step();
  endtask

  // Watchdog
  initial begin
    #(200000 * CORE_PERIOD);
    $display("ERROR watchdog: %0d tile beats and %0d results after 200000 cycles", tile_count, result_count);
    $fatal(1, "latency check timed out");
  end

  initial begin
    int beats;
    int beat;
    $readmemh({CASE, "_meta.hex"}, meta);
    $readmemh({CASE, "_desc.hex"}, desc_mem);
    $readmemh({CASE, "_source.hex"}, source_mem);
    $readmemh({CASE, "_tile.hex"}, tile_mem);
    $readmemh({CASE, "_result.hex"}, result_mem);
    beats = meta[1];
    $display("latency: case %s, %0d macroblocks sent one at a time", CASE, BLOCKS);

    // Resets
    repeat (8) @(posedge fabric_clk);
    fabric_rst_n = 1'b1;
    repeat (4) @(posedge fabric_clk);
    core_rst_n = 1'b1;
    while (!(w_desc_ready && w_src_ready && w_tile_ready))
      step();
    $display("latency: readies high at cycle %0d", cycle);

    // Batches of one macroblock, each finished before the next
    beat = 0;
    for (int index = 0; index < BLOCKS; index++) begin
      if (tile_mem[beat][279:264] != 16'(index + 1)) begin
        $display("ERROR tile beat %0d does not belong to macroblock %0d", beat, index);
        errors++;
      end
      send_block(index);
      while (beat < beats && tile_mem[beat][279:264] == 16'(index + 1)) begin
        send_beat(beat);
        beat++;
      end
      while (result_count <= index)
        step();
      if (index % 4 == 3)
        $display("latency: %0d macroblocks done, %0d tile beats, worst so far tile %0d result %0d cycles",
                 index + 1, beat, tile_worst, result_worst);
    end
    repeat (20) step();

    if (tile_events == 0 || result_events == 0) begin
      $display("ERROR events seen: %0d tile beats, %0d results", tile_events, result_events);
      errors++;
    end
    $display("FIGURE tile_latency_cycles %0d", tile_worst);
    $display("FIGURE result_latency_cycles %0d", result_worst);
    if (errors != 0)
      $fatal(1, "latency check: %0d errors", errors);
    $display("latency: %0d tile beats and %0d results timed", tile_events, result_events);
    $finish;
  end

endmodule
