// Aloft-FME top-level testbench

module aloft_fme_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Case storage
  localparam int MAX_BLOCKS = 160;
  localparam int MAX_TILE_BEATS = 10240;
  localparam int MAX_LAMBDAS = 16;
  localparam int MAX_HISTORY = 64;
  localparam logic [15:0] AFTER_RESULTS = 16'hffff;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_LAMBDA = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_ORDER_ERRORS = 8'h0c;
  localparam logic [7:0] REG_RESULT_COUNT = 8'h10;
  localparam logic [7:0] REG_TILE_BEATS = 8'h14;
  localparam logic [7:0] REG_TILE_STALLS = 8'h18;
  localparam logic [7:0] REG_MBIST_CTRL = 8'h1c;
  localparam logic [7:0] REG_MBIST_FAIL0 = 8'h20;
  localparam logic [7:0] REG_MBIST_FAIL1 = 8'h24;
  localparam logic [31:0] ID_VALUE = 32'h464d4531;
  localparam logic [7:0] LAMBDA_RESET = 8'h04;

  // Status copies may be this many fabric cycles old (24 plus synchronizer slack)
  localparam int COPY_AGE = 26;

  // Tile beats that may sit between the port and the order check
  localparam int ORDER_CHECK_DEPTH = 4;

  // Drive points after the rising edges
  localparam real CORE_DRIVE = 0.1;
  localparam real FABRIC_DRIVE = 0.2;
  localparam real FABRIC_PHASE = 0.7317;

  // Clocks
  // A slow fabric clock (+fabric_ns) shows the configuration reload after a core reset.
  function automatic real period_plusarg(string name, real nominal);
    real value;
    value = nominal;
    void'($value$plusargs({name, "=%f"}, value));
    return value;
  endfunction

  real core_period = period_plusarg("period_ns", 0.9259);
  real fabric_period = period_plusarg("fabric_ns", 2.5);
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  initial begin
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(FABRIC_PHASE);
    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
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
  logic e_res_ready = 1'b0;
  logic [63:0] e_res_data;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [32:0] scan_in = '0;
  logic [32:0] scan_out;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Errors and end of run
  int error_count = 0;
  string test_name = "";

  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("[%s] ERROR %s", now(), message);
  endfunction

  always @(error_count) begin
    if (error_count >= 20) begin
      $display("BENCH FAIL: %s stopped after %0d errors", test_name, error_count);
      $finish;
    end
  end

  function automatic void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s, %0d errors", test_name, error_count);
    $finish;
  endfunction

  // Case data
  logic [31:0] case_meta [0:31];
  logic [63:0] desc_mem [0:MAX_BLOCKS-1];
  logic [127:0] source_mem [0:16*MAX_BLOCKS-1];
  logic [279:0] tile_mem [0:MAX_TILE_BEATS-1];
  logic [63:0] result_mem [0:MAX_LAMBDAS*MAX_BLOCKS-1];
  int case_blocks = 0;
  int case_tiles = 0;
  int case_lambdas = 0;
  int case_order_errors = 0;
  int order_before [0:MAX_TILE_BEATS];

  task automatic load_case(string name);
    string prefix;
    prefix = {"tests/cases/", name};
    $readmemh({prefix, "_meta.hex"}, case_meta);
    case_blocks = case_meta[0];
    case_tiles = case_meta[1];
    case_lambdas = case_meta[2];
    case_order_errors = case_meta[3];
    if (case_blocks < 1 || case_blocks > MAX_BLOCKS || case_tiles > MAX_TILE_BEATS
        || case_lambdas < 1 || case_lambdas > MAX_LAMBDAS) begin
      $display("BENCH FAIL: case %s does not fit the bench (%0d blocks, %0d beats, %0d lambdas)",
               name, case_blocks, case_tiles, case_lambdas);
      $finish;
    end
    $readmemh({prefix, "_desc.hex"}, desc_mem);
    $readmemh({prefix, "_source.hex"}, source_mem);
    $readmemh({prefix, "_tile.hex"}, tile_mem);
    $readmemh({prefix, "_result.hex"}, result_mem);

    // Order errors among the beats before each beat
    order_before[0] = 0;
    for (int j = 0; j < case_tiles; j++)
      order_before[j + 1] = order_before[j] + tile_mem[j][257];
    $display("[%s] case %s: %0d macroblocks, %0d tile beats, %0d lambda values", now(), name,
             case_blocks, case_tiles, case_lambdas);
  endtask

  // Tile line fields
  function automatic logic [15:0] tile_need(int index);
    return tile_mem[index][279:264];
  endfunction

  // Lambda in force per descriptor
  // Every lambda value the core may hold is kept in order of time. A descriptor
  // may use any entry from lambda_low to lambda_high at its acceptance, and the
  // entries that successive results use must not go back in time.
  logic [7:0] lambda_history [0:MAX_HISTORY-1];
  int lambda_count = 1;
  int lambda_low = 0;
  int lambda_high = 0;
  int lambda_floor = 0;
  logic [7:0] lambda_register = LAMBDA_RESET;
  bit lambda_written = 1'b0;
  bit mbist_algorithm = 1'b0;

  initial lambda_history[0] = LAMBDA_RESET;

  function automatic void lambda_push(logic [7:0] value);
    if (lambda_count == MAX_HISTORY) begin
      $display("BENCH FAIL: lambda history full");
      $finish;
    end
    lambda_history[lambda_count] = value;
    lambda_high = lambda_count;
    lambda_count++;
  endfunction

  function automatic int lambda_variant(logic [7:0] value);
    for (int v = 0; v < case_lambdas; v++) begin
      if (case_meta[4 + v][7:0] == value)
        return v;
    end
    $display("BENCH FAIL: lambda %0d has no expected results in this case", value);
    $finish;
    return 0;
  endfunction

  function automatic logic [63:0] expected_result(int entry, int index);
    return result_mem[lambda_variant(lambda_history[entry]) * case_blocks + index];
  endfunction

  function automatic string result_text(logic [63:0] word);
    return $sformatf("%016h (mv %0d,%0d cost %0d tag %0d)", word, $signed(word[15:0]),
                     $signed(word[31:16]), word[49:32], word[63:54]);
  endfunction

  // Core reset release reloads the configuration
  function automatic void lambda_core_release();
    lambda_push(fabric_rst_n ? lambda_register : LAMBDA_RESET);
    lambda_low = lambda_high;
  endfunction

  // The same with no descriptor in flight, starting the history afresh
  // Sweeps release the core hundreds of times, more than the history holds.
  function automatic void lambda_core_restart();
    lambda_history[0] = fabric_rst_n ? lambda_register : LAMBDA_RESET;
    lambda_count = 1;
    lambda_low = 0;
    lambda_high = 0;
    lambda_floor = 0;
  endfunction

  // Transfer monitor
  longint core_cycle = 0;
  realtime last_core_edge = 0;
  bit checks_on = 1'b0;
  bit tile_wrong = 1'b0;
  int desc_count = 0;
  int src_count = 0;
  int tile_count = 0;
  int result_count = 0;
  int stall_count = 0;
  int order_count = 0;
  int desc_low [0:MAX_BLOCKS-1];
  int desc_high [0:MAX_BLOCKS-1];
  longint desc_cycle [0:MAX_BLOCKS-1];
  longint result_cycle [0:MAX_BLOCKS-1];
  logic [7:0] result_lambda [0:MAX_BLOCKS-1];
  longint first_tile_cycle = 0;
  int first_tile_lane = 0;
  bit result_waiting = 1'b0;
  logic [63:0] result_held = '0;
  int results_checked = 0;

  always @(posedge core_clk)
    last_core_edge = $realtime;

  // Core reset edges
  // Edge A, after which no transfer completes, is the third or fourth core_clk
  // edge after core_rst_n falls. The bench cannot see it, so it takes the fourth.
  localparam int EDGE_A_LATEST = 4;
  int reset_edges = 0;
  bit core_reset_seen = 1'b0;
  logic [3:0] reset_outputs [1:EDGE_A_LATEST+1];
  bit ready_seen = 1'b0;
  longint desc_ready_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    reset_edges <= core_rst_n ? 0 : reset_edges + 1;
    core_reset_seen <= core_reset_seen || (!core_rst_n && reset_edges >= EDGE_A_LATEST);
    if (!core_rst_n && reset_edges <= EDGE_A_LATEST)
      reset_outputs[reset_edges + 1] <= {w_desc_ready, w_src_ready, w_tile_ready, e_res_valid};

    // First edge with w_desc_ready high after a core reset
    if (!core_rst_n) begin
      ready_seen <= 1'b0;
    end else if (w_desc_ready && !ready_seen) begin
      ready_seen <= 1'b1;
      desc_ready_cycle <= core_cycle;
    end

    if (!core_rst_n && reset_edges >= EDGE_A_LATEST) begin
      if (checks_on && (w_desc_ready || w_src_ready || w_tile_ready || e_res_valid))
        fail($sformatf("edge %0d after core_rst_n fell, past edge A: desc ready %0b, source ready %0b, tile ready %0b, e_res_valid %0b",
                       reset_edges + 1, w_desc_ready, w_src_ready, w_tile_ready, e_res_valid));
      desc_count <= 0;
      src_count <= 0;
      tile_count <= 0;
      result_count <= 0;
      stall_count <= 0;
      order_count <= 0;
      result_waiting <= 1'b0;
    end else if (core_reset_seen) begin
      // From power-on the ports are judged only once the reset has acted
      if (w_desc_valid && w_desc_ready) begin
        if (desc_count < MAX_BLOCKS) begin
          desc_low[desc_count] <= lambda_low;
          desc_high[desc_count] <= lambda_high;
          desc_cycle[desc_count] <= core_cycle;
        end
        desc_count <= desc_count + 1;
      end
      if (w_src_valid && w_src_ready)
        src_count <= src_count + 1;
      if (w_tile_valid && w_tile_ready) begin
        if (tile_count == 0) begin
          first_tile_cycle <= core_cycle;
          first_tile_lane <= w_tile_lane;
        end
        tile_count <= tile_count + 1;
        if (tile_wrong)
          order_count <= order_count + 1;
      end
      if (w_tile_valid && !w_tile_ready)
        stall_count <= stall_count + 1;

      // Result hold rule, waived once core_rst_n falls
      if (checks_on && core_rst_n && result_waiting && !(e_res_valid && e_res_data == result_held))
        fail($sformatf("result %0d dropped or changed before its transfer: held %016h, now valid %0b data %016h",
                       result_count, result_held, e_res_valid, e_res_data));
      result_waiting <= e_res_valid && !e_res_ready;
      result_held <= e_res_data;

      if (e_res_valid && e_res_ready) begin
        check_result(result_count, e_res_data);
        if (result_count < MAX_BLOCKS)
          result_cycle[result_count] <= core_cycle;
        result_count <= result_count + 1;
      end
    end
  end

  // Scoreboard
  function automatic void check_result(int index, logic [63:0] word);
    int low;
    if (index >= case_blocks) begin
      fail($sformatf("result beyond the %0d descriptors: %s", case_blocks, result_text(word)));
      return;
    end
    if (index >= desc_count) begin
      fail($sformatf("result %0d before its descriptor was accepted: %s", index, result_text(word)));
      return;
    end
    low = desc_low[index] > lambda_floor ? desc_low[index] : lambda_floor;
    for (int entry = low; entry <= desc_high[index]; entry++) begin
      if (expected_result(entry, index) == word) begin
        lambda_floor = entry;
        result_lambda[index] = lambda_history[entry];
        results_checked++;
        return;
      end
    end
    fail($sformatf("result %0d: got %s, expected %s (lambda %0d)%s", index, result_text(word),
                   result_text(expected_result(desc_high[index], index)), lambda_history[desc_high[index]],
                   low == desc_high[index] ? "" :
                   $sformatf(" or %s (lambda %0d)", result_text(expected_result(low, index)),
                             lambda_history[low])));
  endfunction

  // West readies and e_res_valid change only at core_clk edges, in reset too
  realtime output_fail_time = -1.0;

  always @(w_desc_ready or w_src_ready or w_tile_ready or e_res_valid) begin
    if (checks_on && $realtime != last_core_edge && $realtime != output_fail_time) begin
      output_fail_time = $realtime;
      fail($sformatf("west ready or e_res_valid changed between core_clk edges, core_rst_n %0b (desc %0b source %0b tile %0b result %0b)",
                     core_rst_n, w_desc_ready, w_src_ready, w_tile_ready, e_res_valid));
    end
  end

  // Watchdog
  longint deadline = 20000;

  always @(posedge core_clk) begin
    if (core_cycle > deadline) begin
      $display("[%s] ERROR watchdog: %s still running after %0d core cycles", now(), test_name, deadline);
      $display("[%s] descriptors %0d, source beats %0d, tile beats %0d, results %0d", now(), desc_count, src_count,
               tile_count, result_count);
      $display("BENCH FAIL: %s timed out", test_name);
      $finish;
    end
  end

  `include "aloft_fme_tb_ahb.svh"
  `include "aloft_fme_tb_west.svh"
  `include "aloft_fme_tb_tests.svh"

  // Test selection
  string known_tests [0:11];
  bit test_chosen = 1'b0;

  initial begin
    int seed;
    known_tests = '{"sustained", "virus", "core_reset", "fabric_reset", "backpressure", "registers", "mbist",
                    "mbist_fault", "one_ahead", "short_batch", "random", "source_ahead"};
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sustained";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("[%s] test %s, core_clk period %0.4f ns, fabric_clk period %0.1f ns", now(), test_name,
             core_period, fabric_period);
    if (!(test_name inside {known_tests})) begin
      $display("BENCH FAIL: unknown test %s", test_name);
      $finish;
    end
    test_chosen = 1'b1;
  end

  // One process for each test keeps every simulation routine small
  initial begin
    wait (test_chosen);
    if (test_name == "sustained") begin
      test_sustained();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "virus") begin
      test_virus();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_status_reset();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "fabric_reset") begin
      test_fabric_reset();
      test_reset_release();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "mbist") begin
      test_mbist(1'b0);
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "mbist_fault") begin
      test_mbist(1'b1);
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "one_ahead") begin
      test_one_ahead();
      test_source_rate();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "short_batch") begin
      test_short_batch();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "source_ahead") begin
      test_source_ahead();
      finish_run();
    end
  end

endmodule
