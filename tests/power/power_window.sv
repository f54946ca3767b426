// Power measurement window

module power_window (
  input logic clock,
  input logic tile_taken,
  input logic result_taken,
  input int results_expected,
  input int errors
);
  timeunit 1ns;
  timeprecision 1ps;

  string dump_file = "";
  bit dump_on = 1'b0;
  bit window_open = 1'b0;
  bit window_done = 1'b0;
  int results = 0;
  longint cycles = 0;
  realtime open_time = 0;

  initial
    dump_on = $value$plusargs("power_vcd=%s", dump_file);

  // Open at the first tile beat, close at the last result
  always @(posedge clock) begin
    if (window_open) begin
      cycles++;
      if (result_taken)
        results++;
    end

    if (!window_open && !window_done && tile_taken) begin
      window_open = 1'b1;
      open_time = $realtime;
      $display("[%0.3f ns] power window opens", $realtime);
      if (dump_on) begin
        $dumpfile(dump_file);
        $dumpvars;
      end
    end else if (window_open && results == results_expected) begin
      window_open = 1'b0;
      window_done = 1'b1;
      $display("[%0.3f ns] power window closes after %0d core cycles (%0.3f ns), %0d results, %0d errors",
               $realtime, cycles, $realtime - open_time, results, errors);
      $display("POWER WINDOW %0.3f %0.3f %0d", open_time, $realtime, cycles);

      // The rest of the run is left out of the dump, because tracing cannot be paused.
      if (dump_on) begin
        $dumpflush;
        $finish;
      end
    end
  end

endmodule
