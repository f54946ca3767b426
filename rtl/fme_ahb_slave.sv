// AHB-Lite slave

module fme_ahb_slave (
  input  logic        fabric_clk,
  input  logic        fabric_reset_n,

  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        write_enable,
  output logic [7:0]  address,
  output logic [31:0] write_data,
  input  logic [31:0] read_data
);

  localparam logic [2:0] SIZE_WORD = 3'b010;

  logic       access;
  logic       word;
  logic [1:0] ready_history;
  logic       data_phase;
  logic       read_phase;
  logic       write_phase;

  // Address phase (NONSEQ or SEQ), sampled in reset too
  assign access = ahb_hsel & ahb_htrans[1];
  assign word = (ahb_hsize == SIZE_WORD);

  // HREADY at the last two edges
  always_ff @(posedge fabric_clk) begin
    ready_history <= {ready_history[0], ahb_hready};
  end

  // Capture the address phase, ahead of the reset
  // An access sampled in reset waits in its data phase, with HREADY low, for
  // at most the two edges that the reset synchronizer takes to release. The
  // reset clears the phase only once HREADY has been low for longer, so the
  // flops also come out 0 from an unknown start with HREADY low or unknown
  // throughout the reset.
  always_ff @(posedge fabric_clk) begin
    if (ahb_hready) begin
      data_phase <= access;
      read_phase <= access & word & ~ahb_hwrite;
      write_phase <= access & word & ahb_hwrite;
    end else if (fabric_reset_n || ready_history != 2'b00) begin
      data_phase <= data_phase;
      read_phase <= read_phase;
      write_phase <= write_phase;
    end else begin
      data_phase <= 1'b0;
      read_phase <= 1'b0;
      write_phase <= 1'b0;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (ahb_hready && access) begin
      address <= ahb_haddr;
    end
  end

  // Data phase, waits only for the end of a fabric reset
  assign ahb_hreadyout = ~data_phase | fabric_reset_n;
  assign write_enable = write_phase;
  assign write_data = ahb_hwdata;
  assign ahb_hrdata = read_phase ? read_data : 32'd0;
  assign ahb_hresp = 1'b0;

endmodule
