// Configuration crossing under fabric reset

module config_crossing_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real FABRIC_PERIOD = 2.5;
  localparam int EVENTS = 300;
  localparam logic [7:0] LAMBDA_RESET = 8'd4;

  // Clocks
  // A request cut short by a fabric reset must have passed the core's
  // synchronizer before the fabric leaves the shortest reset, so +core_ns
  // stays below about 3.3 ns. The design's own ratio is the default.
  real core_period = 0.9259;
  reg core_clk = 1'b0;
  reg fabric_clk = 1'b0;

  initial begin
    if ($value$plusargs("core_ns=%f", core_period))
      $display("config_crossing: core_clk period %0.4f ns", core_period);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.377;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // Resets as at the top level
  reg core_reset_n = 1'b0;
  reg fabric_rst_n = 1'b0;
  wire fabric_reset_n;
  wire fabric_reset_core_n;

  fme_reset_sync u_fabric_reset (
    .clock       (fabric_clk),
    .reset_in_n  (fabric_rst_n),
    .test_mode   (1'b0),
    .reset_out_n (fabric_reset_n)
  );

  fme_reset_sync u_fabric_reset_core (
    .clock       (core_clk),
    .reset_in_n  (fabric_rst_n),
    .test_mode   (1'b0),
    .reset_out_n (fabric_reset_core_n)
  );

  // LAMBDA register as in fme_registers
  reg [7:0] lambda_register;
  reg       write_request = 1'b0;
  reg [7:0] write_value = 8'd0;
  reg       lambda_written = 1'b0;

  always @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      lambda_register <= LAMBDA_RESET;
      lambda_written <= 1'b0;
    end else begin
      lambda_written <= write_request;
      if (write_request)
        lambda_register <= write_value;
    end
  end

  wire       pending;
  wire       start_acknowledged;
  wire [7:0] core_lambda;
  wire       configured;
  wire       mbist_start;
  wire       mbist_algorithm;

  fme_config_crossing dut (
    .fabric_clk          (fabric_clk),
    .fabric_reset_n      (fabric_reset_n),
    .core_reset_fabric_n (1'b1),
    .lambda_written      (lambda_written),
    .start_written       (1'b0),
    .lambda              (lambda_register),
    .algorithm           (1'b0),
    .pending             (pending),
    .start_acknowledged  (start_acknowledged),
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .fabric_reset_core_n (fabric_reset_core_n),
    .core_lambda         (core_lambda),
    .configured          (configured),
    .mbist_start         (mbist_start),
    .mbist_algorithm     (mbist_algorithm)
  );

  integer errors = 0;
  integer launches = 0;
  integer takes = 0;
  integer busy_launches = 0;

  task automatic fail(input string message);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("[%0.3f ns] ERROR %0s", $realtime, message);
    end
  endtask

  // Every word launched
  reg [255:0] launched = 256'd0;

  // Launch only while the core side is idle
  // The held word changes at a launch, so the core must neither be about to
  // take a request nor still acknowledging one.
  always @(posedge fabric_clk) begin
    if (core_reset_n && dut.launch) begin
      launches = launches + 1;
      launched[lambda_register] = 1'b1;
      if (dut.u_request_sync.capture || dut.request_sync || dut.request_previous) begin
        busy_launches = busy_launches + 1;
        fail("new word launched while the core side still holds a request");
      end
    end
  end

  // Every synchronized request is taken, and applied whole
  reg [7:0] taken_word;
  integer   apply_edges = -1;

  always @(posedge core_clk) begin
    if (core_reset_n) begin
      if (dut.request_sync && !dut.request_previous) begin
        takes = takes + 1;
        taken_word = dut.held_lambda;
        apply_edges = 4;
        if (!dut.capture)
          fail("synchronized request not taken");
        if (!launched[dut.held_lambda])
          fail("core takes a word that was never launched");
      end else if (apply_edges > 0) begin
        apply_edges = apply_edges - 1;
      end
      if (apply_edges == 0) begin
        apply_edges = -1;
        #0.01;
        if (core_lambda !== taken_word)
          fail("core lambda is not the word it took");
      end
    end
  end

  // The core never loads the reset value once a value has been written
  always @(core_lambda) begin
    if (core_reset_n && launches > 0 && core_lambda === LAMBDA_RESET)
      fail("core lambda returned to the reset value");
  end

  task automatic fabric_cycles(input integer count);
    repeat (count) @(posedge fabric_clk);
  endtask

  // A write waits until the registers are out of reset, as the slave holds it
  task automatic write_lambda(input [7:0] value);
    begin
      @(posedge fabric_clk);
      #0.1;
      write_request = 1'b1;
      write_value = value;
      @(posedge fabric_clk);
      while (!fabric_reset_n)
        @(posedge fabric_clk);
      #0.1;
      write_request = 1'b0;
    end
  endtask

  task automatic wait_delivered(input [7:0] value, input integer event_index);
    integer cycles;
    begin
      cycles = 0;
      fabric_cycles(3);
      while (pending && cycles < 400) begin
        @(posedge fabric_clk);
        cycles = cycles + 1;
      end
      if (pending)
        fail("configuration transfer never completes");
      repeat (8) @(posedge core_clk);
      if (core_lambda !== value) begin
        fail("last write not delivered to the core");
        $display("  event %0d: core holds %0d, register %0d", event_index, core_lambda, value);
      end
    end
  endtask

  integer seed = 1;
  integer event_index;
  integer delay;
  integer length;
  reg [7:0] value;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      $display("config_crossing: seed %0d", seed);

    // Power-on
    fabric_cycles(6);
    fabric_rst_n = 1'b1;
    repeat (6) @(posedge core_clk);
    core_reset_n = 1'b1;
    fabric_cycles(4);

    // A fabric reset at a random point of each transfer
    for (event_index = 0; event_index < EVENTS; event_index = event_index + 1) begin
      value = 8'h10 + ((event_index * 37) % 200);
      write_lambda(value);
      delay = {$random(seed)} % 14;
      fabric_cycles(delay);
      #(({$random(seed)} % 2500) * 0.001);
      fabric_rst_n = 1'b0;
      length = 4 + {$random(seed)} % 3;
      value = 8'h11 + ((event_index * 53) % 200);

      // The next write is made in reset every other time, so that it lands
      // in the first cycle out of reset, or else a few cycles later
      if (event_index % 2 == 0) begin
        fabric_cycles(length - 1);
        fork
          write_lambda(value);
          begin
            #0.3;
            fabric_rst_n = 1'b1;
          end
        join
      end else begin
        fabric_cycles(length);
        #0.3;
        fabric_rst_n = 1'b1;
        fabric_cycles({$random(seed)} % 4);
        write_lambda(value);
      end
      wait_delivered(value, event_index);
      if (event_index % 100 == 99)
        $display("[%0.3f ns] config_crossing: %0d fabric resets, %0d launches, %0d takes, %0d errors",
                 $realtime, event_index + 1, launches, takes, errors);
    end

    if (errors == 0 && takes > EVENTS) begin
      $display("CONFIG_CROSSING PASS: %0d fabric resets, %0d launches, %0d takes", EVENTS, launches, takes);
    end else begin
      $display("CONFIG_CROSSING FAIL: %0d errors, %0d launches while the core was busy, %0d takes",
               errors, busy_launches, takes);
    end
    $finish;
  end

endmodule
