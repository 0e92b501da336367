// Run control and speed-change sequencer of the write clock domain.
module sequencer (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          cmd_toggle_async,
  input  logic [1:0]                    cmd_op,
  input  logic [19:0]                   cmd_target,
  input  logic [19:0]                   cmd_step,
  input  logic [15:0]                   cmd_interval,
  input  logic [19:0]                   cmd_switch,
  input  logic [19:0]                   cmd_first,
  input  logic                          cmd_band,
  input  logic [wf_pkg::TRACKS-1:0]     track_primed,
  input  logic [wf_pkg::TRACKS-1:0]     track_low,
  input  logic                          switch_done_toggle_async,
  input  logic                          switch_failed_toggle_async,
  output logic                          mux_select,          // 0 wclk_a, 1 wclk_b
  output logic [wf_pkg::RATIO_BITS-1:0] seq_ratio,
  output logic                          seq_band,
  output logic                          seq_run,
  output logic [3:0]                    event_toggles
);

  import wf_pkg::*;

  // PIPELINE DEPTHS
  // The grid sees the broadcast behind the stage at the partition's west edge and the pipeline's
  // input register. Cells of its last running cycle reach the output register six edges later, and
  // a late transition that moves into the next cycle takes one edge more. The mux's own synchronizer
  // edges are not counted, which leaves margin for the clock tree.
  localparam int BROADCAST_REGISTERS = 2;
  localparam int PIPELINE_STAGES = 6;
  localparam int FLUSH_CYCLES = BROADCAST_REGISTERS + PIPELINE_STAGES + 1;

  // Words accepted before a stop reach the read side's count within six host cycles, two pointer
  // synchronizer edges, the low flag and the return stage, under 100 ns. Until then the stop keeps
  // stalling on low tracks, so that no track is padded ahead of its last words.
  localparam int STOP_SETTLE_CYCLES = 32;

  // Once every track is low, each holds fewer than LOW_LEVEL words, counting those in the SRAM read,
  // the capture register and the bit buffer. Their cells then pass the aligner's longest trim.
  localparam int CELLS_PER_WORD = 32;
  localparam int MAX_TRIM_CELLS = (1 << TRIM_BITS) - 1;
  localparam int DRAIN_CELLS = (elastic_fifo_pkg::LOW_LEVEL - 1) * CELLS_PER_WORD + MAX_TRIM_CELLS;

  // PHASE STEERING AT RATIO 0.5
  // At 0.5 + 1/256 the phase modulo 1/2 gains at most 2/256 a cycle, so it enters the window
  // [16/64, 17/64) in its lowest 2/256 and stays inside when 0.5 follows one cycle later.
  localparam logic [RATIO_BITS-1:0] RATIO_STEER = RATIO_HALF + 20'h00100;
  localparam logic [4:0] PHASE_WINDOW = 5'd16;

  typedef enum logic [3:0] {
    STEADY,
    STOP_SETTLE,
    STOP_FILL,
    STOP_DRAIN,
    STOP_FLUSH,
    RAMP_SETUP,
    RAMP,
    STEER,
    SWITCH_DRAIN,
    SWITCH_WAIT,
    PHASE_RESET
  } state_t;

  state_t state_q;
  state_t state_next;

  // COMMAND CROSSING
  logic       cmd_level;
  logic       cmd_seen_q;
  logic       cmd_event;
  logic [1:0] verdict_level;
  logic [1:0] verdict_seen_q;
  logic       switch_done;
  logic       switch_failed;

  sync_2ff #(
    .WIDTH(1)
  ) u_cmd_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cmd_toggle_async),
    .q     (cmd_level)
  );

  sync_2ff #(
    .WIDTH(2)
  ) u_verdict_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({switch_failed_toggle_async, switch_done_toggle_async}),
    .q     (verdict_level)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_seen_q <= 1'b0;
      verdict_seen_q <= '0;
    end else begin
      cmd_seen_q <= cmd_level;
      verdict_seen_q <= verdict_level;
    end
  end

  assign cmd_event = cmd_level ^ cmd_seen_q;
  assign switch_done = verdict_level[0] ^ verdict_seen_q[0];
  assign switch_failed = verdict_level[1] ^ verdict_seen_q[1];

  // HELD COMMAND
  logic                  cmd_accept;
  logic [RATIO_BITS-1:0] target_q;
  logic [RATIO_BITS-1:0] step_q;
  logic [15:0]           interval_q;
  logic [RATIO_BITS-1:0] switch_q;
  logic [RATIO_BITS-1:0] first_q;
  logic                  band_target_q;

  // Starts and changes come only in STEADY, since the host refuses them during a stop or a change. A stop
  // can come during a change and waits until the ramp is over.
  logic stop_pending_q;
  logic stop_request;

  assign cmd_accept = cmd_event && (state_q == STEADY);
  assign stop_request = stop_pending_q || (cmd_event && (cmd_op == COMMAND_STOP));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_q <= RATIO_HALF;
      step_q <= '0;
      interval_q <= '0;
      switch_q <= RATIO_HALF;
      first_q <= RATIO_HALF;
      band_target_q <= 1'b0;
    end else if (cmd_accept) begin
      target_q <= cmd_target;
      step_q <= cmd_step;
      interval_q <= cmd_interval;
      switch_q <= cmd_switch;
      first_q <= cmd_first;
      band_target_q <= cmd_band;
    end
  end

  // TRACK STATUS
  logic all_primed;
  logic any_low;
  logic all_low;

  assign all_primed = &track_primed;
  assign any_low = |track_low;
  assign all_low = &track_low;

  // SHADOW GRID
  logic [1:0]            shadow_cells;
  logic [RATIO_BITS-1:0] shadow_phase;
  logic                  phase_in_window;

  grid_accumulator u_shadow_grid (
    .clk        (clk),
    .rst_n      (rst_n),
    .ratio      (seq_ratio),
    .run        (seq_run),
    .cell_count (shadow_cells),
    .position   (),
    .phase      (shadow_phase)
  );

  assign phase_in_window = (shadow_phase[14:10] == PHASE_WINDOW);

  // RAMP STEP
  // The distance to the goal is kept in a register, so that a step needs one carry chain.
  logic                  band_pending_q;
  logic [RATIO_BITS-1:0] ratio_q;
  logic [RATIO_BITS-1:0] remaining_q;
  logic                  rising_q;
  logic [RATIO_BITS-1:0] ramp_goal;
  logic [RATIO_BITS:0]   goal_minus_ratio;
  logic [RATIO_BITS-1:0] ratio_minus_goal;
  logic                  last_step;
  logic [RATIO_BITS-1:0] ratio_stepped;
  logic [15:0]           count_q;
  logic                  interval_over;

  assign ramp_goal = band_pending_q ? switch_q : target_q;
  assign goal_minus_ratio = {1'b0, ramp_goal} - {1'b0, ratio_q};
  assign ratio_minus_goal = ratio_q - ramp_goal;

  // A step of zero moves straight to the goal.
  assign last_step = (remaining_q <= step_q) || (step_q == '0);
  assign ratio_stepped = rising_q ? ratio_q + step_q : ratio_q - step_q;

  // An interval of 0 counts as 1.
  assign interval_over = (count_q + 16'd1 >= interval_q);

  // STATE MACHINE
  logic                  running_q;
  logic                  armed_q;
  logic                  steer_q;
  logic                  steer_pending_q;
  logic                  stalled_q;
  logic                  select_q;
  logic [RATIO_BITS-1:0] seq_ratio_q;
  logic                  seq_band_q;
  logic                  seq_run_q;
  logic [3:0]            event_toggles_q;

  logic                  running_next;
  logic                  armed_next;
  logic                  steer_next;
  logic                  steer_pending_next;
  logic                  stop_pending_next;
  logic                  steering;
  logic                  steer_over;
  logic                  band_pending_next;
  logic [RATIO_BITS-1:0] remaining_next;
  logic                  rising_next;
  logic                  select_next;
  logic [RATIO_BITS-1:0] ratio_next;
  logic                  band_next;
  logic [15:0]           count_next;
  logic [2:0]            event_flip;
  logic                  grid_follows_lows;
  logic                  stalled_next;
  logic                  run_next;
  logic [RATIO_BITS-1:0] broadcast_ratio_next;

  always_comb begin
    state_next = state_q;
    running_next = running_q;
    armed_next = armed_q;
    steer_next = steer_q;
    steer_pending_next = steer_pending_q;
    stop_pending_next = stop_request;
    band_pending_next = band_pending_q;
    remaining_next = remaining_q;
    rising_next = rising_q;
    select_next = select_q;
    ratio_next = ratio_q;
    band_next = seq_band_q;
    count_next = '0;
    event_flip = '0;

    // The phase holds still at 0.5, so it is tested there; the first entry into the window
    // at 0.5 + 1/256 sets 0.5 again. A stop taken while steering lets it go on through its fill and
    // drain, which run without stalls, and the change is reported before the stop.
    steering = (state_q == STEER) || steer_pending_q;
    steer_over = 1'b0;
    if (steering) begin
      if (!steer_q && phase_in_window) begin
        event_flip[1] = 1'b1;
        steer_over = 1'b1;
        steer_pending_next = 1'b0;
      end else if (!steer_q) begin
        steer_next = 1'b1;
      end else if (phase_in_window) begin
        steer_next = 1'b0;
      end
    end

    case (state_q)
      STEADY: begin
        if (stop_request) begin
          running_next = 1'b1;
          armed_next = 1'b0;
          stop_pending_next = 1'b0;
          state_next = STOP_SETTLE;
        end else if (cmd_accept && cmd_op == COMMAND_START) begin
          armed_next = 1'b1;
        end else if (cmd_accept && cmd_op == COMMAND_CHANGE) begin
          if (cmd_band != seq_band_q) begin
            band_pending_next = 1'b1;
            state_next = running_q ? RAMP_SETUP : SWITCH_DRAIN;
          end else if (running_q) begin
            state_next = RAMP_SETUP;
          end else begin
            ratio_next = cmd_target;
            event_flip[1] = 1'b1;
          end
        end else if (armed_q && all_primed) begin
          running_next = 1'b1;
          armed_next = 1'b0;
        end
      end

      STOP_SETTLE: begin
        count_next = count_q + 16'd1;
        if (count_q == 16'(STOP_SETTLE_CYCLES - 1)) begin
          state_next = STOP_FILL;
        end
      end

      STOP_FILL: begin
        if (all_low) begin
          state_next = STOP_DRAIN;
        end
      end

      STOP_DRAIN: begin
        count_next = count_q + 16'(shadow_cells);
        if (count_next >= 16'(DRAIN_CELLS) && (!steer_pending_q || steer_over)) begin
          count_next = '0;
          running_next = 1'b0;
          state_next = STOP_FLUSH;
        end else if (count_next >= 16'(DRAIN_CELLS)) begin
          count_next = 16'(DRAIN_CELLS);
        end
      end

      STOP_FLUSH: begin
        count_next = count_q + 16'd1;
        if (count_q == 16'(FLUSH_CYCLES - 1)) begin
          event_flip[0] = 1'b1;
          state_next = STEADY;
        end
      end

      RAMP_SETUP: begin
        rising_next = !goal_minus_ratio[RATIO_BITS];
        remaining_next = rising_next ? goal_minus_ratio[RATIO_BITS-1:0] : ratio_minus_goal;
        state_next = RAMP;
      end

      RAMP: begin
        if (remaining_q == '0) begin
          if (band_pending_q) begin
            state_next = SWITCH_DRAIN;
          end else if (ratio_q == RATIO_HALF) begin
            state_next = STEER;
          end else begin
            event_flip[1] = 1'b1;
            state_next = STEADY;
          end
        end else if (interval_over && last_step) begin
          ratio_next = ramp_goal;
          remaining_next = '0;
        end else if (interval_over) begin
          ratio_next = ratio_stepped;
          remaining_next = remaining_q - step_q;
        end else begin
          count_next = count_q + 16'd1;
        end
      end

      STEER: begin
        if (steer_over) begin
          state_next = STEADY;
        end else if (stop_request) begin
          steer_pending_next = 1'b1;
          stop_pending_next = 1'b0;
          state_next = STOP_SETTLE;
        end
      end

      SWITCH_DRAIN: begin
        count_next = count_q + 16'd1;
        if (count_q == 16'(FLUSH_CYCLES - 1)) begin
          select_next = !select_q;
          state_next = SWITCH_WAIT;
        end
      end

      SWITCH_WAIT: begin
        if (switch_done) begin
          state_next = PHASE_RESET;
        end else if (switch_failed) begin
          select_next = !select_q;
          band_pending_next = 1'b0;
          event_flip[2] = 1'b1;
          state_next = STEADY;
        end
      end

      PHASE_RESET: begin
        band_pending_next = 1'b0;
        band_next = band_target_q;
        if (running_q) begin
          ratio_next = first_q;
          state_next = RAMP_SETUP;
        end else begin
          ratio_next = target_q;
          event_flip[1] = 1'b1;
          state_next = STEADY;
        end
      end

      default: begin
        state_next = STEADY;
      end
    endcase
  end

  // BROADCAST
  always_comb begin
    grid_follows_lows = running_next
                        && (state_next == STEADY || state_next == RAMP_SETUP || state_next == RAMP || state_next == STEER);
    stalled_next = grid_follows_lows && any_low;

    case (state_next)
      STEADY, RAMP_SETUP, RAMP, STEER: run_next = grid_follows_lows && !any_low;
      STOP_SETTLE: run_next = !any_low;
      STOP_FILL, STOP_DRAIN: run_next = 1'b1;
      default: run_next = 1'b0;
    endcase

    broadcast_ratio_next = ratio_next;
    if (steer_next) begin
      broadcast_ratio_next = RATIO_STEER;
    end
    if (!running_next || state_next == PHASE_RESET) begin
      broadcast_ratio_next = RATIO_PHASE_RESET;
    end
  end

  // Underflow is reported once at the start of each stall of a running grid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STEADY;
      running_q <= 1'b0;
      armed_q <= 1'b0;
      steer_q <= 1'b0;
      steer_pending_q <= 1'b0;
      stop_pending_q <= 1'b0;
      band_pending_q <= 1'b0;
      select_q <= 1'b0;
      ratio_q <= RATIO_HALF;
      remaining_q <= '0;
      rising_q <= 1'b0;
      count_q <= '0;
      stalled_q <= 1'b0;
      seq_ratio_q <= RATIO_PHASE_RESET;
      seq_band_q <= 1'b0;
      seq_run_q <= 1'b0;
      event_toggles_q <= '0;
    end else begin
      state_q <= state_next;
      running_q <= running_next;
      armed_q <= armed_next;
      steer_q <= steer_next;
      steer_pending_q <= steer_pending_next;
      stop_pending_q <= stop_pending_next;
      band_pending_q <= band_pending_next;
      select_q <= select_next;
      ratio_q <= ratio_next;
      remaining_q <= remaining_next;
      rising_q <= rising_next;
      count_q <= count_next;
      stalled_q <= stalled_next;
      seq_ratio_q <= broadcast_ratio_next;
      seq_band_q <= band_next;
      seq_run_q <= run_next;
      event_toggles_q[2:0] <= event_toggles_q[2:0] ^ event_flip;
      event_toggles_q[3] <= event_toggles_q[3] ^ (stalled_next && !stalled_q);
    end
  end

  assign mux_select = select_q;
  assign seq_ratio = seq_ratio_q;
  assign seq_band = seq_band_q;
  assign seq_run = seq_run_q;
  assign event_toggles = event_toggles_q;

endmodule
