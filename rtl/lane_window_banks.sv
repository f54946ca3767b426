// Window banks
module lane_window_banks (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         write_valid,
  input  logic         write_window,
  input  logic [4:0]   write_row,
  input  logic [255:0] write_data,

  input  logic         read_enable,
  input  logic         read_window,
  input  logic [5:0]   read_address_even,
  input  logic [5:0]   read_address_odd,
  output logic [255:0] read_data_even,
  output logic [255:0] read_data_odd,

  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write_enable,
  input  logic [5:0]   bist_address,
  input  logic [255:0] bist_write_data,
  output logic [255:0] bank_read_data0,
  output logic [255:0] bank_read_data1,
  output logic [255:0] bank_read_data2,
  output logic [255:0] bank_read_data3
);

  logic [255:0] bank_data [4];

  // The read window selects 512 bits of bank data, more than one register
  // can drive within the period (setup -22.3 ps at SS in run lane-final-1).
  // Each of eight copies selects a 32-bit slice of both read words; keep
  // stops synthesis from merging them.
  localparam int SELECT_COPIES = 8;
  localparam int SLICE = 256 / SELECT_COPIES;

  (* keep *) logic [SELECT_COPIES-1:0] read_window_q;

  // Banks 0/1 hold window A, banks 2/3 window B, even rows first
  for (genvar b = 0; b < 4; b++) begin : g_bank
    localparam logic WINDOW = 1'(b / 2);
    localparam logic ODD = 1'(b % 2);

    logic       write_hit;
    logic       read_hit;
    logic [5:0] address;

    assign write_hit = write_valid && write_window == WINDOW && write_row[0] == ODD;
    assign read_hit = read_enable && read_window == WINDOW;

    // A write wins over a read of the same bank
    always_comb begin
      if (write_hit) begin
        address = {2'b00, write_row[4:1]};
      end else if (ODD) begin
        address = read_address_odd;
      end else begin
        address = read_address_even;
      end
    end

    fme_sram_64x256 u_sram (
      .clock             (core_clk),
      .enable            (write_hit || read_hit),
      .write_enable      (write_hit),
      .address           (address),
      .write_data        (write_data),
      .read_data         (bank_data[b]),
      .bist_select       (bist_select),
      .bist_enable       (bist_enable),
      .bist_write_enable (bist_write_enable),
      .bist_address      (bist_address),
      .bist_write_data   (bist_write_data)
    );
  end

  // Read data of the window last read
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_window_q <= '0;
    end else if (read_enable) begin
      read_window_q <= {SELECT_COPIES{read_window}};
    end
  end

  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_select
    assign read_data_even[c*SLICE +: SLICE] = read_window_q[c] ? bank_data[2][c*SLICE +: SLICE] : bank_data[0][c*SLICE +: SLICE];
    assign read_data_odd[c*SLICE +: SLICE] = read_window_q[c] ? bank_data[3][c*SLICE +: SLICE] : bank_data[1][c*SLICE +: SLICE];
  end

  assign bank_read_data0 = bank_data[0];
  assign bank_read_data1 = bank_data[1];
  assign bank_read_data2 = bank_data[2];
  assign bank_read_data3 = bank_data[3];

endmodule
