// Result collector

module fme_result_collector (
  input  logic             core_clk,
  input  logic             reset_n,
  input  logic             reset_sync_n,
  input  logic             scan_en,

  input  logic [7:0]       res_valid,
  input  logic [7:0][63:0] res_data,
  output logic [7:0]       res_credit,

  output logic             e_res_valid,
  input  logic             e_res_ready,
  output logic [63:0]      e_res_data,

  output logic [31:0]      result_count,
  output logic             idle
);

  localparam int LANES = 8;
  localparam int SLOTS = 2;

  logic [LANES-1:0]       input_valid;
  logic [LANES-1:0][63:0] input_data;
  logic [LANES-1:0]       write_select;
  logic [LANES-1:0]       read_select;
  logic [LANES-1:0][1:0]  fill;
  logic [LANES-1:0]       held;
  logic [LANES-1:0][63:0] head_data;
  logic [LANES-1:0]       take;
  logic [2:0]             rotation;
  logic                   output_valid;
  logic                   valid_enable;
  logic                   output_ready;
  logic                   output_load;
  logic                   lanes_running;
  logic [1:0]             initial_credits;
  logic                   initial_pulse;
  logic                   result_sent;

  // Per-lane input register and two result slots
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [SLOTS-1:0]       slot_clock;
    logic [SLOTS-1:0][63:0] slot_data;

    // Drop the cost's unused top bits
    // A cost never exceeds 18 bits, so result bits 53:50 are zero by definition and are not
    // carried through the collector.
    always_ff @(posedge core_clk) begin
      input_data[lane] <= {res_data[lane][63:54], 4'b0000, res_data[lane][49:0]};
    end

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        input_valid[lane] <= 1'b0;
        write_select[lane] <= 1'b0;
        read_select[lane] <= 1'b0;
        fill[lane] <= 2'd0;
      end else begin
        input_valid[lane] <= res_valid[lane];
        if (input_valid[lane]) begin
          write_select[lane] <= ~write_select[lane];
        end
        if (take[lane]) begin
          read_select[lane] <= ~read_select[lane];
        end
        fill[lane] <= fill[lane] + 2'(input_valid[lane]) - 2'(take[lane]);
      end
    end

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic [63:0] stored;

      fme_clock_gate u_gate (
        .clock       (core_clk),
        .enable      (input_valid[lane] && write_select[lane] == 1'(slot)),
        .test_enable (scan_en),
        .gated_clock (slot_clock[slot])
      );

      always_ff @(posedge slot_clock[slot]) begin
        stored <= input_data[lane];
      end

      assign slot_data[slot] = stored;
    end

    assign held[lane] = (fill[lane] != 2'd0);
    assign head_data[lane] = slot_data[read_select[lane]];
    assign take[lane] = output_load && rotation == 3'(lane);
  end

  // Rotation select in descriptor order
  assign output_load = output_ready & held[rotation];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      rotation <= 3'd0;
    end else if (output_load) begin
      rotation <= rotation + 3'd1;
    end
  end

  // East output register with a skid slot
  // Its ready is registered, so e_res_ready reaches only the output and skid
  // registers and never the rotation or the slots.
  fme_skid_buffer #(.WIDTH(64), .GATED(1'b0)) u_output (
    .core_clk  (core_clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .enable    (1'b1),
    .in_valid  (held[rotation]),
    .in_ready  (output_ready),
    .in_data   (head_data[rotation]),
    .out_valid (output_valid),
    .out_ready (e_res_ready),
    .out_data  (e_res_data)
  );

  // Gate the valid with the core reset
  // A copy of the core reset synchronizer, registered in this strip, gates
  // the valid a cycle before the strip's reset copy clears the register.
  // Whatever moves in that cycle is cleared with it, so the collector itself
  // works from the register.
  always_ff @(posedge core_clk) begin
    valid_enable <= reset_sync_n;
  end

  assign e_res_valid = output_valid & valid_enable;

  // Result credits, two to each lane once the lanes leave reset
  // The lane reset pipeline is one stage longer than the strip's copy, so the
  // lanes leave reset one cycle after the collector.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      lanes_running <= 1'b0;
    end else begin
      lanes_running <= 1'b1;
    end
  end

  assign initial_pulse = lanes_running & (initial_credits != 2'd2);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      initial_credits <= 2'd0;
      res_credit <= '0;
    end else begin
      if (initial_pulse) begin
        initial_credits <= initial_credits + 2'd1;
      end
      res_credit <= take | {LANES{initial_pulse}};
    end
  end

  // Result counter
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      result_sent <= 1'b0;
      result_count <= 32'd0;
    end else begin
      result_sent <= output_valid & e_res_ready;
      if (result_sent) begin
        result_count <= result_count + 32'd1;
      end
    end
  end

  // Strip idle flag, registered for the south strip
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= (input_valid == '0) & (held == '0) & ~output_valid & (initial_credits == 2'd2);
    end
  end

endmodule
