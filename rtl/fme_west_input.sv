// West input registers

module fme_west_input (
  input  logic         core_clk,
  input  logic         reset_n,
  input  logic         reset_sync_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         descriptor_space,
  input  logic [7:0]   lambda,

  input  logic         w_tile_valid,
  output logic         w_tile_ready,
  input  logic [255:0] w_tile_data,
  input  logic [2:0]   w_tile_lane,
  input  logic         w_tile_last,
  input  logic         w_src_valid,
  output logic         w_src_ready,
  input  logic [127:0] w_src_data,
  input  logic         w_desc_valid,
  output logic         w_desc_ready,
  input  logic [63:0]  w_desc_data,

  output logic         tile_valid,
  input  logic         tile_ready,
  output logic [255:0] tile_data,
  output logic [2:0]   tile_lane,
  output logic         tile_last,
  output logic         source_valid,
  input  logic         source_ready,
  output logic [127:0] source_data,
  output logic         descriptor_valid,
  input  logic         descriptor_ready,
  output logic [71:0]  descriptor_data,

  output logic         descriptor_accepted,
  output logic         tile_accepted,
  output logic         tile_stalled,

  input  logic         queue_empty,
  input  logic         tile_credits_full,
  input  logic         source_credits_full,
  input  logic         descriptor_credits_full,
  output logic         idle
);

  logic tile_ready_register;
  logic ready_enable;
  logic source_ready_register;
  logic descriptor_ready_register;

  // Tile port
  // The port skids load by enable. Behind a clock gate their registers came
  // a tree depth after the gate, and the gate's enable, which the port's
  // valid drives, missed setup by 82 ps (top-grt-9).
  fme_skid_buffer #(.WIDTH(260), .GATED(1'b0)) u_tile (
    .core_clk  (core_clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .enable    (enable),
    .in_valid  (w_tile_valid),
    .in_ready  (tile_ready_register),
    .in_data   ({w_tile_last, w_tile_lane, w_tile_data}),
    .out_valid (tile_valid),
    .out_ready (tile_ready),
    .out_data  ({tile_last, tile_lane, tile_data})
  );

  // Source port
  fme_skid_buffer #(.WIDTH(128), .GATED(1'b0)) u_source (
    .core_clk  (core_clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .enable    (enable),
    .in_valid  (w_src_valid),
    .in_ready  (source_ready_register),
    .in_data   (w_src_data),
    .out_valid (source_valid),
    .out_ready (source_ready),
    .out_data  (source_data)
  );

  // Descriptor port, stamped with lambda at acceptance
  fme_skid_buffer #(.WIDTH(72), .GATED(1'b0)) u_descriptor (
    .core_clk  (core_clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .enable    (enable & descriptor_space),
    .in_valid  (w_desc_valid),
    .in_ready  (descriptor_ready_register),
    .in_data   ({lambda, w_desc_data}),
    .out_valid (descriptor_valid),
    .out_ready (descriptor_ready),
    .out_data  (descriptor_data)
  );

  // Gate every ready with a copy of the core reset synchronizer
  // The copy is registered in this strip, because the synchronizer stands
  // mid-die and the west edge is a cycle's wire away. The strip's reset copy
  // clears the registers behind the readies a cycle after they fall, so
  // whatever those registers take at that edge is cleared with them. The
  // port events below use the ready registers and leave the gate to the pins.
  always_ff @(posedge core_clk) begin
    ready_enable <= reset_sync_n;
  end

  assign w_tile_ready = tile_ready_register & ready_enable;
  assign w_src_ready = source_ready_register & ready_enable;
  assign w_desc_ready = descriptor_ready_register & ready_enable;
  assign descriptor_accepted = w_desc_valid & descriptor_ready_register;

  // Tile port events for the counters
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      tile_accepted <= 1'b0;
      tile_stalled <= 1'b0;
    end else begin
      tile_accepted <= w_tile_valid & tile_ready_register;
      tile_stalled <= w_tile_valid & ~tile_ready_register;
    end
  end

  // Strip idle flag, registered for the south strip
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= ~tile_valid & ~source_valid & ~descriptor_valid & queue_empty
            & tile_credits_full & source_credits_full & descriptor_credits_full;
    end
  end

endmodule
