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
  reg [255:0] stuck_mask;
  integer     stuck_bit;
  string      stuck_path;

  // Arm the stuck-at-1 fault on one read bit of this instance (bit 0 unless +sram_stuck_bit)
  initial begin
    stuck_mask = {256{1'b0}};
    stuck_bit = 0;
    if ($value$plusargs("sram_stuck=%s", stuck_path) && stuck_path == $sformatf("%m")) begin
      void'($value$plusargs("sram_stuck_bit=%d", stuck_bit));
      if (stuck_bit < 0 || stuck_bit > 255) begin
        $display("%m: +sram_stuck_bit=%0d is outside the word", stuck_bit);
        $finish;
      end
      stuck_mask[stuck_bit] = 1'b1;
      $display("%m: read bit %0d stuck at 1", stuck_bit);
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in] | stuck_mask;
      end
    end
  end

endmodule
