// Test sequences

  // MBIST window of west readies
  longint ready_high_edges = 0;
  longint ready_history [0:8191] = '{default: 0};

  always @(posedge core_clk) begin
    if (core_rst_n && (w_desc_ready || w_src_ready || w_tile_ready))
      ready_high_edges <= ready_high_edges + 1;
  end

  always @(posedge fabric_clk)
    ready_history[fabric_cycle[12:0]] <= ready_high_edges;

  // Core cycle of the latest rise of the west readies
  logic readies_before = 1'b0;
  longint ready_rise_cycle = -1;

  always @(posedge core_clk) begin
    readies_before <= w_desc_ready && w_src_ready && w_tile_ready;
    if (w_desc_ready && w_src_ready && w_tile_ready && !readies_before)
      ready_rise_cycle <= core_cycle;
  end

  // Power-on with both resets asserted from time 0
  task automatic power_on(bit release_core);
    repeat (2) @(posedge core_clk);
    checks_on = 1'b1;
    repeat (6) fabric_step();
    fabric_rst_n = 1'b1;
    wait_slave("power-on");
    if (release_core) begin
      core_rst_n = 1'b1;
      lambda_core_release();
      wait_readies("power-on");
    end
  endtask

  task automatic wait_descriptors(int count);
    while (desc_count < count)
      core_step();
  endtask

  task automatic wait_result_count(int count);
    while (result_count < count)
      core_step();
  endtask

  // No result may follow the last one
  task automatic quiet_check(string what, int expected, int cycles = 300);
    sink_mode = SINK_ALWAYS;
    repeat (cycles) core_step();
    if (result_count != expected)
      fail($sformatf("%s: %0d results, expected %0d", what, result_count, expected));
    else
      $display("[%s] %s: all %0d results checked in order", now(), what, expected);
  endtask

  // Assert the core reset, and the fabric reset with it, in mid-traffic at a phase of the core cycle
  // with every west valid high
  task automatic reset_mid_traffic(real phase, bit fabric);
    longint start;
    real offset;
    string kind;
    start = core_cycle;
    offset = CORE_DRIVE + 0.02;
    forever begin
      @(posedge core_clk);
      #(offset);
      if (w_desc_valid && w_src_valid && w_tile_valid)
        break;
      if (core_cycle - start > 5000) begin
        fail("no cycle with every west valid high");
        break;
      end
    end
    if (phase * core_period > offset) begin
      #(phase * core_period - offset);
    end else begin
      @(posedge core_clk);
      #(phase * core_period);
    end
    if (!(w_desc_valid && w_src_valid && w_tile_valid))
      fail("a west valid dropped before the reset");
    core_rst_n = 1'b0;
    if (fabric) begin
      fabric_rst_n = 1'b0;
      lambda_register = LAMBDA_RESET;
      lambda_written = 1'b0;
      mbist_algorithm = 1'b0;
    end
    if (fabric)
      kind = "core and fabric";
    else
      kind = "core";
    $display("[%s] %s reset asserted at %0.2f of the core cycle after descriptor %0d, result %0d", now(), kind,
             phase, desc_count, result_count);
  endtask

  // Readies and e_res_valid sampled at the edges after core_rst_n fell
  function automatic void report_reset_edges(string what);
    string text;
    text = "";
    for (int position = 1; position <= EDGE_A_LATEST + 1; position++)
      text = {text, $sformatf(" %04b", reset_outputs[position])};
    $display("[%s] %s: desc, source, tile ready and e_res_valid at edges 1 to %0d after the fall:%s", now(), what,
             EDGE_A_LATEST + 1, text);
  endfunction

  // Lambda taken by each run of results
  function automatic void report_lambdas(string what);
    int first;
    first = 0;
    for (int index = 1; index <= case_blocks; index++) begin
      if (index == case_blocks || result_lambda[index] != result_lambda[first]) begin
        $display("[%s] %s: results %0d to %0d costed with lambda %0d", now(), what, first, index - 1,
                 result_lambda[first]);
        first = index;
      end
    end
  endfunction

  // Check the first tile after a core reset
  task automatic check_first_tile(string what);
    while (tile_count == 0)
      core_step();
    if (first_tile_lane != 3)
      fail($sformatf("%s: first tile went to lane %0d, the case starts with lane 3", what, first_tile_lane));
    else
      $display("[%s] %s: first tile to lane 3 taken %0d cycles after descriptor 3", now(), what,
               first_tile_cycle - desc_cycle[3]);
  endtask

  // Tests

  task automatic test_sustained();
    deadline = 30000;
    load_case("sustained");
    power_on(1'b1);
    start_traffic(0, case_blocks, 1'b0);
    finish_traffic("sustained");
    quiet_check("sustained", case_blocks);
    report_mb_cycles();
  endtask

  task automatic test_virus();
    deadline = 50000;
    load_case("virus");
    power_on(1'b1);
    start_traffic(0, case_blocks, 1'b0);
    finish_traffic("virus");
    $display("[%s] virus: %0d tile beats in %0d cycles from the first tile", now(), tile_count,
             core_cycle - first_tile_cycle);
    // Keep the idle tail short, because the whole run is the power workload
    quiet_check("virus", case_blocks, 20);
    report_mb_cycles();
    if (core_cycle >= 50000)
      fail($sformatf("virus run took %0d core cycles", core_cycle));
  endtask

  task automatic test_core_reset();
    real phases [0:4];
    logic [31:0] data;
    phases = '{0.03, 0.31, 0.52, 0.77, 0.96};
    deadline = 60000;
    load_case("core_reset");
    power_on(1'b1);
    start_traffic(0, case_blocks, 1'b0);

    for (int index = 0; index < 5; index++) begin
      string what;
      what = $sformatf("core reset %0d", index);

      // Writes in mid-traffic, odd and even counts
      wait_descriptors(6);
      case (index)
        0: begin
          write_lambda(20);
          write_lambda(33);
          write_lambda(47);
        end
        1: begin
          write_lambda(60);
          write_lambda(75);
        end
        2: write_lambda(110);
        3: begin
          write_lambda(150);
          write_lambda(170);
        end
        default: ;
      endcase
      wait_config(what);
      wait_result_count(4);
      reset_mid_traffic(phases[index], index == 4);
      abort_traffic();
      $display("[%s] %s: traffic stopped with %0d results checked", now(), what, results_checked);

      // Registers while the core is in reset
      repeat (6) fabric_step();
      report_reset_edges(what);
      if (index < 4) begin
        expect_register(REG_STATUS, 32'h1, 32'h1, {what, ", STATUS[0]"});
        expect_register(REG_LAMBDA, 32'hff, lambda_register, {what, ", LAMBDA kept"});
      end
      if (index == 1) begin
        write_lambda(90);
        expect_register(REG_LAMBDA, 32'hff, 90, {what, ", LAMBDA written in reset"});
      end

      // Traffic from descriptor 0 offered while still in reset
      start_traffic(0, case_blocks, 1'b0);
      repeat (2) fabric_step();

      // Release with a register access in the next fabric cycle
      core_rst_n = 1'b1;
      lambda_core_release();
      case (index)
        0: begin
          ahb_read_now(REG_LAMBDA, data);
          if (data[7:0] != 47)
            fail($sformatf("%s: LAMBDA read %0d in the first cycle after release, expected 47", what, data[7:0]));
        end
        1: begin
          ahb_read_now(REG_LAMBDA, data);
          if (data[7:0] != 90)
            fail($sformatf("%s: LAMBDA read %0d in the first cycle after release, expected 90", what, data[7:0]));
        end
        2: ahb_write_now(REG_LAMBDA, 130);
        3: begin
          ahb_read_now(REG_MBIST_CTRL, data);
          if (data[1:0] != {mbist_algorithm, 1'b0})
            fail($sformatf("%s: MBIST_CTRL read %0h in the first cycle after release", what, data[1:0]));
        end
        default: ;
      endcase
      wait_readies(what);
      if (index == 2)
        wait_config(what);

      // Core out of reset while the fabric is still in reset
      if (index == 4) begin
        wait_result_count(2);
        fabric_step();
        fabric_rst_n = 1'b1;
        wait_slave(what);
        ahb_write_now(REG_LAMBDA, 190);
        wait_config({what, ", after the fabric reset"});
        expect_register(REG_LAMBDA, 32'hff, 190, what);
      end
      check_first_tile(what);
    end

    finish_traffic("core_reset final traffic");
    quiet_check("core_reset", case_blocks);
  endtask

  // Fabric reset alone; the core keeps its lambda
  function automatic void fabric_reset_assert(string what);
    fabric_rst_n = 1'b0;
    lambda_register = LAMBDA_RESET;
    lambda_written = 1'b0;
    mbist_algorithm = 1'b0;
    $display("[%s] %s: fabric reset asserted at descriptor %0d, result %0d", now(), what, desc_count,
             result_count);
  endfunction

  // An access in the first fabric cycle after the release is held until the
  // registers leave reset, and then performed
  task automatic fabric_reset_event(string what, bit write_first, logic [7:0] value);
    logic [31:0] data;
    #($urandom_range(2499) * 0.001);
    fabric_reset_assert(what);
    repeat (5) fabric_step();
    fabric_rst_n = 1'b1;
    if (write_first) begin
      ahb_write_read_now(REG_LAMBDA, {24'h0, value}, data);
      if (data[7:0] != value)
        fail($sformatf("%s: LAMBDA written %0d in the first cycle after the fabric reset, then read %0d", what, value,
                       data[7:0]));
      else
        $display("[%s] %s: LAMBDA write in the first cycle held %0d cycles, read back %0d", now(), what,
                 ahb_held_waits, data[7:0]);
    end else begin
      ahb_read_now(REG_LAMBDA, data);
      if (data[7:0] != LAMBDA_RESET)
        fail($sformatf("%s: LAMBDA read %0d in the first cycle after the fabric reset", what, data[7:0]));
      else
        $display("[%s] %s: LAMBDA read in the first cycle held %0d cycles, read %0d", now(), what, ahb_held_waits,
                 data[7:0]);
    end

    // Status copies read 0 until the core sends the next one
    check_counters({what, ", at once"}, 1'b0, 1'b1);
    expect_register(REG_ID, '1, ID_VALUE, what);
    expect_register(REG_MBIST_CTRL, 32'h3, 0, what);
    expect_register(REG_MBIST_FAIL0, '1, 0, what);
    expect_register(REG_MBIST_FAIL1, 32'hffff, 0, what);
    expect_register(REG_STATUS, 32'h3c, 0, what);
    repeat (30) fabric_step();
    check_counters({what, ", 30 cycles on"}, 1'b0, 1'b0);
    expect_register(REG_STATUS, 32'h3d, 0, {what, ", 30 cycles on"});
  endtask

  // Fabric reset across a LAMBDA transfer
  // With 31 in force, 32 is written and the fabric reset falls at a point from the
  // write's data phase to about 40 ns later. The step is not a multiple of the
  // fabric period, so the points also walk across the fabric cycle. Two
  // descriptors follow each reset, and must take 31 or 32.
  localparam int SWEEP_POINTS = 16;
  localparam real SWEEP_FIRST = 0.3;
  localparam real SWEEP_STEP = 2.63;

  task automatic fabric_reset_sweep();
    for (int point = 0; point < SWEEP_POINTS; point++) begin
      string what;
      real offset;
      what = $sformatf("sweep point %0d", point);
      offset = SWEEP_FIRST + SWEEP_STEP * point;
      write_lambda(31);
      wait_config({what, ", LAMBDA 31"});

      // Reset timed from the edge that starts the write's data phase
      fork
        write_lambda(32);
        begin
          wait (ahb_htrans == 2'b10 && ahb_hwrite);
          @(posedge fabric_clk);
          #(offset);
          fabric_reset_assert($sformatf("%s, %0.2f ns into the data phase", what, offset));
        end
      join
      repeat (5) fabric_step();
      fabric_rst_n = 1'b1;
      wait_slave(what);

      // Descriptors after the reset
      descriptor_limit = 2 * point + 2;
      wait_descriptors(descriptor_limit);
    end
  endtask

  // Lambda that each sweep point's descriptors took
  function automatic void report_sweep();
    int new_value;
    new_value = 0;
    for (int point = 0; point < SWEEP_POINTS; point++) begin
      $display("[%s] sweep point %0d at %0.2f ns: descriptors %0d and %0d took lambda %0d and %0d", now(), point,
               SWEEP_FIRST + SWEEP_STEP * point, 2 * point, 2 * point + 1, result_lambda[2 * point],
               result_lambda[2 * point + 1]);
      new_value += result_lambda[2 * point + 1] == 32;
    end
    $display("[%s] fabric reset sweep: descriptors after the reset took 32 at %0d of %0d points", now(), new_value,
             SWEEP_POINTS);
  endfunction

  task automatic test_fabric_reset();
    deadline = 40000;
    load_case("fabric_reset");
    power_on(1'b1);
    write_lambda(11);
    write_lambda(50);
    write_lambda_pending(23);
    wait_config("initial lambda");

    // Sources run ahead while the sweep lets descriptors in two at a time
    descriptor_limit = 0;
    start_traffic(0, case_blocks, 1'b0);
    fabric_reset_sweep();

    // Fabric reset in traffic, LAMBDA read in the first cycle after it
    descriptor_limit = 40;
    wait_result_count(2 * SWEEP_POINTS);
    report_sweep();
    check_counters("before the fabric reset", 1'b0, 1'b0);
    fabric_reset_event("fabric reset in traffic", 1'b0, 0);

    // Two writes, then a write and a read in the first cycle after a fabric reset
    write_lambda(61);
    write_lambda(97);
    wait_config("two writes");
    descriptor_limit = 48;
    wait_descriptors(44);
    fabric_reset_event("fabric reset after two writes", 1'b1, 140);
    wait_config("write in the first cycle after the fabric reset");
    descriptor_limit = case_blocks;

    finish_traffic("fabric_reset");
    quiet_check("fabric_reset", case_blocks);
    report_lambdas("fabric_reset");
    repeat (40) fabric_step();
    check_counters("fabric_reset end", 1'b1, 1'b0);
  endtask

  task automatic test_backpressure();
    deadline = 80000;
    load_case("backpressure");
    sink_mode = SINK_STRETCHES;
    power_on(1'b1);
    start_traffic(0, case_blocks, 1'b0);
    finish_traffic("backpressure");
    quiet_check("backpressure", case_blocks);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [7:0] read_only [0:7];
    logic [7:0] later_lambdas [0:2];
    read_only = '{REG_ID, REG_STATUS, REG_ORDER_ERRORS, REG_RESULT_COUNT, REG_TILE_BEATS, REG_TILE_STALLS,
                  REG_MBIST_FAIL0, REG_MBIST_FAIL1};
    later_lambdas = '{255, 0, 37};
    deadline = 80000;
    load_case("registers");

    // Reset values with the core held in reset
    power_on(1'b0);
    check_reset_values("reset values", 1'b1);
    ahb_read_burst(32'h28, 54);
    for (int i = 0; i < 54; i++) begin
      if (ahb_burst_data[i] != 0)
        fail($sformatf("unmapped offset %02h reads %08h", 8'h28 + 4 * i, ahb_burst_data[i]));
    end
    ahb_read_burst(32'h0, 10);
    if (ahb_burst_data[0] != ID_VALUE || ahb_burst_data[1][7:0] != LAMBDA_RESET)
      fail($sformatf("back-to-back reads of ID and LAMBDA gave %08h %08h", ahb_burst_data[0], ahb_burst_data[1]));
    expect_register(32'hffffff00, '1, ID_VALUE, "ID through upper address bits");

    // Byte and halfword reads return 0, also right after a word read of the same offset
    for (int i = 0; i < 4; i++) begin
      logic [7:0] address;
      logic [2:0] size;
      address = i < 2 ? REG_ID : REG_LAMBDA;
      size = i[0] ? 3'b001 : 3'b000;
      ahb_read({24'h0, address}, data);
      ahb_read_sized({24'h0, address}, size, data);
      if (data != 0)
        fail($sformatf("read of size %0d at %02h returned %08h", size, address, data));
    end

    // Read-only and unmapped writes are ignored
    for (int i = 0; i < 8; i++)
      ahb_write({24'h0, read_only[i]}, 32'hffffffff);
    ahb_write(32'h28, 32'hffffffff);
    ahb_write(32'hfc, 32'hffffffff);
    check_reset_values("after writes to read-only registers", 1'b1);
    expect_register(32'h28, '1, 0, "unmapped after a write");
    expect_register(32'hfc, '1, 0, "unmapped after a write");

    // Read-write fields
    ahb_write(REG_LAMBDA, 32'hffffff5a);
    expect_register(REG_LAMBDA, 32'hff, 32'h5a, "LAMBDA");
    expect_register(32'h00000104, 32'hff, 32'h5a, "LAMBDA through upper address bits");
    ahb_write(32'habcd0004, 32'h4);
    expect_register(REG_LAMBDA, 32'hff, 32'h4, "LAMBDA written through upper address bits");
    ahb_write_read(REG_LAMBDA, 32'h33, data);
    if (data[7:0] != 8'h33)
      fail($sformatf("LAMBDA read in the cycle after its write gave %02h, expected 33", data[7:0]));
    ahb_write(REG_MBIST_CTRL, 32'h2);
    expect_register(REG_MBIST_CTRL, 32'h3, 32'h2, "MBIST_CTRL algorithm");
    ahb_write(REG_MBIST_CTRL, 32'h0);
    expect_register(REG_MBIST_CTRL, 32'h3, 32'h0, "MBIST_CTRL algorithm");
    ahb_write_ignored(REG_LAMBDA, 32'h77, 1'b1, 2'b00);
    ahb_write_ignored(REG_LAMBDA, 32'h77, 1'b0, 2'b10);
    expect_register(REG_LAMBDA, 32'hff, 32'h33, "LAMBDA after IDLE and unselected writes");
    ahb_write(REG_LAMBDA, 32'h4);

    // Core out of reset
    fabric_step();
    core_rst_n = 1'b1;
    lambda_core_release();
    wait_readies("registers");
    wait_config("after the core reset");
    repeat (8) fabric_step();
    expect_register(REG_STATUS, 32'h3f, 32'h0, "STATUS with the core running");

    // Eight descriptors stamped with 20, then 40 written while they wait
    gap_permille = 100;
    sink_mode = SINK_RANDOM;
    sink_permille = 800;
    write_lambda_pending(20);
    wait_config("LAMBDA 20");
    descriptor_limit = 8;
    start_traffic(0, case_blocks, 1'b0);
    wait_descriptors(8);
    write_lambda_pending(40);
    if (desc_count != 8 || result_count >= 8)
      fail($sformatf("LAMBDA 40 written with %0d descriptors accepted and %0d results out, expected 8 and fewer than 8",
                     desc_count, result_count));
    else
      $display("[%s] registers: LAMBDA 40 written with 8 descriptors queued and %0d results out", now(),
               result_count);

    // Descriptors after STATUS[1] reads 0 take 40
    wait_config("LAMBDA 40");
    descriptor_limit = 24;
    check_counters("mid-traffic", 1'b0, 1'b0);

    // Later writes, with eight descriptors let in while each is pending and eight after
    for (int step = 0; step < 3; step++) begin
      wait_descriptors(descriptor_limit);
      write_lambda_pending(later_lambdas[step]);
      descriptor_limit += 8;
      wait_config($sformatf("LAMBDA %0d", later_lambdas[step]));
      descriptor_limit += 8;
    end
    while (traffic_running > 0) begin
      check_counters("during traffic", 1'b0, 1'b0);
      repeat (100) fabric_step();
    end
    finish_traffic("registers");
    quiet_check("registers", case_blocks);
    report_lambdas("registers");

    // Counters settle to the exact counts
    repeat (40) fabric_step();
    check_counters("registers end", 1'b1, 1'b0);
    if (order_count != case_order_errors)
      fail($sformatf("bench counted %0d order errors, the case has %0d", order_count, case_order_errors));
    $display("[%s] registers: ORDER_ERRORS %0d, TILE_BEATS %0d, TILE_STALLS %0d, RESULT_COUNT %0d", now(),
             order_count, tile_count, stall_count, result_count);
  endtask

  // SRAMs that a fault plusarg names
  // The SRAM models take an instance when each of its names ends with the one
  // given at the same place, so an empty name stands for every lane and "]" for
  // every bank. The bench applies the same rule to the RTL's names.
  typedef string name_list_t [$];

  function automatic name_list_t path_names(string path);
    name_list_t names;
    int start;
    start = 0;
    for (int i = 0; i <= path.len(); i++) begin
      if (i == path.len() || path[i] == ".") begin
        names.push_back(path.substr(start, i - 1));
        start = i + 1;
      end
    end
    return names;
  endfunction

  function automatic bit names_match(string wanted, string path);
    name_list_t wanted_names;
    name_list_t path_parts;
    wanted_names = path_names(wanted);
    path_parts = path_names(path);
    if (wanted_names.size() != path_parts.size())
      return 1'b0;
    foreach (wanted_names[i]) begin
      string tail;
      tail = wanted_names[i];
      if (tail.len() > path_parts[i].len())
        return 1'b0;
      if (tail.len() > 0 && path_parts[i].substr(path_parts[i].len() - tail.len(), path_parts[i].len() - 1) != tail)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string sram_path(int number);
    int lane;
    int s;
    lane = number / 6;
    s = number % 6;
    if (s < 4)
      return $sformatf("aloft_fme_tb.dut.u_lane%0d.u_window_banks.g_bank[%0d].u_sram.u_ram", lane, s);
    return $sformatf("aloft_fme_tb.dut.u_lane%0d.u_source_buffer.g_bank[%0d].u_sram.u_ram", lane, s - 4);
  endfunction

  // SRAM number 6 l + s as MBIST_FAIL0 and MBIST_FAIL1 give it
  function automatic logic [47:0] sram_set(string wanted);
    logic [47:0] set;
    set = '0;
    for (int number = 0; number < 48; number++)
      set[number] = names_match(wanted, sram_path(number));
    return set;
  endfunction

  // Source buffers, whose words are 64 bits wide
  localparam logic [47:0] SOURCE_SRAMS = {8{6'b110000}};

  logic [47:0] stuck_srams = '0;
  logic [47:0] stuck0_srams = '0;
  logic [47:0] alias_srams = '0;

  // Fault set of one plusarg, checked against the word or address widths
  function automatic logic [47:0] fault_set(string kind, string wanted, string bit_name, string field,
                                            int window_width, int source_width);
    logic [47:0] set;
    int index;
    index = 0;
    void'($value$plusargs({bit_name, "=%d"}, index));
    set = sram_set(wanted);
    if (set == '0) begin
      $display("BENCH FAIL: +%s=%s names no SRAM of the engine", kind, wanted);
      $finish;
    end
    if (index < 0 || ((set & ~SOURCE_SRAMS) != '0 && index >= window_width) ||
        ((set & SOURCE_SRAMS) != '0 && index >= source_width)) begin
      $display("BENCH FAIL: +%s_bit=%0d lies outside the %s of an SRAM it names", kind, index, field);
      $finish;
    end
    $display("[%s] +%s: %s bit %0d faulty in %0d of 48 SRAMs, MBIST_FAIL1 %04h MBIST_FAIL0 %08h", now(), kind,
             field, index, $countones(set), set[47:32], set[31:0]);
    return set;
  endfunction

  // One MBIST run on an idle engine, or on one leaving reset with the start already written
  task automatic run_mbist(bit algorithm, string what, bit fault, bit written = 1'b0);
    logic [31:0] status;
    longint start;
    longint first_running;
    longint last_running;
    bit started;
    logic [47:0] fail_bits;
    fail_bits = '0;
    if (fault)
      fail_bits = stuck_srams | stuck0_srams;

    // Only March C- finds two addresses sharing one word
    // The solid algorithm writes one value to every word before it reads any,
    // so an SRAM whose only fault is an ignored address bit passes it.
    if (fault && algorithm == 1'b0)
      fail_bits |= alias_srams;

    if (!written)
      ahb_write(REG_MBIST_CTRL, {30'h0, algorithm, 1'b1});
    start = fabric_cycle;
    first_running = -1;
    last_running = -1;
    started = 1'b0;
    for (int i = 0; i < 4000; i++) begin
      ahb_read(REG_STATUS, status);
      if (status[2]) begin
        if (first_running < 0)
          first_running = fabric_cycle;
        last_running = fabric_cycle;
      end
      if (status[2] || !status[3])
        started = 1'b1;
      if (started && status[3] && !status[2])
        break;
    end
    if (!(started && status[3]))
      fail($sformatf("%s: MBIST did not finish (STATUS %08h)", what, status));
    $display("[%s] %s: done after about %0d fabric cycles, STATUS %02h", now(), what, fabric_cycle - start,
             status[5:0]);
    if (status[4] != fault)
      fail($sformatf("%s: STATUS[4] reads %0b", what, status[4]));
    if (status[5])
      fail($sformatf("%s: STATUS[5] set after an accepted start", what));

    // West readies low while it ran
    if (first_running >= 0 && last_running - COPY_AGE > first_running) begin
      if (ready_history[(last_running - COPY_AGE) & 8191] != ready_history[first_running & 8191])
        fail($sformatf("%s: a west ready was high while MBIST ran", what));
      $display("[%s] %s: west readies low through %0d fabric cycles of the run", now(), what,
               last_running - COPY_AGE - first_running);
    end
    expect_register(REG_MBIST_FAIL0, '1, fail_bits[31:0], {what, ", MBIST_FAIL0"});
    expect_register(REG_MBIST_FAIL1, 32'hffff, {16'h0, fail_bits[47:32]}, {what, ", MBIST_FAIL1"});
    expect_register(REG_MBIST_CTRL, 32'h3, {30'h0, algorithm, 1'b0}, {what, ", MBIST_CTRL"});
    wait_readies({what, ", readies after MBIST"});
  endtask

  // A start that the engine must refuse
  // Reading on after STATUS[5] rises covers the age of the status copies, so a
  // run that starts late is seen as well.
  task automatic expect_refused(string what);
    logic [31:0] status;
    bit started;
    int first_refused;
    ahb_write(REG_MBIST_CTRL, 32'h1);
    started = 1'b0;
    first_refused = -1;
    for (int i = 0; i < 40; i++) begin
      ahb_read(REG_STATUS, status);
      started |= status[2];
      if (status[5] && first_refused < 0)
        first_refused = i;
    end
    if (started)
      fail($sformatf("%s: MBIST started", what));
    else if (!status[5])
      fail($sformatf("%s: STATUS[5] not set (STATUS %08h)", what, status));
    else
      $display("[%s] %s: refused at read %0d, %0d results out", now(), what, first_refused, result_count);
  endtask

  // Tile beats of the batches closed within the first descriptors
  function automatic int tile_beats_before(int descriptors);
    int count;
    count = 0;
    for (int j = 0; j < case_tiles; j++) begin
      if (tile_need(j) != AFTER_RESULTS && tile_need(j) <= descriptors)
        count++;
    end
    return count;
  endfunction

  task automatic test_mbist(bit fault);
    string stuck;
    string stuck0;
    string aliased;
    longint start_cycle;
    deadline = 100000;
    load_case("mbist");
    if ($value$plusargs("sram_stuck=%s", stuck) != fault) begin
      $display("BENCH FAIL: +sram_stuck must be given with test mbist_fault only");
      $finish;
    end
    if (fault)
      stuck_srams = fault_set("sram_stuck", stuck, "sram_stuck_bit", "read", 256, 64);

    // A second set of SRAMs may hold a bit stuck at 0. Each set must hold an
    // SRAM that the other does not, so that a march writing only one value
    // misses some of the faults.
    if ($value$plusargs("sram_stuck0=%s", stuck0)) begin
      if (!fault) begin
        $display("BENCH FAIL: +sram_stuck0 must be given with test mbist_fault only");
        $finish;
      end
      stuck0_srams = fault_set("sram_stuck0", stuck0, "sram_stuck0_bit", "read", 256, 64);
      if ((stuck0_srams & ~stuck_srams) == '0 || (stuck_srams & ~stuck0_srams) == '0) begin
        $display("BENCH FAIL: +sram_stuck and +sram_stuck0 must each name an SRAM that the other does not");
        $finish;
      end
    end

    // SRAMs may ignore one address bit. One of them must hold no stuck bit,
    // so that its fail bit tells March C- from the solid algorithm.
    if ($value$plusargs("sram_alias=%s", aliased)) begin
      if (!fault) begin
        $display("BENCH FAIL: +sram_alias must be given with test mbist_fault only");
        $finish;
      end
      alias_srams = fault_set("sram_alias", aliased, "sram_alias_bit", "address", 6, 7);
      if ((alias_srams & ~(stuck_srams | stuck0_srams)) == '0) begin
        $display("BENCH FAIL: +sram_alias must name an SRAM that holds no stuck bit");
        $finish;
      end
    end

    // A start written while the core is in reset runs after the release
    power_on(1'b0);
    ahb_write(REG_MBIST_CTRL, 32'h1);
    repeat (2) fabric_step();
    core_rst_n = 1'b1;
    lambda_core_release();
    run_mbist(1'b0, "March C- written in reset", fault, 1'b1);
    run_mbist(1'b1, "solid zeros and ones", fault);
    if (fault)
      return;

    // A start while busy is refused
    start_traffic(0, 16, 1'b0);
    wait_descriptors(4);
    expect_refused("start with every lane busy");
    finish_traffic("traffic through a refused MBIST start");
    expect_register(REG_STATUS, 32'h24, 32'h20, "STATUS[5] kept until the next start");

    // Start again once idle
    repeat (20) core_step();
    run_mbist(1'b0, "March C- after traffic", 1'b0);

    // Lane 0 alone holds the first beat of source block 16
    w_src_data = source_mem[16 * 16];
    w_src_valid = 1'b1;
    while (src_count <= 16 * 16)
      core_step();
    w_src_valid = 1'b0;
    repeat (20) core_step();
    expect_refused("start with one source beat in lane 0");

    // Lane 0 alone refines macroblock 16, a batch of one, once its tiles are decoded
    start_traffic(16, 17, 1'b0);
    while (tile_count < tile_beats_before(17))
      core_step();
    repeat (200) core_step();
    if (result_count != 16)
      fail($sformatf("result 16 out before the start while lane 0 refines (%0d results)", result_count));
    start_cycle = core_cycle;
    expect_refused("start while lane 0 refines");
    finish_traffic("macroblock 16 through two refused starts");
    $display("[%s] result 16 out %0d core cycles after the start was written", now(),
             result_cycle[16] - start_cycle);

    mbist_restart();

    // Traffic on the tested SRAMs
    start_traffic(17, case_blocks, 1'b0);
    finish_traffic("traffic after MBIST");
    quiet_check("mbist", case_blocks);
  endtask

  // A second start written while MBIST runs
  // The first write starts a solid-pattern run. The second is written a number
  // of core cycles after the west readies fell: through the run, then cycle by
  // cycle across its end. A run that the second start begins cannot end before
  // the write plus the length of a run, so no read after the write may show
  // done or refused until the readies have risen at or after that point, less
  // a margin for the bench's view of the write. A solid run alone gives the
  // length.
  localparam int RESTART_MARGIN = 24;
  localparam int RESTART_FIRST = 64;
  localparam int RESTART_STEP = 37;
  localparam int RESTART_EARLY = 48;
  localparam int RESTART_LATE = 12;

  task automatic mbist_restart();
    logic [31:0] status;
    longint fall;
    longint length;
    int offsets [$];
    int early_reads;
    int longest_run;

    // Length of a solid run with the readies low
    ahb_write(REG_MBIST_CTRL, 32'h3);
    while (w_desc_ready)
      core_step();
    fall = core_cycle;
    while (!(w_desc_ready && w_src_ready && w_tile_ready))
      core_step();
    length = core_cycle - fall;
    $display("[%s] solid run alone: west readies low for %0d core cycles", now(), length);
    repeat (COPY_AGE) fabric_step();

    for (int offset = RESTART_FIRST; offset < length - RESTART_EARLY; offset += RESTART_STEP)
      offsets.push_back(offset);
    for (int offset = length - RESTART_EARLY; offset <= length + RESTART_LATE; offset++)
      offsets.push_back(offset);

    early_reads = 0;
    longest_run = 0;
    foreach (offsets[k]) begin
      longint write_cycle;
      longint earliest_end;
      bit finished;
      string what;
      what = $sformatf("second start %0d core cycles into a solid run of %0d", offsets[k], length);
      ahb_write(REG_MBIST_CTRL, 32'h3);
      while (w_desc_ready)
        core_step();
      fall = core_cycle;
      while (core_cycle < fall + offsets[k])
        core_step();
      ahb_write(REG_MBIST_CTRL, 32'h3);
      write_cycle = core_cycle;
      earliest_end = write_cycle + length - RESTART_MARGIN;
      finished = 1'b0;
      for (int i = 0; i < 2000 && !finished; i++) begin
        ahb_read(REG_STATUS, status);
        if (status[5]) begin
          fail($sformatf("%s: STATUS %02h shows a refusal on an idle engine", what, status[5:0]));
          return;
        end
        if (status[3] && ready_rise_cycle < earliest_end) begin
          if (early_reads == 0)
            fail($sformatf("%s: STATUS %02h shows done %0d core cycles after the write, before a run begun after it can end",
                           what, status[5:0], core_cycle - write_cycle));
          early_reads++;
        end
        if (status[3] && !status[2] && ready_rise_cycle >= earliest_end)
          finished = 1'b1;
      end
      if (!finished) begin
        fail($sformatf("%s: no done after the second run (STATUS %08h)", what, status));
        return;
      end
      if (status[4])
        fail($sformatf("%s: STATUS[4] set", what));
      if (ready_rise_cycle - write_cycle > longest_run)
        longest_run = ready_rise_cycle - write_cycle;
      wait_readies({what, ", readies"}, 1'b1);
    end
    $display("[%s] %0d second starts written during a solid run or around its end: %0d reads showed done early, readies back at most %0d core cycles after a second write",
             now(), offsets.size(), early_reads, longest_run);
  endtask

  // Core resets at the end of a macroblock
  // Lane 0 refines macroblock 0, a batch of one, and each core reset falls one
  // cycle later in the stretch in which the lane closes the macroblock, about
  // 20 cycles before its result would leave. A core reset clears every lane,
  // so an MBIST start written during the reset must then be taken.
  localparam int BLOCK_END_EARLIEST = 26;
  localparam int BLOCK_END_LATEST = 16;

  // Core reset with the west ports quiet
  task automatic core_reset_pulse(string what);
    core_rst_n = 1'b0;
    repeat (8) core_step();
    core_rst_n = 1'b1;
    lambda_core_release();
    wait_readies(what);
  endtask

  // Send macroblock 0 alone and return the cycle after its last tile beat
  task automatic send_first_block(output longint last_tile);
    start_traffic(0, 1, 1'b0);
    while (tile_count < tile_beats_before(1))
      core_step();
    last_tile = core_cycle;
  endtask

  // Start written while the core was in reset, on an idle engine
  task automatic expect_mbist_taken(string what);
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      ahb_read(REG_STATUS, status);
      if (status[5]) begin
        fail($sformatf("%s: MBIST start refused after the core reset (STATUS %08h)", what, status));
        return;
      end
      if (status[2] || status[3]) begin
        $display("[%s] %s: MBIST start taken at read %0d", now(), what, i);
        return;
      end
    end
    fail($sformatf("%s: MBIST did not start after the core reset (STATUS %08h)", what, status));
  endtask

  task automatic block_end_resets();
    longint last_tile;
    longint result_delay;
    core_reset_pulse("macroblock 0 alone");
    send_first_block(last_tile);
    finish_traffic("macroblock 0 alone");
    result_delay = result_cycle[0] - last_tile;
    $display("[%s] result 0 out %0d core cycles after its last tile beat", now(), result_delay);

    for (int lead = BLOCK_END_EARLIEST; lead >= BLOCK_END_LATEST; lead--) begin
      string what;
      what = $sformatf("core reset %0d cycles before result 0", lead);
      core_reset_pulse(what);
      send_first_block(last_tile);
      while (core_cycle < last_tile + result_delay - lead)
        core_step();

      // Solid-pattern start, the shorter run, written in reset
      core_rst_n = 1'b0;
      abort_traffic();
      w_desc_valid = 1'b0;
      w_src_valid = 1'b0;
      w_tile_valid = 1'b0;
      ahb_write(REG_MBIST_CTRL, 32'h3);
      repeat (2) fabric_step();
      core_rst_n = 1'b1;
      lambda_core_release();
      expect_mbist_taken(what);
    end

    // Stop the last run
    core_reset_pulse("after the resets at the end of a macroblock");
  endtask

  task automatic test_one_ahead();
    deadline = 80000;
    load_case("one_ahead");
    power_on(1'b1);
    lead_limit = 2;
    start_traffic(0, case_blocks, 1'b1);
    finish_traffic("one_ahead");
    quiet_check("one_ahead", case_blocks);
    block_end_resets();
  endtask

  task automatic test_short_batch();
    deadline = 40000;
    load_case("short_batch");
    power_on(1'b1);
    start_traffic(0, case_blocks, 1'b0);
    finish_traffic("short_batch");
    quiet_check("short_batch", case_blocks);
    repeat (40) fabric_step();
    check_counters("short_batch end", 1'b1, 1'b0);
  endtask

  task automatic test_random();
    deadline = 60000;
    load_case("random");
    gap_permille = 250;
    gap_longest = 6;
    sink_mode = SINK_RANDOM;
    sink_permille = 600;
    power_on(1'b1);
    start_traffic(0, case_blocks, 1'b0);
    while (traffic_running > 0) begin
      check_counters("random traffic", 1'b0, 1'b0);
      repeat (150) fabric_step();
    end
    finish_traffic("random");
    quiet_check("random", case_blocks);
    repeat (40) fabric_step();
    check_counters("random end", 1'b1, 1'b0);
  endtask

  // Source blocks far ahead of the descriptors, then a core reset over a slow fabric
  localparam logic [7:0] LAMBDA_AHEAD = 8'd90;
  localparam int SOURCE_SETTLE = 200;

  // Port held at the fifth block of one lane
  // Descriptor n is let in once lane n - 1 has used its first block, so after a
  // settling time every lane holds four blocks and the port waits on lane n. The
  // lanes are alike, so each must leave the same number of beats of its fifth
  // block taken, at least the four of its input FIFO. Lane n cannot free a block
  // before it has decoded a window and refined, well after the settling time.
  int fifth_block_beats [0:7];

  task automatic check_sources_held(int lane);
    int taken;
    repeat (SOURCE_SETTLE) core_step();
    taken = src_count - 16 * (32 + lane);
    fifth_block_beats[lane] = taken;
    if (!w_src_valid || w_src_ready)
      fail($sformatf("source_ahead: port not waiting on lane %0d after %0d source beats (valid %0b ready %0b)", lane,
                     src_count, w_src_valid, w_src_ready));
    else if (taken < 4)
      fail($sformatf("source_ahead: %0d beats of lane %0d's fifth block taken, its input FIFO holds 4", taken, lane));
    else if (taken != fifth_block_beats[0])
      fail($sformatf("source_ahead: %0d beats of lane %0d's fifth block taken, %0d of lane 0's", taken, lane,
                     fifth_block_beats[0]));
    else
      $display("[%s] source_ahead: port waits on lane %0d with %0d beats of its fifth block taken", now(), lane,
               taken);
  endtask

  task automatic test_source_ahead();
    longint release_cycle;
    deadline = 40000;
    load_case("source_ahead");
    power_on(1'b1);

    // Every lane holds four source blocks before descriptor 0 is offered, and the
    // first eight descriptors go one result apart, so that the fifth block of each
    // lane waits at the port while the lane holds four
    source_head_start = 32;
    serial_descriptors = 8;
    start_traffic(0, case_blocks, 1'b0);
    for (int lane = 0; lane < 8; lane++) begin
      wait_descriptors(lane + 1);
      if (lane == 0 || lane == 7)
        $display("[%s] source_ahead: descriptor %0d accepted after %0d source beats", now(), lane, src_count);
      check_sources_held(lane);
    end
    finish_traffic("sources ahead");
    quiet_check("sources ahead", case_blocks, 100);
    source_head_start = 0;
    serial_descriptors = 0;

    // Reload after a core reset: the first descriptor, offered in reset, must take the programmed lambda
    write_lambda(LAMBDA_AHEAD);
    wait_config("LAMBDA before the core reset");
    core_rst_n = 1'b0;
    $display("[%s] source_ahead: core reset asserted", now());
    repeat (3) fabric_step();
    start_traffic(0, case_blocks, 1'b0);
    fabric_step();
    core_rst_n = 1'b1;
    lambda_core_release();
    release_cycle = core_cycle;
    wait_readies("source_ahead");
    wait_descriptors(1);
    if (desc_cycle[0] != desc_ready_cycle)
      fail($sformatf("source_ahead: descriptor 0 accepted %0d cycles after w_desc_ready first rose",
                     desc_cycle[0] - desc_ready_cycle));
    $display("[%s] source_ahead: descriptor 0 accepted %0d core cycles after release, at the first edge with w_desc_ready high",
             now(), desc_cycle[0] - release_cycle);
    finish_traffic("reload");
    quiet_check("reload", case_blocks, 100);
    report_lambdas("reload");
  endtask

  // Both resets released apart
  // The gap runs from -16 to +12 core cycles in quarter cycles, the core first
  // for a positive gap, with the AHB bus idle. A write to LAMBDA starts a
  // transfer of its own, so it is made only in extra releases half a cycle past
  // each whole gap, in the first fabric cycle after the fabric's release.
  // Descriptors 4 to 7 then wait until a read of STATUS shows it sent.
  localparam int RELEASE_FIRST = -64;
  localparam int RELEASE_LAST = 48;
  localparam int RELEASE_HOLD = 20;
  localparam int READY_CORE_CYCLES = 32;
  localparam int READY_FABRIC_CYCLES = 8;
  localparam int READY_WATCH = 200;
  localparam logic [7:0] LAMBDA_RELEASE = 8'd77;
  bit release_write_done = 1'b0;

  // Move a reset pin change 10 ps if it would fall within 5 ps of an edge of its clock
  // At the edge itself the bench and the RTL may see the change in either order.
  task automatic clear_of_edge(realtime last_edge, real period);
    realtime since;
    since = $realtime - last_edge;
    if (since < 0.005 || since > period - 0.005)
      #(0.010);
  endtask

  task automatic release_fabric(real delay, bit write);
    #(delay);
    clear_of_edge(last_fabric_edge, fabric_period);
    fabric_rst_n = 1'b1;
    if (write) begin
      ahb_write_now(REG_LAMBDA, {24'h0, LAMBDA_RELEASE});
      release_write_done = 1'b1;
    end
  endtask

  task automatic release_core(real delay);
    #(delay);
    clear_of_edge(last_core_edge, core_period);
    core_rst_n = 1'b1;
    lambda_core_restart();
  endtask

  task automatic release_point(int quarter, bit write);
    real gap;
    real bound;
    real core_delay;
    real fabric_delay;
    realtime later;
    realtime ready_delay;
    string what;
    string taken;
    gap = quarter / 4.0;
    what = $sformatf("gap %0.2f cycles", gap);
    if (write)
      what = {what, ", LAMBDA written"};
    bound = READY_CORE_CYCLES * core_period + READY_FABRIC_CYCLES * fabric_period;

    // Hold both resets with the ports idle
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    lambda_register = LAMBDA_RESET;
    lambda_written = 1'b0;
    mbist_algorithm = 1'b0;
    repeat (RELEASE_HOLD) core_step();

    // Release both, the fabric first for a negative gap
    core_delay = gap < 0.0 ? -gap * core_period : 0.0;
    fabric_delay = gap > 0.0 ? gap * core_period : 0.0;
    release_write_done = !write;
    fork
      release_core(core_delay);
      release_fabric(fabric_delay, write);
    join_none
    wait (core_rst_n && fabric_rst_n);
    later = $realtime;

    // Readies within the bound
    while (!(w_desc_ready && w_src_ready && w_tile_ready) && $realtime < later + bound + READY_WATCH * core_period)
      core_step();
    if (!(w_desc_ready && w_src_ready && w_tile_ready)) begin
      fail($sformatf("%s: west readies still low %0d core cycles past the bound of %0.3f ns after the later release",
                     what, READY_WATCH, bound));
      wait (release_write_done);
      return;
    end
    ready_delay = last_core_edge - later;
    if (ready_delay > bound)
      fail($sformatf("%s: west readies rose %0.3f ns after the later release, bound %0.3f ns", what, ready_delay,
                     bound));

    // Two batches, the second after the write has reached the core
    descriptor_limit = write ? 4 : case_blocks;
    start_traffic(0, case_blocks, 1'b0);
    if (write) begin
      wait (release_write_done);
      wait_config(what);
      descriptor_limit = case_blocks;
    end
    while (traffic_running > 0)
      core_step();
    taken = "";
    for (int index = 0; index < case_blocks; index++)
      taken = {taken, $sformatf(" %0d", result_lambda[index])};
    $display("[%s] %s: readies high %0.3f ns after the later release, results took lambda%s", now(), what,
             ready_delay, taken);
  endtask

  task automatic test_reset_release();
    deadline = core_cycle + 250000;
    load_case("reset_release");
    repeat (2) @(posedge core_clk);
    checks_on = 1'b1;
    for (int quarter = RELEASE_FIRST; quarter <= RELEASE_LAST; quarter++) begin
      release_point(quarter, 1'b0);
      if ((quarter & 3) == 2)
        release_point(quarter, 1'b1);
    end
    $display("[%s] reset_release: gaps from %0d to %0d core cycles in quarter cycles", now(), RELEASE_FIRST / 4,
             RELEASE_LAST / 4);
  endtask

  // Second source block of a refining lane
  // Lane k holds the window and source of macroblock k and no other block.
  // Block 8 + k is offered at one beat a cycle 126 cycles after the lane's last
  // tile beat, so the lane has refined for at least 120 cycles past the 6-cycle
  // tile latency.
  localparam int REFINE_LEAD = 126;
  localparam int BLOCK_BEAT_BOUND = 100;
  localparam int BLOCK_WATCH = 2000;

  task automatic second_block(int lane);
    int last_beat;
    longint offered;
    longint taken;
    string what;
    what = $sformatf("lane %0d block %0d", lane, 8 + lane);
    core_reset_pulse(what);

    // Descriptors 0 to 15 and the blocks before 8 + k, then batch 0's tiles
    fork
      drive_descriptors(0, 16);
      drive_sources(0, 8 + lane);
    join
    last_beat = -1;
    for (int j = 0; j < case_tiles; j++) begin
      if (tile_need(j) == 8 && tile_mem[j][262:260] == lane)
        last_beat = j;
    end
    fork
      drive_tiles(0, 8);
    join_none
    while (tile_count <= last_beat)
      core_step();
    repeat (REFINE_LEAD) core_step();
    if (result_count != 0)
      fail($sformatf("%s: %0d results out before the block was offered", what, result_count));

    // Block 8 + k at one beat a cycle
    offered = core_cycle;
    fork
      drive_sources(8 + lane, 9 + lane);
    join_none
    while (src_count < 16 * (9 + lane) && core_cycle - offered < BLOCK_WATCH)
      core_step();
    taken = core_cycle - offered;
    if (src_count < 16 * (9 + lane)) begin
      fail($sformatf("%s: %0d of 16 beats taken in %0d cycles", what, src_count - 16 * (8 + lane), taken));
      traffic_abort = 1'b1;
      repeat (2) core_step();
      traffic_abort = 1'b0;
      return;
    end
    if (taken > BLOCK_BEAT_BOUND)
      fail($sformatf("%s: 16 beats taken %0d cycles after the first was offered, bound %0d, %0d results out", what,
                     taken, BLOCK_BEAT_BOUND, result_count));
    else
      $display("[%s] %s: 16 beats taken in %0d cycles while the lane refines", now(), what, taken);
    wait_result_count(8);
  endtask

  // Search stage one macroblock ahead
  // The stage makes a macroblock in 555 / 8 cycles and holds at most one
  // finished macroblock that it has not handed over, so it starts macroblock
  // n + 1 once n is made and n - 1 has been handed over. Times are kept in
  // eighths of a core cycle.
  localparam int STAGE_EIGHTHS = 555;
  localparam int RATE_FIRST = 16;
  localparam real RATE_MARGIN = 1.02;
  longint stage_start [0:MAX_BLOCKS];

  task automatic search_stage(int count, output longint longest_wait);
    longint made;
    longint next_start;
    longint offered;
    bit go;
    longest_wait = 0;
    stage_start[0] = 8 * core_cycle;
    made = stage_start[0] + STAGE_EIGHTHS;
    for (int index = 0; index < count; index++) begin
      next_start = made > 8 * core_cycle ? made : 8 * core_cycle;
      while (8 * core_cycle < made)
        core_step();
      offered = core_cycle;
      hand_over(index, go);
      if (core_cycle - offered > longest_wait)
        longest_wait = core_cycle - offered;
      stage_start[index + 1] = next_start;
      made = next_start + STAGE_EIGHTHS;
      if (index % 40 == 39)
        $display("[%s] search stage: macroblock %0d handed over, %0d results out", now(), index, result_count);
    end
  endtask

  task automatic stream_rate(string windows);
    longint longest_wait;
    real rate;
    real result_rate;
    core_reset_pulse({"stream with ", windows, " windows"});
    fork
      search_stage(case_blocks, longest_wait);
      drive_tiles(0, case_blocks);
      wait_results(case_blocks);
    join
    quiet_check({"stream with ", windows, " windows"}, case_blocks, 100);
    rate = (stage_start[case_blocks] - stage_start[RATE_FIRST]) / 8.0 / (case_blocks - RATE_FIRST);
    result_rate = real'(result_cycle[case_blocks - 1] - result_cycle[RATE_FIRST - 1]) / (case_blocks - RATE_FIRST);
    $display("[%s] stream with %s windows: longest hand-over %0d cycles, results every %0.2f cycles", now(), windows,
             longest_wait, result_rate);
    $display("FIGURE stream_mb_cycles_%s %0.2f", windows, rate);
    if (rate > RATE_MARGIN * STAGE_EIGHTHS / 8.0)
      fail($sformatf("stream with %s windows: one macroblock every %0.2f cycles from macroblock %0d, required %0.2f within 2%%",
                     windows, rate, RATE_FIRST, STAGE_EIGHTHS / 8.0));
  endtask

  task automatic test_source_rate();
    deadline = core_cycle + 120000;
    load_case("source_rate");
    core_reset_pulse("source_rate");
    for (int lane = 0; lane < 8; lane++)
      second_block(lane);
    stream_rate("random");
    load_case("source_rate_worst");
    stream_rate("worst");
  endtask

  // Core resets swept across a status handshake
  // The crossing sends a new copy as soon as the last one is taken, and a
  // handshake lasts at most about 18 ns at the rated clocks, so resets that
  // fall a step later each time over 20 ns from one core edge meet every
  // point of a handshake. Tile beats are counted first, so that the word
  // that the reset clears is not all zeros. The held-word check bound into
  // the crossing judges every capture.
  localparam real STATUS_STEP = 0.037;
  localparam real STATUS_SPAN = 20.0;
  localparam int STATUS_RESET_CYCLES = 16;

  task automatic test_status_reset();
    int points;
    deadline = core_cycle + 120000;
    load_case("one_ahead");
    core_reset_pulse("status_reset");
    points = int'(STATUS_SPAN / STATUS_STEP);
    $display("[%s] status_reset: %0d resets in %0.0f ps steps", now(), points, 1000.0 * STATUS_STEP);

    for (int point = 0; point < points; point++) begin
      start_traffic(0, 1, 1'b0);
      while (tile_count < 4)
        core_step();
      repeat (4) core_step();
      #(STATUS_STEP * point);
      clear_of_edge(last_core_edge, core_period);
      core_rst_n = 1'b0;
      abort_traffic();
      w_desc_valid = 1'b0;
      w_src_valid = 1'b0;
      w_tile_valid = 1'b0;
      repeat (STATUS_RESET_CYCLES) core_step();
      core_rst_n = 1'b1;
      lambda_core_restart();
      wait_readies($sformatf("status reset %0d", point), 1'b1);
      if (point % 100 == 99 || point == points - 1)
        $display("[%s] status_reset: %0d resets up to %0.3f ns after a core edge", now(), point + 1,
                 STATUS_STEP * point);
    end
  endtask
