// Host-clock watchdog that returns the write clock to its old side when a switch stalls.
module clock_switch_watchdog (
  input  logic clk,
  input  logic rst_n,
  input  logic select_async,
  input  logic side_a_on_async,
  input  logic side_b_on_async,
  output logic clear_a,
  output logic clear_b,
  output logic reselect_a,
  output logic reselect_b,
  output logic switch_done_toggle,
  output logic switch_failed_toggle
);

  // TIMES IN HOST CYCLES
  // A switch between running clocks is seen here within about ten cycles: the select and the
  // report each cross two synchronizers, and each side takes two rising and one falling edge.
  // The timeout leaves ample time for a synthesizer output that starts late.
  localparam int TIMEOUT_CYCLES = 1024;
  // The reselect follows the clear by more than one period of wclk_b, the slowest write clock
  // (10 ns), so that a last pulse of the cleared side has ended before the old side turns on.
  localparam int REVERT_WAIT_CYCLES = 2;
  localparam int COUNT_BITS = $clog2(TIMEOUT_CYCLES);

  typedef enum logic [1:0] {
    IDLE,
    WAITING,
    CLEARING
  } state_t;

  // SYNCHRONIZERS
  logic select;
  logic side_a_on;
  logic side_b_on;

  sync_2ff #(
    .WIDTH(3)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({select_async, side_b_on_async, side_a_on_async}),
    .q     ({select, side_b_on, side_a_on})
  );

  // SWITCH TRACKING
  state_t                state_q;
  logic                  active_side_q;         // 0 A, 1 B: the side last seen on
  logic [COUNT_BITS-1:0] count_q;
  logic [1:0]            clear_q;
  logic [1:0]            reselect_q;
  logic                  done_toggle_q;
  logic                  failed_toggle_q;
  logic                  target_on;

  assign target_on = active_side_q ? side_a_on : side_b_on;

  // The clear of a failed target is held until the next change request, because its clock may
  // return at any time. The reselect ends once the sequencer has taken back its select.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      active_side_q <= 1'b0;
      count_q <= '0;
      clear_q <= '0;
      reselect_q <= '0;
      done_toggle_q <= 1'b0;
      failed_toggle_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          count_q <= '0;
          if (reselect_q != '0) begin
            if (select == active_side_q) begin
              reselect_q <= '0;
            end
          end else if (select != active_side_q) begin
            clear_q <= '0;
            state_q <= WAITING;
          end
        end

        WAITING: begin
          count_q <= count_q + 1'b1;
          if (target_on) begin
            active_side_q <= !active_side_q;
            done_toggle_q <= !done_toggle_q;
            state_q <= IDLE;
          end else if (count_q == COUNT_BITS'(TIMEOUT_CYCLES - 1)) begin
            clear_q[!active_side_q] <= 1'b1;
            count_q <= '0;
            state_q <= CLEARING;
          end
        end

        CLEARING: begin
          count_q <= count_q + 1'b1;
          if (count_q == COUNT_BITS'(REVERT_WAIT_CYCLES - 1)) begin
            reselect_q[active_side_q] <= 1'b1;
            failed_toggle_q <= !failed_toggle_q;
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign clear_a = clear_q[0];
  assign clear_b = clear_q[1];
  assign reselect_a = reselect_q[0];
  assign reselect_b = reselect_q[1];
  assign switch_done_toggle = done_toggle_q;
  assign switch_failed_toggle = failed_toggle_q;

endmodule
