// Behavioural model of fakeram7_64x256
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];
  reg         stuck;
  string      stuck_path;

  // Arm the stuck-at-1 fault on read bit 0 of this instance
  initial begin
    stuck = 1'b0;
    if ($value$plusargs("sram_stuck=%s", stuck_path)) begin
      stuck = (stuck_path == $sformatf("%m"));
      if (stuck) begin
        $display("%m: read bit 0 stuck at 1");
      end
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in] | {{255{1'b0}}, stuck};
      end
    end
  end

endmodule
