// Tile beat FIFO
module lane_tile_fifo (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         tile_valid,
  input  logic         tile_last,
  input  logic [255:0] tile_data,
  output logic         tile_credit,

  output logic         head_valid,
  output logic         head_last,
  output logic [255:0] head_data,
  input  logic         head_pop
);

  localparam int DEPTH = 8;

  logic [256:0] entry [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   occupancy;
  logic [3:0]   credits_owed;

  // Beat storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clock;
    logic [256:0] beat;

    fme_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (tile_valid && write_pointer == 3'(i)),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      beat <= {tile_last, tile_data};
    end

    assign entry[i] = beat;
  end

  // Pointers and occupancy
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
    end else begin
      if (tile_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (head_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      occupancy <= occupancy + 4'(tile_valid) - 4'(head_pop);
    end
  end

  assign head_valid = occupancy != 4'd0;

  // Head select as an AND-OR, which maps to fewer cells than a mux tree
  always_comb begin
    logic [256:0] head;
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | ({257{read_pointer == 3'(i)}} & entry[i]);
    end
    {head_last, head_data} = head;
  end

  // Credit return
  // Reset leaves all eight slots owed to the top. A pop can land while the
  // initial credits are still going out, so both share one counter.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credits_owed <= 4'd8;
      tile_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + 4'(head_pop) - 4'(credits_owed != 4'd0);
      tile_credit <= credits_owed != 4'd0;
    end
  end

endmodule
