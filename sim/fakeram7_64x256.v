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
  reg [255:0]  stuck0_mask;
  integer     stuck0_bit;
  string      stuck0_path;
  integer     stuck_bit;
  string      stuck_path;
  reg [5:0]   alias_mask;
  integer     alias_bit;
  string      alias_path;

  // Match the plusarg's path name by name, from the end
  // A flattened netlist keeps every name but may prefix the ones it joined,
  // so each name of this instance must end with the one asked for.
  function automatic bit same_instance(input string wanted, input string here);
    int i;
    int j;
    i = wanted.len() - 1;
    j = here.len() - 1;
    while (i >= 0) begin
      while (j >= 0 && (here[j] == "\\" || here[j] == " "))
        j--;
      if (wanted[i] == ".") begin
        while (j >= 0 && here[j] != ".")
          j--;
        if (j < 0)
          return 1'b0;
      end else if (j < 0 || here[j] != wanted[i]) begin
        return 1'b0;
      end
      i--;
      j--;
    end
    while (j >= 0 && here[j] != ".")
      j--;
    return j < 0;
  endfunction

  // Arm the stuck-at-1 fault on one read bit of this instance (bit 0 unless +sram_stuck_bit)
  initial begin
    stuck_mask = {256{1'b0}};
    stuck_bit = 0;
    if ($value$plusargs("sram_stuck=%s", stuck_path) && same_instance(stuck_path, $sformatf("%m"))) begin
      void'($value$plusargs("sram_stuck_bit=%d", stuck_bit));
      if (stuck_bit < 0 || stuck_bit > 255) begin
        $display("%m: +sram_stuck_bit=%0d is outside the word", stuck_bit);
        $finish;
      end
      stuck_mask[stuck_bit] = 1'b1;
      $display("%m: read bit %0d stuck at 1", stuck_bit);
    end
  end

  // Arm the stuck-at-0 fault on one read bit of this instance (bit 0 unless +sram_stuck0_bit)
  initial begin
    stuck0_mask = {256{1'b0}};
    stuck0_bit = 0;
    if ($value$plusargs("sram_stuck0=%s", stuck0_path) && same_instance(stuck0_path, $sformatf("%m"))) begin
      void'($value$plusargs("sram_stuck0_bit=%d", stuck0_bit));
      if (stuck0_bit < 0 || stuck0_bit > 255) begin
        $display("%m: +sram_stuck0_bit=%0d is outside the word", stuck0_bit);
        $finish;
      end
      stuck0_mask[stuck0_bit] = 1'b1;
      $display("%m: read bit %0d stuck at 0", stuck0_bit);
    end
  end

  // Arm the address fault on this instance (address bit 0 unless +sram_alias_bit)
  // The decoder ignores that bit on reads and writes, so each word whose
  // address has it set is the same storage as the word with it clear.
  initial begin
    alias_mask = {6{1'b0}};
    alias_bit = 0;
    if ($value$plusargs("sram_alias=%s", alias_path) && same_instance(alias_path, $sformatf("%m"))) begin
      void'($value$plusargs("sram_alias_bit=%d", alias_bit));
      if (alias_bit < 0 || alias_bit > 5) begin
        $display("%m: +sram_alias_bit=%0d is outside the address", alias_bit);
        $finish;
      end
      alias_mask[alias_bit] = 1'b1;
      $display("%m: address bit %0d ignored", alias_bit);
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in & ~alias_mask] <= wd_in;
      end else begin
        rd_out <= (mem[addr_in & ~alias_mask] | stuck_mask) & ~stuck0_mask;
      end
    end
  end

endmodule
