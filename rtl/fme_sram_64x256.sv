// Window bank SRAM with BIST mux
module fme_sram_64x256 (
  input  logic         clock,

  input  logic         enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data,

  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write_enable,
  input  logic [5:0]   bist_address,
  input  logic [255:0] bist_write_data
);

  fakeram7_64x256 u_ram (
    .clk     (clock),
    .ce_in   (bist_select ? bist_enable : enable),
    .we_in   (bist_select ? bist_write_enable : write_enable),
    .addr_in (bist_select ? bist_address : address),
    .wd_in   (bist_select ? bist_write_data : write_data),
    .rd_out  (read_data)
  );

endmodule
