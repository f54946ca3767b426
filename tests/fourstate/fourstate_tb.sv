// Four-state check of the control outputs after reset

module fourstate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.9259;
  localparam real FABRIC_PERIOD = 2.5;
  localparam int IDLE_CYCLES = 400;

  // Clocks
  reg core_clk = 1'b0;
  reg fabric_clk = 1'b0;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.7317;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // Idle inputs
  reg core_rst_n;
  reg fabric_rst_n;
  wire w_tile_ready;
  wire w_src_ready;
  wire w_desc_ready;
  wire e_res_valid;
  wire [63:0] e_res_data;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire [32:0] scan_out;

  aloft_fme dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .w_tile_valid(1'b0),
    .w_tile_ready(w_tile_ready),
    .w_tile_data(256'h0),
    .w_tile_lane(3'h0),
    .w_tile_last(1'b0),
    .w_src_valid(1'b0),
    .w_src_ready(w_src_ready),
    .w_src_data(128'h0),
    .w_desc_valid(1'b0),
    .w_desc_ready(w_desc_ready),
    .w_desc_data(64'h0),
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
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(33'h0),
    .scan_out(scan_out)
  );

  // Control outputs, data buses left out
  wire [39:0] control = {w_tile_ready, w_src_ready, w_desc_ready, e_res_valid, ahb_hreadyout, ahb_hresp, scan_out};

  function automatic string unknown_names();
    string names;
    names = "";
    if ($isunknown(w_tile_ready)) names = {names, " w_tile_ready"};
    if ($isunknown(w_src_ready)) names = {names, " w_src_ready"};
    if ($isunknown(w_desc_ready)) names = {names, " w_desc_ready"};
    if ($isunknown(e_res_valid)) names = {names, " e_res_valid"};
    if ($isunknown(ahb_hreadyout)) names = {names, " ahb_hreadyout"};
    if ($isunknown(ahb_hresp)) names = {names, " ahb_hresp"};
    for (int chain = 0; chain < 33; chain++)
      if ($isunknown(scan_out[chain])) names = {names, $sformatf(" scan_out[%0d]", chain)};
    return names;
  endfunction

  // Sample on every edge of either clock once checking is on
  reg checking = 1'b0;
  integer samples = 0;
  integer failures = 0;

  always @(posedge core_clk or negedge core_clk or posedge fabric_clk or negedge fabric_clk) begin
    if (checking) begin
      samples = samples + 1;
      if ($isunknown(control)) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("[%0.3f ns] ERROR X or Z on%s", $realtime, unknown_names());
      end
    end
  end

  integer core_cycle = 0;

  always @(posedge core_clk)
    core_cycle = core_cycle + 1;

  task automatic core_cycles(input integer count);
    repeat (count) @(posedge core_clk);
  endtask

  initial begin
    // A bad start for the self-check: sample from time 0 before any reset
    if ($test$plusargs("before_reset")) begin
      $display("fourstate: checking from time 0, resets asserted only after 20 core cycles");
      core_rst_n = 1'b1;
      fabric_rst_n = 1'b1;
      checking = 1'b1;
      core_cycles(20);
    end
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    $display("[%0.3f ns] fourstate: both resets asserted", $realtime);

    // Checks start once the reset has acted on the first core edges
    core_cycles(4);
    checking = 1'b1;
    core_cycles(16);
    fabric_rst_n = 1'b1;
    $display("[%0.3f ns] fourstate: fabric reset released", $realtime);
    core_cycles(10);
    core_rst_n = 1'b1;
    $display("[%0.3f ns] fourstate: core reset released", $realtime);

    // Idle after reset
    for (integer block = 0; block < IDLE_CYCLES / 100; block = block + 1) begin
      core_cycles(100);
      $display("[%0.3f ns] fourstate: %0d idle cycles, %0d samples, %0d with X or Z, readies %b%b%b",
               $realtime, 100 * (block + 1), samples, failures, w_tile_ready, w_src_ready, w_desc_ready);
    end

    if (failures != 0 || samples == 0) begin
      $display("FOURSTATE FAIL: %0d of %0d samples with X or Z on a control output", failures, samples);
      $fatal(1);
    end
    if (!(w_tile_ready && w_src_ready && w_desc_ready)) begin
      $display("FOURSTATE FAIL: west readies not all high after %0d idle cycles", IDLE_CYCLES);
      $fatal(1);
    end
    $display("FOURSTATE PASS: %0d samples, control outputs known from reset on", samples);
    $finish;
  end

endmodule
