// AHB-Lite master and register checks

  longint fabric_cycle = 0;
  logic ahb_ready_sample = 1'b1;
  logic [31:0] ahb_rdata_sample = '0;
  logic ahb_resp_sample = 1'b0;
  int result_history [0:63] = '{default: 0};
  int beat_history [0:63] = '{default: 0};
  int stall_history [0:63] = '{default: 0};

  always @(posedge fabric_clk) begin
    fabric_cycle <= fabric_cycle + 1;
    ahb_ready_sample <= ahb_hreadyout;
    ahb_rdata_sample <= ahb_hrdata;
    ahb_resp_sample <= ahb_hresp;
    result_history[fabric_cycle[5:0]] <= result_count;
    beat_history[fabric_cycle[5:0]] <= tile_count;
    stall_history[fabric_cycle[5:0]] <= stall_count;
  end

  task automatic fabric_step();
    @(posedge fabric_clk);
    #(FABRIC_DRIVE);
  endtask

  // Fabric reset edges
  // Through a two-stage synchronizer the registers are in reset from the third or
  // fourth fabric_clk edge after fabric_rst_n falls until at least the second edge
  // after it rises. An address phase sampled up to the third edge after the rise
  // may meet them in reset and be held.
  localparam int FABRIC_RESET_IN = 4;
  localparam int FABRIC_RESET_OUT = 2;
  localparam int HELD_ADDRESS_EDGES = 3;
  localparam int HELD_WAITS_MAX = 4;
  int fabric_low_edges = 0;
  int fabric_high_edges = 0;
  realtime last_fabric_edge = 0;
  bit ahb_phase_open = 1'b0;
  bit ahb_phase_held = 1'b0;
  logic [31:0] ahb_phase_address = '0;

  always @(posedge fabric_clk)
    last_fabric_edge = $realtime;

  bit fabric_reset_seen = 1'b0;
  wire fabric_reset_acted = fabric_reset_seen || (!fabric_rst_n && fabric_low_edges + 1 >= FABRIC_RESET_IN);

  always @(posedge fabric_clk) begin
    fabric_low_edges <= fabric_rst_n ? 0 : fabric_low_edges + 1;
    fabric_reset_seen <= fabric_reset_acted;
    fabric_high_edges <= fabric_rst_n ? fabric_high_edges + 1 : 0;
    if (checks_on) begin
      if (!fabric_rst_n && ahb_htrans != 2'b00)
        fail($sformatf("bench drove HTRANS %b with fabric_rst_n low", ahb_htrans));

      // No data phase completes while the registers are in reset
      if (ahb_phase_open && ahb_hreadyout && !fabric_rst_n && fabric_low_edges + 1 >= FABRIC_RESET_IN)
        fail($sformatf("AHB access to %08h completed at edge %0d after fabric_rst_n fell", ahb_phase_address,
                       fabric_low_edges + 1));
      if (ahb_phase_open && ahb_hreadyout && fabric_rst_n && fabric_high_edges + 1 <= FABRIC_RESET_OUT)
        fail($sformatf("AHB access to %08h completed at edge %0d after fabric_rst_n rose, with the registers in reset",
                       ahb_phase_address, fabric_high_edges + 1));

      // IDLE gets a zero-wait response
      // From power-on the slave is judged only once the reset has reached it.
      if (fabric_reset_acted && !ahb_phase_open && !ahb_hreadyout)
        fail("ahb_hreadyout low with no transfer in its data phase");
    end

    // Address phase sampled
    if (ahb_hready) begin
      ahb_phase_open <= ahb_hsel && ahb_htrans[1];
      ahb_phase_held <= !fabric_rst_n || fabric_high_edges + 1 <= HELD_ADDRESS_EDGES;
      ahb_phase_address <= ahb_haddr;
    end
  end

  // ahb_hreadyout changes only at fabric_clk edges
  always @(ahb_hreadyout) begin
    if (checks_on && $realtime != last_fabric_edge)
      fail($sformatf("ahb_hreadyout changed to %0b between fabric_clk edges", ahb_hreadyout));
  end

  // Requests to the master process
  localparam int AHB_READ = 0;
  localparam int AHB_WRITE = 1;
  localparam int AHB_WRITE_READ = 2;
  localparam int AHB_IGNORED = 3;
  localparam int AHB_BURST = 4;
  localparam int AHB_SIZED_READ = 5;

  bit ahb_request = 1'b0;
  int ahb_kind = AHB_READ;
  bit ahb_now = 1'b0;
  logic [31:0] ahb_address_request = '0;
  logic [31:0] ahb_data_request = '0;
  bit ahb_select_request = 1'b1;
  logic [1:0] ahb_transfer_request = 2'b10;
  logic [2:0] ahb_size_request = 3'b010;
  int ahb_burst_count = 0;
  logic [31:0] ahb_result = '0;
  logic [31:0] ahb_burst_data [0:63];
  int ahb_held_waits = 0;

  // Register model after a completed write
  // A write that completes just after fabric_rst_n falls is performed before the
  // registers enter reset, so the core may still receive it.
  function automatic void note_write(logic [31:0] address, logic [31:0] data);
    case (address[7:0])
      REG_LAMBDA: begin
        lambda_push(data[7:0]);
        if (fabric_rst_n) begin
          lambda_register = data[7:0];
          lambda_written = 1'b1;
        end
      end
      REG_MBIST_CTRL: begin
        if (fabric_rst_n)
          mbist_algorithm = data[1];
      end
      default: ;
    endcase
  endfunction

  task automatic ahb_drive_address(logic write, logic [31:0] address);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
  endtask

  task automatic ahb_drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
  endtask

  // Wait for the edge that ends the current phase
  // Only an access that met the registers in reset may see wait states.
  task automatic ahb_phase_end();
    int waits;
    bit held;
    waits = 0;
    held = 1'b1;
    fabric_step();
    while (!ahb_ready_sample && waits < 16) begin
      waits++;
      held &= ahb_phase_held;
      fabric_step();
    end
    if (waits > 0 && !held)
      fail($sformatf("AHB access to %08h saw %0d wait states", ahb_address_request, waits));
    else if (waits > HELD_WAITS_MAX)
      fail($sformatf("AHB access to %08h held for %0d wait states after the fabric reset", ahb_address_request,
                     waits));
    if (waits > ahb_held_waits)
      ahb_held_waits = waits;
    if (ahb_resp_sample)
      fail($sformatf("AHB access to %08h got an ERROR response", ahb_address_request));
  endtask

  // Master process
  initial begin
    int high;
    ahb_drive_idle();
    forever begin
      wait (ahb_request);
      if (!ahb_now)
        fabric_step();

      // HTRANS stays IDLE through a fabric reset
      while (!fabric_rst_n)
        fabric_step();
      ahb_held_waits = 0;
      high = lambda_high;
      case (ahb_kind)
        AHB_READ: begin
          ahb_drive_address(1'b0, ahb_address_request);
          ahb_phase_end();
          ahb_drive_idle();
          ahb_phase_end();
          ahb_result = ahb_rdata_sample;

          // Acknowledged configuration narrows the lambda window
          if (ahb_address_request[7:0] == REG_STATUS && !ahb_result[1] && lambda_written)
            lambda_low = high;
        end
        AHB_WRITE: begin
          ahb_drive_address(1'b1, ahb_address_request);
          ahb_phase_end();
          ahb_drive_idle();
          ahb_hwdata = ahb_data_request;
          ahb_phase_end();
          note_write(ahb_address_request, ahb_data_request);
        end
        AHB_WRITE_READ: begin
          ahb_drive_address(1'b1, ahb_address_request);
          ahb_phase_end();
          ahb_hwdata = ahb_data_request;
          ahb_drive_address(1'b0, ahb_address_request);
          ahb_phase_end();
          note_write(ahb_address_request, ahb_data_request);
          ahb_drive_idle();
          ahb_phase_end();
          ahb_result = ahb_rdata_sample;
        end
        AHB_SIZED_READ: begin
          ahb_drive_address(1'b0, ahb_address_request);
          ahb_hsize = ahb_size_request;
          ahb_phase_end();
          ahb_drive_idle();
          ahb_phase_end();
          ahb_result = ahb_rdata_sample;
        end
        AHB_IGNORED: begin
          ahb_hsel = ahb_select_request;
          ahb_haddr = ahb_address_request;
          ahb_htrans = ahb_transfer_request;
          ahb_hwrite = 1'b1;
          ahb_phase_end();
          ahb_drive_idle();
          ahb_hwdata = ahb_data_request;
          ahb_phase_end();
        end
        default: begin
          for (int i = 0; i <= ahb_burst_count; i++) begin
            if (i < ahb_burst_count)
              ahb_drive_address(1'b0, ahb_address_request + 4 * i);
            else
              ahb_drive_idle();
            ahb_phase_end();
            if (i > 0)
              ahb_burst_data[i - 1] = ahb_rdata_sample;
          end
        end
      endcase
      ahb_request = 1'b0;
    end
  end

  task automatic ahb_call(int kind, logic [31:0] address, logic [31:0] data, bit now);
    ahb_kind = kind;
    ahb_address_request = address;
    ahb_data_request = data;
    ahb_now = now;
    ahb_request = 1'b1;
    wait (!ahb_request);
  endtask

  // Accesses from the next fabric cycle on
  task automatic ahb_write(logic [31:0] address, logic [31:0] data);
    ahb_call(AHB_WRITE, address, data, 1'b0);
  endtask

  task automatic ahb_read(logic [31:0] address, output logic [31:0] data);
    ahb_call(AHB_READ, address, 0, 1'b0);
    data = ahb_result;
  endtask

  // Accesses whose address phase starts at once, between fabric edges
  task automatic ahb_write_now(logic [31:0] address, logic [31:0] data);
    ahb_call(AHB_WRITE, address, data, 1'b1);
  endtask

  task automatic ahb_read_now(logic [31:0] address, output logic [31:0] data);
    ahb_call(AHB_READ, address, 0, 1'b1);
    data = ahb_result;
  endtask

  // Write then read of the same address with the phases overlapped
  task automatic ahb_write_read(logic [31:0] address, logic [31:0] data, output logic [31:0] read_data);
    ahb_call(AHB_WRITE_READ, address, data, 1'b0);
    read_data = ahb_result;
  endtask

  // The same, with the write's address phase starting at once
  task automatic ahb_write_read_now(logic [31:0] address, logic [31:0] data, output logic [31:0] read_data);
    ahb_call(AHB_WRITE_READ, address, data, 1'b1);
    read_data = ahb_result;
  endtask

  // Reads of consecutive words in consecutive cycles
  task automatic ahb_read_burst(logic [31:0] first, int count);
    ahb_burst_count = count;
    ahb_call(AHB_BURST, first, 0, 1'b0);
  endtask

  // Write that the slave must not take
  task automatic ahb_write_ignored(logic [31:0] address, logic [31:0] data, bit select, logic [1:0] transfer);
    ahb_select_request = select;
    ahb_transfer_request = transfer;
    ahb_call(AHB_IGNORED, address, data, 1'b0);
  endtask

  // Read of another size than a word, which must return 0
  task automatic ahb_read_sized(logic [31:0] address, logic [2:0] size, output logic [31:0] data);
    ahb_size_request = size;
    ahb_call(AHB_SIZED_READ, address, 0, 1'b0);
    data = ahb_result;
  endtask

  task automatic expect_register(logic [31:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %02h read %08h, expected %08h under mask %08h", what, address[7:0],
                     data, value, mask));
  endtask

  // Read ID until the slave answers after a fabric reset
  task automatic wait_slave(string what);
    logic [31:0] data;
    int reads;
    reads = 0;
    do begin
      ahb_read(REG_ID, data);
      reads++;
    end while (data != ID_VALUE && reads < 20);
    if (data != ID_VALUE)
      fail($sformatf("%s: ID still reads %08h 20 reads after the fabric reset", what, data));
    else
      $display("[%s] %s: slave answers at read %0d after the fabric reset", now(), what, reads);
  endtask

  // Wait until the core has taken the configuration
  task automatic wait_config(string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      ahb_read(REG_STATUS, status);
      reads++;
    end while (status[1] && reads < 200);
    if (status[1])
      fail($sformatf("%s: STATUS[1] still high after 200 reads", what));
  endtask

  task automatic write_lambda(logic [7:0] value);
    ahb_write(REG_LAMBDA, {24'h0, value});
    $display("[%s] LAMBDA written %0d after descriptor %0d", now(), value, desc_count);
  endtask

  // Write LAMBDA and read STATUS in the next cycle: the transfer must show as pending
  task automatic write_lambda_pending(logic [7:0] value);
    logic [31:0] status;
    write_lambda(value);
    ahb_read_now(REG_STATUS, status);
    if (!status[1])
      fail($sformatf("STATUS[1] read 0 in the cycle after a LAMBDA write (STATUS %08h)", status));
  endtask

  // Counter copies against the bench's own counts
  // A copy lies between the count COPY_AGE fabric cycles before the read and
  // the count now. Order errors are counted when a tile reaches the order
  // check, a few beats behind the port. After a fabric reset a copy may also read 0.
  task automatic check_counters(string what, bit exact, bit zero_allowed);
    logic [31:0] value;
    logic [7:0] address;
    int oldest;
    int current;
    string name;
    for (int i = 0; i < 4; i++) begin
      address = REG_ORDER_ERRORS + 4 * i;
      ahb_read({24'h0, address}, value);
      case (i)
        0: begin
          name = "ORDER_ERRORS";
          oldest = beat_history[(fabric_cycle - COPY_AGE) & 63] - ORDER_CHECK_DEPTH;
          oldest = order_before[oldest < 0 ? 0 : oldest];
          current = order_count;
          if (value[31:16] != 0)
            fail($sformatf("%s: ORDER_ERRORS bits 31:16 read %04h", what, value[31:16]));
          if (oldest > 65535)
            oldest = 65535;
          if (current > 65535)
            current = 65535;
        end
        1: begin
          name = "RESULT_COUNT";
          oldest = result_history[(fabric_cycle - COPY_AGE) & 63];
          current = result_count;
        end
        2: begin
          name = "TILE_BEATS";
          oldest = beat_history[(fabric_cycle - COPY_AGE) & 63];
          current = tile_count;
        end
        default: begin
          name = "TILE_STALLS";
          oldest = stall_history[(fabric_cycle - COPY_AGE) & 63];
          current = stall_count;
        end
      endcase
      if (exact ? value != current
                : !(zero_allowed && value == 0) && (value < oldest || value > current))
        fail($sformatf("%s: %s reads %0d, the bench counted %0d %0d fabric cycles before and %0d now", what,
                       name, value, oldest, COPY_AGE, current));
    end
  endtask

  // Reset values of every register
  task automatic check_reset_values(string what, bit core_in_reset);
    logic [31:0] masks [0:9];
    logic [31:0] values [0:9];
    masks = '{'1, 32'hff, 32'h3f, 32'hffff, '1, '1, '1, 32'h3, '1, 32'hffff};
    values = '{ID_VALUE, LAMBDA_RESET, {31'h0, core_in_reset}, 0, 0, 0, 0, 0, 0, 0};
    for (int i = 0; i < 10; i++)
      expect_register(4 * i, masks[i], values[i], what);
  endtask
