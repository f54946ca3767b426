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

  logic transfer;
  logic read_phase;
  logic write_phase;

  // Address phase of a word access (NONSEQ or SEQ)
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready & (ahb_hsize == SIZE_WORD);

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      read_phase <= 1'b0;
      write_phase <= 1'b0;
      address <= 8'd0;
    end else begin
      read_phase <= transfer & ~ahb_hwrite;
      write_phase <= transfer & ahb_hwrite;
      if (transfer) begin
        address <= ahb_haddr;
      end
    end
  end

  // Data phase, no wait state
  assign write_enable = write_phase;
  assign write_data = ahb_hwdata;
  assign ahb_hrdata = read_phase ? read_data : 32'd0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

endmodule
