module ramp_cycle_check (
  input logic        clk,
  input logic        rst_n,
  input logic        cmd_accept,
  input logic [1:0]  cmd_op,
  input logic [19:0] cmd_target,
  input logic [19:0] cmd_step,
  input logic [15:0] cmd_interval,
  input logic [19:0] cmd_switch,
  input logic [19:0] cmd_first,
  input logic        cmd_band,
  input logic [19:0] seq_ratio,
  input logic        seq_band,
  input logic [3:0]  event_toggles,
  input logic [19:0] partition_ratio [wf_pkg::PARTITIONS],
  input logic [wf_pkg::PARTITIONS-1:0] partition_band
);

  import wf_pkg::*;

  localparam logic [19:0] RATIO_STEER = RATIO_HALF + 20'h00100;
  localparam int SHOWN_ERRORS = 20;

  typedef enum {
    IDLE,
    RAMPING,                             // the ramp and the hold at its goal
    RESETTING,                           // ratio 0 seen after the switch ratio
    SKIPPING,                            // an error was reported on the old clock, wait for the phase reset
    ABANDONED                            // an error was reported, wait for the end of the change
  } phase_t;

  typedef enum {
    WITHIN,
    OLD_CLOCK,
    NEW_CLOCK
  } ramp_t;

  phase_t      phase = IDLE;
  ramp_t       ramp;
  logic        band_change;
  logic        old_band;
  logic        new_band;
  logic [19:0] start_ratio;
  logic [19:0] goal;
  logic [19:0] target;
  logic [19:0] first;
  logic [19:0] step;
  logic [15:0] interval;
  int          spacing;                // cycles between steps, 1 for a step of 0
  logic [19:0] expected;
  logic [19:0] before_step;            // expected value ahead of the step due in this cycle
  logic        step_due;
  int          age;                    // cycles after the ramp's set-up cycle
  int          cycles;                 // cycles after the acceptance, or after the first cycle of the new band
  logic [3:0]  events_seen;
  logic [19:0] last_ratio;
  logic        last_band;
  logic        have_last = 1'b0;
  int          errors = 0;
  int          ramps = 0;
  int          zero_ramps [3] = '{0, 0, 0};
  int          zero_long_ramps [3] = '{0, 0, 0};
  int          step_ramps = 0;
  string       test_name = "";

  initial void'($value$plusargs("test=%s", test_name));

  function automatic string ramp_name(ramp_t kind);
    case (kind)
      WITHIN: return "within the band";
      OLD_CLOCK: return "on the old clock";
      default: return "on the new clock";
    endcase
  endfunction

  function automatic string anchor_name(ramp_t kind);
    return (kind == NEW_CLOCK) ? "first cycle of the new band" : "acceptance";
  endfunction

  function automatic logic [19:0] toward(logic [19:0] ratio, logic [19:0] goal, logic [19:0] step);
    if (step == '0) return goal;
    if (ratio < goal) return (goal - ratio <= step) ? goal : ratio + step;
    if (ratio > goal) return (ratio - goal <= step) ? goal : ratio - step;
    return ratio;
  endfunction

  function automatic void report(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) $error("%s", message);
  endfunction

  // A ramp's set-up cycle is age 0 and its first cycle age 1. The sequencer computes step j in cycle
  // j * spacing of the ramp, so the broadcast takes it at age 1 + j * spacing.
  function automatic void begin_ramp(ramp_t kind, logic [19:0] from, logic [19:0] to, int start_age);
    ramp = kind;
    start_ratio = from;
    goal = to;
    expected = from;
    age = start_age;
    cycles = 0;
    ramps++;
    if (from != to && step == '0) begin
      zero_ramps[kind]++;
      if (interval > 16'd1) zero_long_ramps[kind]++;
    end else if (from != to) begin
      step_ramps++;
    end
  endfunction

  function automatic void mismatch(logic [19:0] ratio);
    logic [19:0] ahead;
    int          due_age;
    ahead = toward(expected, goal, step);
    due_age = age + 1;
    while (due_age < 1 + spacing || (due_age - 1) % spacing != 0) due_age++;
    if (expected != goal && ratio == ahead) begin
      report($sformatf("sequencer: a ramp step %s came early, %0d cycles after the %s where %0d are due (step %05h, interval %0d, %05h to %05h, broadcast %05h)",
                       ramp_name(ramp), cycles, anchor_name(ramp), cycles + due_age - age, step, interval, start_ratio, goal, ratio));
    end else if (step_due && ratio == before_step) begin
      report($sformatf("sequencer: a ramp step %s came late, not broadcast %0d cycles after the %s (step %05h, interval %0d, %05h to %05h, broadcast %05h where %05h is due)",
                       ramp_name(ramp), cycles, anchor_name(ramp), step, interval, start_ratio, goal, ratio, expected));
    end else begin
      report($sformatf("sequencer: a ramp %s passed through ratio %05h, %0d cycles after the %s where %05h is due (step %05h, interval %0d, %05h to %05h)",
                       ramp_name(ramp), ratio, cycles, anchor_name(ramp), expected, step, interval, start_ratio, goal));
    end
    phase = (ramp == OLD_CLOCK) ? SKIPPING : ABANDONED;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase = IDLE;
      have_last = 1'b0;
    end else begin

      // PARTITIONS
      // Each partition takes the broadcast one register behind the sequencer.
      if (have_last) begin
        for (int partition = 0; partition < PARTITIONS; partition++) begin
          if (partition_ratio[partition] != last_ratio || partition_band[partition] != last_band) begin
            report($sformatf("sequencer: partition %0d receives ratio %05h in band %0d, where the sequencer sent %05h in band %0d a cycle before",
                             partition, partition_ratio[partition], partition_band[partition], last_ratio, last_band));
          end
        end
      end
      last_ratio = seq_ratio;
      last_band = seq_band;
      have_last = 1'b1;

      // RAMP OF A RUNNING GRID
      case (phase)
        RAMPING: begin
          age++;
          cycles++;
          before_step = expected;
          step_due = (age >= 1 + spacing) && ((age - 1) % spacing == 0) && (expected != goal);
          if (step_due) expected = toward(expected, goal, step);

          if (seq_ratio == expected && seq_band == (ramp == NEW_CLOCK ? new_band : old_band)) begin
            if (step_due && expected == goal) begin
              $display("sequencer: ramp %s from %05h to %05h with step %05h and interval %0d at its goal %0d cycles after the %s and %0d after the ramp's first cycle",
                       ramp_name(ramp), start_ratio, goal, step, interval, cycles, anchor_name(ramp), age - 1);
            end
          end else if (expected == goal && ramp != OLD_CLOCK && goal == RATIO_HALF
                       && (seq_ratio == RATIO_STEER || seq_ratio == RATIO_HALF) && seq_band == (ramp == NEW_CLOCK ? new_band : old_band)) begin
            // phase steering at 0.5
          end else if (expected == goal && ramp == OLD_CLOCK && seq_ratio == RATIO_PHASE_RESET && seq_band == old_band) begin
            phase = RESETTING;
          end else if (seq_band != (ramp == NEW_CLOCK ? new_band : old_band)) begin
            report($sformatf("sequencer: band %0d broadcast %0d cycles after the %s during a ramp %s (%05h to %05h)",
                             seq_band, cycles, anchor_name(ramp), ramp_name(ramp), start_ratio, goal));
            phase = ABANDONED;
          end else begin
            mismatch(seq_ratio);
          end
        end

        SKIPPING: begin
          if (seq_ratio == RATIO_PHASE_RESET) phase = RESETTING;
        end

        RESETTING: begin
          if (seq_band != new_band || seq_ratio != first) begin
            report($sformatf("sequencer: ratio %05h in band %0d follows the phase reset, where CHANGE_FIRST %05h in band %0d is due",
                             seq_ratio, seq_band, first, new_band));
            phase = ABANDONED;
          end else begin
            begin_ramp(NEW_CLOCK, first, target, 0);
            phase = RAMPING;
          end
        end

        default: begin
        end
      endcase

      // END OF THE CHANGE
      if (phase != IDLE && event_toggles[2:1] != events_seen[2:1]) begin
        if (event_toggles[1] != events_seen[1] && phase != ABANDONED && phase != SKIPPING
            && !(phase == RAMPING && ramp != OLD_CLOCK && expected == goal)) begin
          report($sformatf("sequencer: a change was reported done before its ramp %s reached %05h (step %05h, interval %0d)",
                           ramp_name(ramp), goal, step, interval));
        end
        phase = IDLE;
      end

      // ACCEPTANCE
      // The grid runs when the broadcast ratio is not 0. A change of a standing grid sets the ratio at once.
      if (phase == IDLE && cmd_accept && cmd_op == COMMAND_CHANGE && seq_ratio != RATIO_PHASE_RESET) begin
        band_change = (cmd_band != seq_band);
        old_band = seq_band;
        new_band = cmd_band;
        target = cmd_target;
        first = cmd_first;
        step = cmd_step;
        interval = cmd_interval;
        spacing = (cmd_step == '0 || cmd_interval == '0) ? 1 : int'(cmd_interval);
        begin_ramp(band_change ? OLD_CLOCK : WITHIN, seq_ratio, band_change ? cmd_switch : cmd_target, -1);
        phase = RAMPING;
      end
      events_seen = event_toggles;
    end
  end

  final begin
    $display("sequencer: %0d ramps checked, with step 0 %0d within the band, %0d on the old clock and %0d on the new clock (%0d, %0d and %0d with an interval above 1), %0d with other steps",
             ramps, zero_ramps[WITHIN], zero_ramps[OLD_CLOCK], zero_ramps[NEW_CLOCK],
             zero_long_ramps[WITHIN], zero_long_ramps[OLD_CLOCK], zero_long_ramps[NEW_CLOCK], step_ramps);
    if (errors > SHOWN_ERRORS) $error("sequencer: %0d ramp errors, the first %0d shown", errors, SHOWN_ERRORS);
    if (test_name == "step_zero_first_cycle"
        && (zero_long_ramps[WITHIN] == 0 || zero_long_ramps[OLD_CLOCK] == 0 || zero_long_ramps[NEW_CLOCK] == 0 || step_ramps == 0)) begin
      $error("sequencer: step_zero_first_cycle did not make every kind of ramp");
    end
    if (test_name == "step_zero_jump" && zero_ramps[WITHIN] == 0) $error("sequencer: no change with step 0 was checked");
  end

endmodule

bind write_formatter ramp_cycle_check u_ramp_cycle_check (
  .clk             (write_clock),
  .rst_n           (write_reset_n),
  .cmd_accept      (u_sequencer.cmd_accept),
  .cmd_op          (cmd_op),
  .cmd_target      (cmd_target),
  .cmd_step        (cmd_step),
  .cmd_interval    (cmd_interval),
  .cmd_switch      (cmd_switch),
  .cmd_first       (cmd_first),
  .cmd_band        (cmd_band),
  .seq_ratio       (sequencer_ratio),
  .seq_band        (sequencer_band),
  .event_toggles   (event_toggles),
  .partition_ratio (stage_ratio),
  .partition_band  (stage_band)
);
