// Held status word check

module fme_status_crossing_check #(
  parameter int WIDTH = 164
) (
  input logic             core_clk,
  input logic             core_reset_n,
  input logic             fabric_clk,
  input logic             request,
  input logic             capture,
  input logic [WIDTH-1:0] held_status
);

  // A capture at a fabric_clk edge answers the request that the synchronizer
  // sampled two edges earlier, so the word must not change from the last rise
  // of the request before that edge up to the capture, through a core reset
  // too. The word changes only at rising core_clk edges, so it is sampled at
  // the falling ones, and each capture is judged at the next falling edge,
  // once every change up to it is known.
  logic [WIDTH-1:0] status_sample;
  logic request_sample = 1'b0;
  realtime last_core_edge = 0.0;
  realtime change_times [$];
  realtime launch_times [$];
  realtime fabric_edge_times [0:2] = '{-1.0, -1.0, -1.0};
  realtime capture_launch_times [$];
  realtime capture_times [$];
  int captures = 0;
  int captures_in_reset = 0;
  int failures = 0;

  // Note each capture with the launch it answers
  always @(posedge fabric_clk) begin
    realtime launch_time;
    fabric_edge_times[2] = fabric_edge_times[1];
    fabric_edge_times[1] = fabric_edge_times[0];
    fabric_edge_times[0] = $realtime;
    if (capture === 1'b1) begin
      launch_time = -1.0;
      foreach (launch_times[i]) begin
        if (launch_times[i] < fabric_edge_times[2])
          launch_time = launch_times[i];
      end
      captures++;
      if (core_reset_n !== 1'b1)
        captures_in_reset++;
      if (launch_time >= 0.0) begin
        capture_launch_times.push_back(launch_time);
        capture_times.push_back($realtime);
      end
    end
  end

  always @(posedge core_clk) begin
    last_core_edge = $realtime;
  end

  // Record changes and launches, then judge the captures
  always @(negedge core_clk) begin
    if (held_status !== status_sample) begin
      status_sample = held_status;
      change_times.push_back(last_core_edge);
      if (change_times.size() > 8)
        void'(change_times.pop_front());
    end
    if (request === 1'b1 && !request_sample) begin
      launch_times.push_back(last_core_edge);
      if (launch_times.size() > 4)
        void'(launch_times.pop_front());
    end
    request_sample = request === 1'b1;

    while (capture_times.size() > 0) begin
      realtime launch_time;
      realtime capture_time;
      launch_time = capture_launch_times.pop_front();
      capture_time = capture_times.pop_front();
      foreach (change_times[i]) begin
        if (change_times[i] > launch_time && change_times[i] <= capture_time && failures < 20) begin
          failures++;
          $error("held status word changed at %0.3f ns, after its launch at %0.3f ns and before the fabric captured it at %0.3f ns",
                 change_times[i], launch_time, capture_time);
        end
      end
    end
  end

  final begin
    $display("held status word: %0d captures checked, %0d with the core in reset, %0d changes under a capture",
             captures, captures_in_reset, failures);
  end

endmodule

// Bind to the status crossing of the RTL
bind fme_status_crossing fme_status_crossing_check #(.WIDTH(WIDTH)) u_held_word_check (.*);
