module step_zero_check (
  input logic        clk,
  input logic        rst_n,
  input logic        cmd_accept,
  input logic [1:0]  cmd_op,
  input logic [19:0] cmd_target,
  input logic [19:0] cmd_step,
  input logic [15:0] cmd_interval,
  input logic        cmd_band,
  input logic [19:0] seq_ratio,
  input logic        seq_band,
  input logic [3:0]  event_toggles
);

  import wf_pkg::*;

  // The jump comes at the end of the first interval. Four cycles beyond it allow for the ramp set-up, the
  // broadcast register and a set-up split over two cycles.
  localparam int LATE_CYCLES = 4;
  localparam logic [19:0] RATIO_STEER = RATIO_HALF + 20'h00100;

  logic        pending = 1'b0;
  logic        reached;
  logic        strayed;                // reported once per change
  logic [19:0] start_ratio;
  logic [19:0] goal;
  logic [19:0] last_ratio;
  logic [15:0] interval;
  int          first_cycle;            // an interval of 0 counts as 1
  logic [3:0]  events_seen;
  int          cycles;
  int          jumps = 0;
  string       test_name = "";

  initial void'($value$plusargs("test=%s", test_name));

  // JUMP OF A RUNNING GRID WITHIN ITS BAND
  // The broadcast ratio may take the goal once, straight from the ratio that it had at the acceptance,
  // and then only the steering ratio and 0.5 again when the goal is 0.5. The change ends with its done
  // or failed event.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending = 1'b0;
      events_seen = 4'b0;
    end else if (pending) begin
      cycles++;

      if (seq_ratio != last_ratio) begin
        if (!reached && seq_ratio == goal) begin
          reached = 1'b1;
          $display("sequencer: step 0 from %05h to %05h with interval %0d broadcast %0d cycles after its acceptance",
                   start_ratio, goal, interval, cycles);
          if (cycles < first_cycle) begin
            $error("sequencer: a jump with step 0 came before its interval, %0d cycles after its acceptance (to %05h, interval %0d)",
                   cycles, goal, interval);
          end
        end else if (!(reached && goal == RATIO_HALF && (seq_ratio == RATIO_STEER || seq_ratio == RATIO_HALF))) begin
          if (!strayed) begin
            $error("sequencer: a change with step 0 passed through ratio %05h on its way from %05h to %05h",
                   seq_ratio, start_ratio, goal);
          end
          strayed = 1'b1;
        end
        last_ratio = seq_ratio;
      end

      if (!reached && cycles == first_cycle + LATE_CYCLES) begin
        $error("sequencer: a jump with step 0 is not broadcast %0d cycles after its acceptance (to %05h, interval %0d)",
               cycles, goal, interval);
      end

      if (event_toggles[2:1] != events_seen[2:1]) begin
        if (!reached) $error("sequencer: a change with step 0 to %05h ended without reaching its goal", goal);
        pending = 1'b0;
      end
      events_seen = event_toggles;
    end else begin
      if (cmd_accept && cmd_op == COMMAND_CHANGE && cmd_step == '0 && cmd_band == seq_band
          && seq_ratio != RATIO_PHASE_RESET) begin
        pending = 1'b1;
        reached = (cmd_target == seq_ratio);
        strayed = 1'b0;
        start_ratio = seq_ratio;
        last_ratio = seq_ratio;
        goal = cmd_target;
        interval = cmd_interval;
        first_cycle = (cmd_interval == '0) ? 1 : int'(cmd_interval);
        cycles = 0;
        jumps++;
      end
      events_seen = event_toggles;
    end
  end

  final begin
    $display("sequencer: %0d changes with step 0 checked", jumps);
    if (test_name == "step_zero_jump" && jumps == 0) $error("sequencer: no change with step 0 was checked");
  end

endmodule

bind sequencer step_zero_check u_step_zero_check (.*);
