// MBIST controller

module fme_mbist_controller (
  input  logic            core_clk,
  input  logic            reset_n,

  input  logic            start_request,
  input  logic            algorithm_request,
  input  logic            init_done,
  input  logic            top_empty,
  input  logic [7:0]      lane_idle,

  output logic            bist_start,
  output logic            bist_algorithm,
  input  logic [7:0]      bist_done,
  input  logic [7:0][5:0] bist_fail,

  output logic            hold,
  output logic            running,
  output logic            done,
  output logic            failed,
  output logic            refused,
  output logic [47:0]     fail_bits
);

  // Idle cycles checked with the west readies low, so that a transfer taken
  // just before the readies fell is seen before the SRAMs are handed over.
  // A beat taken at the last ready edge shows in the west flag 3 edges later,
  // and the top's registers hold it until the lane's own flag, which passes a
  // register beside the lane, has fallen.
  localparam logic [2:0] CHECK_CYCLES = 3'd7;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_CHECK,
    STATE_CLEAR,
    STATE_RUN
  } state_t;

  state_t           state;
  logic             pending;
  logic             restart;
  logic             pending_algorithm;
  logic [2:0]       check_count;
  logic [7:0]       lane_idle_register;
  logic [7:0]       done_register;
  logic [7:0][5:0]  fail_register;
  logic             engine_idle;
  logic             start_waiting;

  // Register lane status
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      lane_idle_register <= '0;
      done_register <= '0;
      engine_idle <= 1'b0;
    end else begin
      lane_idle_register <= lane_idle;
      done_register <= bist_done;
      engine_idle <= top_empty & (lane_idle_register == 8'hFF);
    end
  end

  always_ff @(posedge core_clk) begin
    fail_register <= bist_fail;
  end

  // Start request from the configuration transfer
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
      pending_algorithm <= 1'b0;
    end else if (start_request) begin
      pending <= 1'b1;
      pending_algorithm <= algorithm_request;
    end else if (state == STATE_IDLE && init_done) begin
      pending <= 1'b0;
    end
  end

  // A start that reaches the core after the take, up to the edge at which
  // the attempt ends, is answered by the next attempt alone: the attempt then
  // ends without done, refused or fail bits, and running stays high until the
  // next take.
  assign start_waiting = pending | start_request;

  // Sequence: check idle, start every lane, wait for every lane
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      check_count <= 3'd0;
      bist_start <= 1'b0;
      bist_algorithm <= 1'b0;
      done <= 1'b0;
      failed <= 1'b0;
      refused <= 1'b0;
      fail_bits <= '0;
      restart <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (pending && init_done && !start_request) begin
            done <= 1'b0;
            failed <= 1'b0;
            fail_bits <= '0;
            refused <= ~engine_idle;
            restart <= 1'b0;
            check_count <= 3'd0;
            bist_algorithm <= pending_algorithm;
            if (engine_idle) begin
              state <= STATE_CHECK;
            end
          end
        end
        STATE_CHECK: begin
          if (!engine_idle) begin
            if (start_waiting) begin
              restart <= 1'b1;
            end else begin
              refused <= 1'b1;
            end
            state <= STATE_IDLE;
          end else if (check_count == CHECK_CYCLES) begin
            bist_start <= 1'b1;
            state <= STATE_CLEAR;
          end else begin
            check_count <= check_count + 3'd1;
          end
        end
        STATE_CLEAR: begin
          if (done_register == 8'd0) begin
            state <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (done_register == 8'hFF) begin
            if (start_waiting) begin
              restart <= 1'b1;
            end else begin
              done <= 1'b1;
              failed <= (fail_register != '0);
              fail_bits <= fail_register;
            end
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign hold = pending | (state != STATE_IDLE);
  assign running = (state != STATE_IDLE) | restart;

endmodule
