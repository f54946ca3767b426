// AHB-Lite slave around a fabric reset

module ahb_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real FABRIC_PERIOD = 2.5;
  localparam real DRIVE = 0.3;
  localparam logic [31:0] ID_VALUE = 32'h464D4531;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_LAMBDA = 8'h04;

  reg fabric_clk = 1'b0;

  initial forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;

  // Bus
  reg        fabric_rst_n = 1'b0;
  reg        ahb_hsel = 1'b0;
  reg [31:0] ahb_haddr = 32'h0;
  reg [1:0]  ahb_htrans = 2'b00;
  reg        ahb_hwrite = 1'b0;
  reg [2:0]  ahb_hsize = 3'b010;
  reg [31:0] ahb_hwdata = 32'h0;
  reg [1:0]  hready_mode = 2'd0;
  wire       ahb_hready;
  wire       ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire       ahb_hresp;

  // HREADY follows the slave, or is held unknown or low through reset
  localparam logic [1:0] HREADY_SLAVE = 2'd0;
  localparam logic [1:0] HREADY_UNKNOWN = 2'd1;
  localparam logic [1:0] HREADY_LOW = 2'd2;

  assign ahb_hready = (hready_mode == HREADY_UNKNOWN) ? 1'bx
                    : (hready_mode == HREADY_LOW) ? 1'b0 : ahb_hreadyout;

  // Slave and registers as at the top level
  wire        fabric_reset_n;
  wire        write_enable;
  wire [7:0]  address;
  wire [31:0] write_data;
  wire [31:0] read_data;
  wire [7:0]  lambda;
  wire        algorithm;
  wire        lambda_written;
  wire        start_written;

  fme_reset_sync u_fabric_reset (
    .clock       (fabric_clk),
    .reset_in_n  (fabric_rst_n),
    .test_mode   (1'b0),
    .reset_out_n (fabric_reset_n)
  );

  fme_ahb_slave u_ahb_slave (
    .fabric_clk     (fabric_clk),
    .fabric_reset_n (fabric_reset_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr[7:0]),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .write_enable   (write_enable),
    .address        (address),
    .write_data     (write_data),
    .read_data      (read_data)
  );

  fme_registers u_registers (
    .fabric_clk          (fabric_clk),
    .fabric_reset_n      (fabric_reset_n),
    .scan_en             (1'b0),
    .write_enable        (write_enable),
    .address             (address),
    .write_data          (write_data),
    .read_data           (read_data),
    .core_reset_fabric_n (1'b1),
    .lambda              (lambda),
    .algorithm           (algorithm),
    .lambda_written      (lambda_written),
    .start_written       (start_written),
    .config_pending      (1'b0),
    .start_acknowledged  (1'b0),
    .held_status         (164'h0),
    .status_capture      (1'b0)
  );

  integer errors = 0;
  integer checks = 0;

  task automatic fail(input string message);
    begin
      errors = errors + 1;
      $display("[%0.3f ns] ERROR %0s", $realtime, message);
    end
  endtask

  // No access completes while the registers are in reset
  reg data_phase = 1'b0;

  always @(posedge fabric_clk) begin
    if (hready_mode == HREADY_SLAVE) begin
      if (data_phase && ahb_hreadyout) begin
        checks = checks + 1;
        if (fabric_reset_n !== 1'b1)
          fail("access completed while the registers are in reset");
      end
      if (ahb_hready)
        data_phase <= ahb_hsel & ahb_htrans[1];
    end
  end

  // HREADYOUT is known and high whenever no data phase is under way
  bit leftover = 1'b0;

  always @(negedge fabric_clk) begin
    if (hready_mode == HREADY_SLAVE && !leftover && !data_phase && ahb_hreadyout !== 1'b1)
      fail("HREADYOUT not high outside a data phase");
  end

  // The phase flops are clear and HREADYOUT high before the reset ends
  task automatic check_cleared(input string what);
    begin
      if (u_ahb_slave.data_phase !== 1'b0 || u_ahb_slave.write_phase !== 1'b0
          || u_ahb_slave.read_phase !== 1'b0 || ahb_hreadyout !== 1'b1)
        fail($sformatf("%0s: data phase %b, HREADYOUT %b at the end of reset", what,
                       u_ahb_slave.data_phase, ahb_hreadyout));
    end
  endtask

  task automatic step();
    @(posedge fabric_clk);
    #(DRIVE);
  endtask

  // One access: the address phase is sampled at the next edge, then the data
  // phase lasts until HREADYOUT is high at an edge
  task automatic access(input bit write, input [7:0] offset, input [31:0] data,
                        output [31:0] read_value, output integer waits);
    begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = write;
      ahb_haddr = {24'h0, offset};
      step();
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hwdata = data;
      waits = 0;
      while (ahb_hreadyout !== 1'b1) begin
        step();
        waits = waits + 1;
        if (waits > 40) begin
          fail("data phase never ends");
          disable access;
        end
      end
      read_value = ahb_hrdata;
      step();
    end
  endtask

  // Release the fabric reset and start an access whose address phase is
  // sampled at the given edge after release (0: the last edge in reset)
  task automatic held_access(input integer edge_after, input bit write, input [31:0] data,
                             input integer expected_waits, input [31:0] expected_read);
    reg [31:0] value;
    integer waits;
    begin
      fabric_rst_n = 1'b0;
      repeat (5) step();
      if (edge_after == 0) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = write;
        ahb_haddr = {24'h0, REG_LAMBDA};
        step();
        fabric_rst_n = 1'b1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hwdata = data;
        waits = 0;
        while (ahb_hreadyout !== 1'b1 && waits < 40) begin
          step();
          waits = waits + 1;
        end
        value = ahb_hrdata;
        step();
      end else begin
        #(FABRIC_PERIOD / 2.0);
        fabric_rst_n = 1'b1;
        repeat (edge_after - 1) step();
        access(write, REG_LAMBDA, data, value, waits);
      end
      if (waits != expected_waits)
        fail($sformatf("access sampled at edge %0d after release waited %0d cycles, expected %0d",
                       edge_after, waits, expected_waits));
      if (!write && value !== expected_read)
        fail($sformatf("read sampled at edge %0d after release returned %08h, expected %08h",
                       edge_after, value, expected_read));
      access(1'b0, REG_LAMBDA, 32'h0, value, waits);
      if (write && value !== data)
        fail($sformatf("write sampled at edge %0d after release left LAMBDA at %08h, expected %08h",
                       edge_after, value, data));
      $display("[%0.3f ns] ahb_reset: %0s sampled at edge %0d after release, %0d wait cycles",
               $realtime, write ? "write" : "read", edge_after, expected_waits);
    end
  endtask

  reg [31:0] value;
  integer waits;

  initial begin
    // HREADY unknown through a reset from time 0
    $display("ahb_reset: HREADY unknown through reset");
    hready_mode = HREADY_UNKNOWN;
    repeat (6) step();
    check_cleared("HREADY unknown");
    fabric_rst_n = 1'b1;
    repeat (2) step();
    hready_mode = HREADY_SLAVE;
    step();

    // HREADY low through reset
    $display("ahb_reset: HREADY low through reset");
    fabric_rst_n = 1'b0;
    step();
    hready_mode = HREADY_LOW;
    repeat (5) step();
    check_cleared("HREADY low");
    fabric_rst_n = 1'b1;
    repeat (2) step();
    hready_mode = HREADY_SLAVE;
    step();

    // A write phase left over from power-up, HREADY from the slave
    // The flops start at 1 as they may in silicon, which holds HREADY low.
    $display("ahb_reset: write phase left over at power-up");
    fabric_rst_n = 1'b0;
    repeat (3) step();
    leftover = 1'b1;
    u_ahb_slave.data_phase = 1'b1;
    u_ahb_slave.write_phase = 1'b1;
    u_ahb_slave.address = REG_LAMBDA;
    u_ahb_slave.ready_history = 2'b00;
    ahb_hwdata = 32'h99;
    repeat (4) step();
    check_cleared("leftover write phase");
    leftover = 1'b0;
    fabric_rst_n = 1'b1;
    repeat (3) step();
    access(1'b0, REG_LAMBDA, 32'h0, value, waits);
    if (value !== 32'h4)
      fail($sformatf("LAMBDA reads %08h after a leftover write phase, expected the reset value", value));

    // Accesses out of reset take no wait state
    access(1'b0, REG_ID, 32'h0, value, waits);
    if (value !== ID_VALUE || waits != 0)
      fail("ID read out of reset");
    access(1'b1, REG_LAMBDA, 32'h33, value, waits);
    if (waits != 0)
      fail("write out of reset waited");

    // Accesses sampled around the release
    // The synchronizer releases the registers just after the second edge, so
    // an access sampled at the first edge waits one cycle and a later one none.
    held_access(0, 1'b1, 32'h5A, 2, 32'h0);
    held_access(1, 1'b1, 32'h6B, 1, 32'h0);
    held_access(2, 1'b1, 32'h7C, 0, 32'h0);
    held_access(3, 1'b1, 32'h8D, 0, 32'h0);
    held_access(0, 1'b0, 32'h0, 2, 32'h4);
    held_access(1, 1'b0, 32'h0, 1, 32'h4);
    held_access(2, 1'b0, 32'h0, 0, 32'h4);

    if (errors == 0 && checks > 10) begin
      $display("AHB_RESET PASS: %0d completions checked", checks);
    end else begin
      $display("AHB_RESET FAIL: %0d errors, %0d completions checked", errors, checks);
    end
    $finish;
  end

endmodule
