// West drivers and east sink

  // Traffic settings
  bit traffic_abort = 1'b0;
  int traffic_running = 0;
  int gap_permille = 0;
  int gap_longest = 4;
  int lead_limit = 0;
  int source_head_start = 0;
  int serial_descriptors = 0;
  int descriptor_limit = MAX_BLOCKS;

  // East sink settings
  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_STRETCHES = 2;
  int sink_mode = SINK_ALWAYS;
  int sink_permille = 700;

  task automatic core_step();
    @(posedge core_clk);
    #(CORE_DRIVE);
  endtask

  // Idle cycles before the next item
  function automatic int gap_cycles();
    if (gap_permille == 0 || $urandom_range(999) >= gap_permille)
      return 0;
    return $urandom_range(gap_longest, 1);
  endfunction

  task automatic idle_cycles(int cycles, output bit go);
    go = 1'b1;
    repeat (cycles) begin
      core_step();
      if (traffic_abort) begin
        go = 1'b0;
        return;
      end
    end
  endtask

  task automatic drive_descriptors(int first, int last);
    bit go;
    int gap;
    int head_beats;

    // Source blocks sent before the first descriptor
    head_beats = 16 * (first + source_head_start < last ? first + source_head_start : last);
    while (source_head_start > 0 && src_count < head_beats) begin
      w_desc_valid = 1'b0;
      core_step();
      if (traffic_abort)
        return;
    end

    for (int i = first; i < last; i++) begin
      gap = gap_cycles();
      if (gap > 0) begin
        w_desc_valid = 1'b0;
        idle_cycles(gap, go);
        if (!go)
          return;
      end

      // Opening descriptors one result apart
      while (i < serial_descriptors && result_count < i) begin
        w_desc_valid = 1'b0;
        core_step();
        if (traffic_abort)
          return;
      end

      // Descriptors held back from the limit on
      while (i >= descriptor_limit) begin
        w_desc_valid = 1'b0;
        core_step();
        if (traffic_abort)
          return;
      end

      w_desc_data = desc_mem[i];
      w_desc_valid = 1'b1;
      while (desc_count <= i) begin
        core_step();
        if (traffic_abort)
          return;
      end
    end
    w_desc_valid = 1'b0;
  endtask

  task automatic drive_sources(int first, int last);
    bit go;
    int gap;
    for (int i = 16 * first; i < 16 * last; i++) begin
      gap = gap_cycles();
      if (gap > 0) begin
        w_src_valid = 1'b0;
        idle_cycles(gap, go);
        if (!go)
          return;
      end
      w_src_data = source_mem[i];
      w_src_valid = 1'b1;
      while (src_count <= i) begin
        core_step();
        if (traffic_abort)
          return;
      end
    end
    w_src_valid = 1'b0;
  endtask

  // Descriptor and source block of one macroblock offered together
  task automatic hand_over(int index, output bit go);
    bit desc_done;
    int beat;
    go = 1'b1;
    w_desc_data = desc_mem[index];
    w_desc_valid = 1'b1;
    w_src_data = source_mem[16 * index];
    w_src_valid = 1'b1;
    desc_done = 1'b0;
    beat = 0;
    while (!desc_done || beat < 16) begin
      core_step();
      if (traffic_abort) begin
        go = 1'b0;
        return;
      end
      if (!desc_done && desc_count > index) begin
        desc_done = 1'b1;
        w_desc_valid = 1'b0;
      end
      if (beat < 16 && src_count > 16 * index + beat) begin
        beat++;
        if (beat < 16)
          w_src_data = source_mem[16 * index + beat];
        else
          w_src_valid = 1'b0;
      end
    end
  endtask

  // Macroblocks handed over a bounded number ahead of the results
  task automatic drive_paired(int first, int last);
    bit go;
    for (int i = first; i < last; i++) begin
      while (result_count + lead_limit <= i) begin
        w_desc_valid = 1'b0;
        w_src_valid = 1'b0;
        core_step();
        if (traffic_abort)
          return;
      end
      hand_over(i, go);
      if (!go)
        return;
    end
  endtask

  // Tile beats of the batches inside descriptors first to last
  task automatic drive_tiles(int first, int last);
    bit go;
    int gap;
    int need;
    for (int j = 0; j < case_tiles; j++) begin
      need = tile_need(j);
      if (need != AFTER_RESULTS && need <= first)
        continue;
      if (need != AFTER_RESULTS && need > last)
        break;
      if (need == AFTER_RESULTS && last != case_blocks)
        break;
      gap = gap_cycles();
      if (gap > 0) begin
        w_tile_valid = 1'b0;
        idle_cycles(gap, go);
        if (!go)
          return;
      end
      while (need == AFTER_RESULTS ? result_count < last : desc_count < need) begin
        w_tile_valid = 1'b0;
        core_step();
        if (traffic_abort)
          return;
      end
      w_tile_data = tile_mem[j][255:0];
      w_tile_last = tile_mem[j][256];
      tile_wrong = tile_mem[j][257];
      w_tile_lane = tile_mem[j][262:260];
      w_tile_valid = 1'b1;
      while (tile_count <= j) begin
        core_step();
        if (traffic_abort)
          return;
      end
    end
    w_tile_valid = 1'b0;
  endtask

  task automatic wait_results(int last);
    while (result_count < last && !traffic_abort)
      core_step();
  endtask

  // Traffic process for descriptors first to last
  bit traffic_start = 1'b0;
  int traffic_first = 0;
  int traffic_last = 0;
  bit traffic_paired = 1'b0;

  initial begin
    forever begin
      wait (traffic_start);
      traffic_start = 1'b0;
      fork
        if (traffic_paired)
          drive_paired(traffic_first, traffic_last);
        else
          drive_descriptors(traffic_first, traffic_last);
        if (!traffic_paired)
          drive_sources(traffic_first, traffic_last);
        drive_tiles(traffic_first, traffic_last);
        wait_results(traffic_last);
      join
      traffic_running--;
    end
  end

  task automatic start_traffic(int first, int last, bit paired);
    traffic_first = first;
    traffic_last = last;
    traffic_paired = paired;
    traffic_running++;
    traffic_start = 1'b1;
  endtask

  task automatic finish_traffic(string what);
    while (traffic_running > 0)
      core_step();
    $display("[%s] %s: %0d results checked, %0d tile beats, %0d tile stall cycles", now(), what,
             result_count, tile_count, stall_count);
  endtask

  // Stop the drivers where they are, leaving every valid as it is
  task automatic abort_traffic();
    traffic_abort = 1'b1;
    while (traffic_running > 0)
      core_step();
    traffic_abort = 1'b0;
  endtask

  // East sink
  initial begin
    int stretch;
    stretch = 0;
    forever begin
      core_step();
      case (sink_mode)
        SINK_ALWAYS: e_res_ready = 1'b1;
        SINK_RANDOM: e_res_ready = $urandom_range(999) < sink_permille;
        default: begin
          if (stretch == 0) begin
            e_res_ready = ~e_res_ready;
            stretch = e_res_ready ? $urandom_range(40, 1) : $urandom_range(3000, 300);
          end
          stretch--;
        end
      endcase
    end
  end

  // Readies up after a core reset
  task automatic wait_readies(string what, bit quiet = 1'b0);
    longint start;
    start = core_cycle;
    while (!(w_desc_ready && w_src_ready && w_tile_ready)) begin
      core_step();
      if (core_cycle - start > 3000) begin
        fail($sformatf("%s: west readies still low %0d cycles after the core reset", what, core_cycle - start));
        return;
      end
    end
    if (!quiet)
      $display("[%s] %s: west readies high %0d core cycles after release", now(), what, core_cycle - start);
  endtask

  // Interval between results n and n + 8, from each lane's second result on
  task automatic report_mb_cycles();
    longint longest;
    longint with_first;
    longest = 0;
    with_first = 0;
    for (int n = 0; n + 8 < result_count; n++) begin
      longint interval;
      interval = result_cycle[n + 8] - result_cycle[n];
      if (interval > with_first)
        with_first = interval;
      if (n >= 8 && interval > longest)
        longest = interval;
    end
    $display("[%s] longest lane interval including each lane's first result: %0d cycles", now(), with_first);
    $display("FIGURE mb_cycles %0d", longest);
  endtask
