// Lane memory BIST collar
module lane_bist (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         bist_start,
  input  logic         bist_algorithm,
  output logic         bist_done,
  output logic [5:0]   bist_fail,

  output logic         bist_select,
  output logic         window_bist_enable,
  output logic         window_bist_write_enable,
  output logic [5:0]   window_bist_address,
  output logic [255:0] window_bist_write_data,
  output logic         source_bist_enable,
  output logic         source_bist_write_enable,
  output logic [6:0]   source_bist_address,
  output logic [63:0]  source_bist_write_data,

  input  logic [255:0] window_read_data0,
  input  logic [255:0] window_read_data1,
  input  logic [255:0] window_read_data2,
  input  logic [255:0] window_read_data3,
  input  logic [63:0]  source_read_data0,
  input  logic [63:0]  source_read_data1
);

  localparam logic MARCH = 1'b0;
  localparam logic [6:0] TOP_ADDRESS = 7'd127;

  logic       running;
  logic       algorithm;
  logic [2:0] element;
  logic       phase;
  logic [6:0] address;
  logic [1:0] draining;

  // Element table
  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0).
  // Solid: up(w0) up(r0) up(w1) up(r1). The second operation of an element
  // always writes the complement of what the first one read.
  function automatic logic element_descending(input logic solid, input logic [2:0] index);
    return !solid && (index == 3'd3 || index == 3'd4);
  endfunction

  function automatic logic [3:0] element_table(input logic solid, input logic [2:0] index);
    logic two_operations;
    logic first_write;
    logic first_value;
    two_operations = 1'b0;
    first_write = 1'b0;
    first_value = 1'b0;
    if (solid) begin
      first_write = !index[0];
      first_value = index[1];
    end else begin
      case (index)
        3'd0: first_write = 1'b1;
        3'd1: two_operations = 1'b1;
        3'd2: begin
          two_operations = 1'b1;
          first_value = 1'b1;
        end
        3'd3: two_operations = 1'b1;
        3'd4: begin
          two_operations = 1'b1;
          first_value = 1'b1;
        end
        default: ;
      endcase
    end
    return {two_operations, first_write, first_value, element_descending(solid, index)};
  endfunction

  logic two_operations;
  logic first_write;
  logic first_value;
  logic descending;
  logic next_descending;
  logic last_element;
  logic last_address;
  logic address_done;
  logic operation_write;
  logic operation_value;

  assign {two_operations, first_write, first_value, descending} = element_table(algorithm, element);
  assign next_descending = element_descending(algorithm, element + 3'd1);
  assign last_element = (algorithm == MARCH) ? element == 3'd5 : element == 3'd3;
  assign last_address = descending ? address == 7'd0 : address == TOP_ADDRESS;
  assign address_done = !two_operations || phase;
  assign operation_write = first_write || phase;
  assign operation_value = first_value ^ phase;

  // Sequencer
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      running <= 1'b0;
      algorithm <= 1'b0;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
    end else if (bist_start) begin
      running <= 1'b1;
      algorithm <= bist_algorithm;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
    end else if (running) begin
      if (!address_done) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 7'd1 : address + 7'd1;
        end else if (last_element) begin
          running <= 1'b0;
        end else begin
          element <= element + 3'd1;
          address <= next_descending ? TOP_ADDRESS : 7'd0;
        end
      end
    end
  end

  // SRAM stimulus
  // Both kinds walk one address sequence. The window banks hold 64 words,
  // so they sit out the upper half of each element.
  assign bist_select = running;
  assign window_bist_enable = running && !address[6];
  assign window_bist_write_enable = operation_write;
  assign window_bist_address = address[5:0];
  assign window_bist_write_data = {256{operation_value}};
  assign source_bist_enable = running;
  assign source_bist_write_enable = operation_write;
  assign source_bist_address = address;
  assign source_bist_write_data = {64{operation_value}};

  // Read check pipeline
  logic check_window;
  logic check_source;
  logic expected;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      check_window <= 1'b0;
      check_source <= 1'b0;
      expected <= 1'b0;
    end else begin
      check_window <= window_bist_enable && !operation_write;
      check_source <= source_bist_enable && !operation_write;
      expected <= operation_value;
    end
  end

  // Compare in byte groups
  // The read data comes straight from the macro, so only an XOR and a
  // byte-wide OR stand before the group flops. The group flags are reduced
  // a cycle later.
  logic [255:0] window_read [4];
  logic [63:0]  source_read [2];
  logic [31:0]  window_group_error [4];
  logic [7:0]   source_group_error [2];

  assign window_read[0] = window_read_data0;
  assign window_read[1] = window_read_data1;
  assign window_read[2] = window_read_data2;
  assign window_read[3] = window_read_data3;
  assign source_read[0] = source_read_data0;
  assign source_read[1] = source_read_data1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int s = 0; s < 4; s++) begin
        window_group_error[s] <= '0;
      end
      for (int s = 0; s < 2; s++) begin
        source_group_error[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        for (int g = 0; g < 32; g++) begin
          window_group_error[s][g] <= check_window && (window_read[s][8 * g +: 8] != {8{expected}});
        end
      end
      for (int s = 0; s < 2; s++) begin
        for (int g = 0; g < 8; g++) begin
          source_group_error[s][g] <= check_source && (source_read[s][8 * g +: 8] != {8{expected}});
        end
      end
    end
  end

  // Fail bits and done
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      draining <= '0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else if (bist_start) begin
      draining <= '0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      draining <= {draining[0], running && address_done && last_address && last_element};
      if (draining[1]) begin
        bist_done <= 1'b1;
      end
      for (int s = 0; s < 4; s++) begin
        if (window_group_error[s] != '0) begin
          bist_fail[s] <= 1'b1;
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (source_group_error[s] != '0) begin
          bist_fail[4 + s] <= 1'b1;
        end
      end
    end
  end

endmodule
