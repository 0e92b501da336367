package steering_bench;

  import wf_model::*;
  import wf_bench::*;

  // RATIOS ABOVE ONE
  localparam int RATIO_1P3 = 32'h14ccc;
  localparam int RATIO_3P3 = 32'h34ccc;
  localparam int RATIO_15P5 = 32'hf8000;
  localparam int HIGH_CYCLES = 400;             // forwarded clock cycles held above one

  // The model steps a ramp by the step register and never takes a step of 0 as a jump to the goal.
  // The largest step reaches any goal in one move, so the model is given that step for a jump.
  localparam int STEP_JUMP = 32'hfffff;

  // JUMPS WITH STEP 0
  localparam int RATIO_0P625 = 32'h0a000;
  localparam int RATIO_0P75 = 32'h0c000;
  localparam int RATIO_1P25 = 32'h14000;
  localparam int JUMP_BEATS = 120;

  // GOAL IN THE FIRST CYCLE OF THE RAMP
  localparam int RATIO_0P7 = 32'h0b333;
  localparam int RATIO_0P6 = 32'h0999a;
  localparam int RATIO_0P825 = 32'h0d333;
  localparam int RATIO_0P509 = 32'h0824e;
  localparam int RATIO_0P9 = 32'h0e666;
  localparam int SWEEP_BASE = RATIO_0P625;
  localparam int STEP_BITS = 20;
  localparam int FIRST_CYCLE_BEATS = 125;

  // FULL FIFO OF RELEASE 4.0
  // in_ready stays high while the words reserved are at most FIFO_DEPTH - READY_WORDS, 512 - 4 = 508,
  // and falls on the beat that passes them, beat 255 with nothing read.
  localparam int FULL_WORDS = 508;
  localparam int FULL_BEATS = FULL_WORDS / 2 + 1;
  localparam int FIFO_WORDS = 512;
  localparam int FULL_TRACK = 6;
  localparam int FULL_BURST_BEATS = 250;        // back to back, below the full level
  localparam int FULL_RECORD_BEATS = 320;       // 640 words through each track, past the wrap at 512
  localparam int SETTLE_CYCLES = 10;            // host cycles that let in_ready settle after a beat
  localparam int HOLD_CYCLES = 1000;            // host cycles that a beat past the full level waits
  localparam int READY_LAG_CYCLES = 4;          // host cycles from a beat to the in_ready that counts it

  // RESETS OF RELEASE 4.0
  localparam int DEEP_LEAD_BEATS = 200;         // beats the deep track leads by, within the lead limit
  localparam int DEEP_WRAP_BEATS = 300;         // its beats taken before the reset, 600 words
  localparam int DEEP_RECORD_BEATS = 320;
  localparam int AFTER_RESET_BEATS = 20;

  // STOP DURING STEERING
  // The change to 0.5 is written once STEER_CHANGE_CELLS of each track are at the pins, 17 to 23 cells before
  // the tracks of a record of 12 beats run low.
  localparam int STEER_RECORD_LOW = 32'h0a3c0;
  localparam int STEER_RECORD_HIGH = 32'h0a7bf;
  localparam int STEER_RECORD_BEATS = 12;
  localparam int STEER_TRIES = 8;
  localparam int STEER_STALLED = 32'h0403;       // running, changing, underflow, band A
  localparam int STEER_CHANGE_CELLS = 633;       // cells of each track at the pins when the change is written
  localparam int STEER_HANG_CYCLES = 500;        // host cycles the stalled change is watched before the stop
  localparam int STEER_STALL_US = 20;
  localparam int STEER_STOP_US = 40;

  // WRITES KEPT THROUGH A WRITE-CLOCK RESET
  localparam int KEPT_TRACK = 15;
  localparam int KEPT_TABLE_B_ENTRY = 8'h75;
  localparam int KEPT_WRITES = 5;
  localparam real KEPT_RESET_DELAYS_NS[2] = '{3.5, 7.7};   // from the host edge that took the last write

  // BEATS DROPPED THROUGH A WRITE-CLOCK RESET
  localparam int DROPPED_ROUNDS = 3;
  localparam int ANSWER_WAIT_CYCLES = 10;       // host cycles that a second answer would take behind the first
  localparam int PRIMED_WAIT_CYCLES = 100;      // host cycles that a grid started by the priming would run

  // Set by the full_fifo case while the write clock stands, read by tests/fifo_level_check.sv
  bit fill_armed = 0;
  int fill_falls = 0;

  // Directed cases of the extra testbench, run through the locked bench's stimulus and model.
  class extra_bench extends formatter_bench;

    function new(string test_name, int seed, real host_period, bit debug);
      super.new(test_name, seed, host_period, debug);
    endfunction

    // Starts one record under round-robin load and returns once its first cells are at the pins.
    task start_record(int beats);
      record data;
      data = make_record(beats);
      model.new_record(data);
      feeding = data;
      pace_ns = 0;
      plan_round_robin(0, PRIMED_BEATS);
      start_run();
      plan_round_robin(PRIMED_BEATS, beats);
      wait_cells();
      fwd_wait(100);
    endtask

    task finish_record();
      wait_plan_sent();
      stop_run();
      wait_stopped();
    endtask

    // One record in band A with one excursion: up to a ratio above one, held there, then down to 0.5,
    // which ends with phase steering. The stop resets the phase, so the excursions do not add up.
    task excursion(int high, int step, int interval);
      start_record(48);
      speed_change(high, step, interval, 0);
      wait_changed();
      fwd_wait(HIGH_CYCLES);
      speed_change(RATIO_HALF, 32'h00800, 1, 0);
      wait_changed();
      fwd_wait(100);
      finish_record();
    endtask

    // STEERING AFTER RATIOS ABOVE ONE
    // Cycles that start no cell occur only above one. The shadow grid must follow the partitions' grid
    // through them, or the steering ends on a phase that the partitions do not have.
    task test_steer_after_high();
      int trims[TRACKS];
      foreach (trims[t]) trims[t] = $urandom_range(31);
      set_trims(trims);
      excursion(RATIO_1P3, 32'h01000, 2);
      excursion(RATIO_3P3, STEP_JUMP, 1);
      excursion(RATIO_1P3 + 32'h00200, STEP_JUMP, 1);
    endtask

    // A ratio whose only fraction bit is 1/2 moves the phase by whole and half cycles. The phase below
    // 1/2 then keeps its reset value of 16/64 through the excursion, and the steering has nothing to do.
    task test_steer_single_drift();
      start_record(48);
      speed_change(RATIO_15P5, STEP_JUMP, 1, 0);
      wait_changed();
      fwd_wait(HIGH_CYCLES);
      speed_change(RATIO_HALF, STEP_JUMP, 1, 0);
      wait_changed();
      fwd_wait(100);
      finish_record();
    endtask

    // HELD COMMAND
    // Each command changes the target, step and interval, and follows the last one after a random wait,
    // first while the grid runs and then while it stands.
    task test_command_load();
      int targets[4] = '{32'h0a000, 32'h0c000, 32'h09000, RATIO_HALF};
      start_record(64);
      foreach (targets[i]) begin
        speed_change(targets[i], 32'h00400 + 32'h00100 * i, 1 + i, 0);
        wait_changed();
        host_wait($urandom_range(40));
      end
      finish_record();

      // a change while the grid stands takes effect at once
      speed_change(32'h0b000, 32'h00300, 7, 0);
      wait_changed();
      speed_change(RATIO_HALF, 32'h00200, 3, 0);
      wait_changed();
    endtask

    // JUMPS WITH STEP 0
    // The registers get a step of 0 and the model the largest step, so that the model allows a move
    // straight to the goal in any cycle and nothing in between.
    task jump_change(int target, int interval);
      speed_change(target, 0, interval, 0);
      model.change.step = STEP_JUMP;
    endtask

    // Up, above one, down and back to 0.5 with steering, each with step 0 and another interval. The
    // record is long enough that no track runs low before the last change is done.
    task test_step_zero_jump();
      int trims[TRACKS];
      int targets[4] = '{RATIO_0P75, RATIO_1P25, RATIO_0P625, RATIO_HALF};
      int intervals[4] = '{0, 3, 60, 500};
      foreach (trims[t]) trims[t] = $urandom_range(31);
      set_trims(trims);
      start_record(JUMP_BEATS);
      foreach (targets[i]) begin
        jump_change(targets[i], intervals[i]);
        wait_changed();
        fwd_wait(50 + $urandom_range(50));
      end
      expect_status_bit(UNDERFLOW, 0, "tracks loaded through the jumps");
      finish_record();
    endtask

    // STEP 0 FROM THE FIRST CYCLE OF THE RAMP
    // start_record returns at once after an earlier record, because the model has checked cells before,
    // and a change made then finds the grid standing. This one waits for cells of the new record.
    task start_running_record(int beats);
      longint cells_before;
      cells_before = model.checked_cells;
      start_record(beats);
      while (model.checked_cells == cells_before) fwd_wait(1);
      fwd_wait(100);
    endtask

    // A band change with step 0 on both ramps, held to the gap bounds of the release.
    task jump_band_change(int target, int interval, bit band, int switch_ratio, int first_ratio);
      real gap;
      real shortest;
      real longest;
      speed_change(target, 0, interval, band, switch_ratio, first_ratio);
      model.change.step = STEP_JUMP;
      wait_changed();
      gap = model.switch_gap() - (band ? PERIOD_A : PERIOD_B) / 2.0 - (band ? PERIOD_B : PERIOD_A) / 2.0;
      shortest = band ? GAP_A_TO_B_SHORTEST_NS : GAP_B_TO_A_SHORTEST_NS;
      longest = band ? GAP_A_TO_B_LONGEST_NS : GAP_B_TO_A_LONGEST_NS;
      $display("band %s to %s with step 0 and interval %0d: gap %0.1f ns, specified %0.1f to %0.1f ns",
               band ? "A" : "B", band ? "B" : "A", interval, gap, shortest, longest);
      if (gap < shortest - GAP_ROUNDING_NS || gap > longest + GAP_ROUNDING_NS) begin
        fail($sformatf("band switch gap %0.1f ns outside %0.1f to %0.1f ns", gap, shortest, longest));
      end
    endtask

    // One step of each bit of CHANGE_STEP, up from the base ratio and back down
    task step_bits(int high, int low);
      for (int bit_number = high; bit_number >= low; bit_number--) begin
        speed_change(SWEEP_BASE + (1 << bit_number), 1 << bit_number, 2 + bit_number % 3, band_in_use);
        wait_changed();
        speed_change(SWEEP_BASE, 1 << bit_number, 2 + bit_number % 3, band_in_use);
        wait_changed();
      end
    endtask

    // Jumps with step 0 at intervals 0 to 40 within band A, then band changes with step 0 both ways,
    // between which one step of each bit of CHANGE_STEP is taken up and down at intervals 2 to 4, and a
    // ramp of several steps. A step below 1/64 moves the phase by less than the pins resolve, so the
    // model keeps a grid history for each cycle in which it may have come, and their number multiplies
    // with every such step. The band changes reset the phase, which merges them again.
    task test_step_zero_first_cycle();
      int trims[TRACKS];
      int targets[7] = '{RATIO_0P75, RATIO_0P625, RATIO_1P25, RATIO_HALF, RATIO_0P625, RATIO_0P9, SWEEP_BASE};
      int intervals[7] = '{2, 0, 5, 3, 1, 40, 7};
      foreach (trims[t]) trims[t] = $urandom_range(31);
      set_trims(trims);
      start_running_record(FIRST_CYCLE_BEATS);

      // within band A
      foreach (targets[i]) begin
        jump_change(targets[i], intervals[i]);
        wait_changed();
        fwd_wait(20 + $urandom_range(30));
      end
      step_bits(STEP_BITS - 1, 10);

      // band changes with both ramps moving, the last one's old ramp standing still
      jump_band_change(SWEEP_BASE, 5, 1, RATIO_0P7, RATIO_0P509);
      step_bits(9, 5);
      jump_band_change(SWEEP_BASE, 2, 0, RATIO_0P6, RATIO_0P825);
      step_bits(4, 3);
      jump_band_change(SWEEP_BASE, 1, 1, RATIO_0P7, RATIO_0P509);
      step_bits(2, 2);
      jump_band_change(SWEEP_BASE, 0, 0, RATIO_0P6, RATIO_0P825);
      step_bits(1, 1);
      jump_band_change(SWEEP_BASE, 6, 1, RATIO_0P7, RATIO_0P509);
      step_bits(0, 0);
      speed_change(RATIO_0P75, 32'h00800, 3, 1);
      wait_changed();
      jump_band_change(RATIO_HALF, 9, 0, RATIO_0P75, RATIO_0P825);
      fwd_wait(50);
      expect_status_bit(UNDERFLOW, 0, "tracks loaded through the changes");
      finish_record();
    endtask

    // FULL FIFO
    // Offers beat `number` of a track and waits until it is taken, for at most `limit` host cycles.
    task offer_beat(int track, int number, int limit, output bit taken);
      int previous;
      int waited;
      previous = model.taken[track].size();
      ingress.push_back('{data: feeding.beats[track][number], dest: 4'(track), user: 1'b0, last: 1'b0});
      waited = 0;
      while (model.taken[track].size() == previous && waited < limit) begin
        @(host_edge);
        waited++;
      end
      taken = model.taken[track].size() > previous;
    endtask

    task wait_sent(int limit, output bit sent);
      int waited;
      waited = 0;
      while ((plan_track.size() > 0 || ingress.size() > 0 || offering) && waited < limit) begin
        @(host_edge);
        waited++;
      end
      sent = waited < limit;
    endtask

    // One track is filled to the full level while the write clock stands, in band B with wclk_b stopped,
    // so that no word is read and the start waits at the sequencer. Near the level the track's beats
    // are offered one at a time, so that none is in flight when in_ready falls. The level checker holds
    // in_ready to the level at the partition. The other tracks still take beats, and the host then
    // pushes the track's next beats until the ingress holds one. Once the clock runs, the grid drains
    // and every track writes 640 words, and the model checks every cell across the wrap at 512.
    task test_full_fifo();
      record data;
      bit [TRACKS-1:0] others;
      bit ok;
      int base;
      int count;
      int status;
      int first[TRACKS];
      int trims[TRACKS];
      foreach (trims[t]) trims[t] = $urandom_range(31);
      set_trims(trims);
      others = ~(TRACKS'(1) << FULL_TRACK);

      speed_change(RATIO_HALF, 32'h00800, 1, 1, 32'h0a000, RATIO_HALF);
      wait_changed();
      wclk_b_on = 0;
      -> controls;
      host_wait(40);

      data = make_record(FULL_RECORD_BEATS);
      model.new_record(data);
      feeding = data;
      pace_ns = 0;
      foreach (first[t]) first[t] = model.taken[t].size();
      start_run();
      wait_ingress_empty();
      fill_armed = 1;
      fill_falls = 0;
      plan_tracks(others, 0, PRIMED_BEATS);
      wait_sent(2000, ok);
      if (!ok) fail("the other tracks did not take their first beats with the write clock stopped");

      // back to back, then one beat at a time up to the one that passes the level
      base = first[FULL_TRACK];
      plan_tracks(TRACKS'(1) << FULL_TRACK, 0, FULL_BURST_BEATS);
      wait_sent(4 * FULL_BURST_BEATS, ok);
      count = model.taken[FULL_TRACK].size() - base;
      if (!ok) fail($sformatf("track %0d stopped taking beats after %0d of %0d sent back to back, %0d are due", FULL_TRACK,
                              count, FULL_BURST_BEATS, FULL_BEATS));
      for (int i = FULL_BURST_BEATS; ok && i < FULL_BEATS; i++) begin
        host_wait(SETTLE_CYCLES);
        offer_beat(FULL_TRACK, i, HOLD_CYCLES, ok);
        count = model.taken[FULL_TRACK].size() - base;
        if (!ok) fail($sformatf("track %0d stopped taking beats after %0d, %0d are due", FULL_TRACK, count, FULL_BEATS));
      end
      host_wait(SETTLE_CYCLES);
      if (ok && fill_falls != 1) fail($sformatf("the level checker saw %0d in_ready falls at %0d words, 1 is due", fill_falls,
                                                2 * FULL_BEATS));

      // at the full level every other track still takes a beat
      if (ok) begin
        plan_tracks(others, PRIMED_BEATS, PRIMED_BEATS + 1);
        wait_sent(200, ok);
        if (!ok) fail($sformatf("another track did not take a beat while track %0d was full", FULL_TRACK));
      end

      // The host pushes on. The parser holds the next beat, and the port takes only what the skid
      // buffer holds behind it.
      if (ok) begin
        int held;
        held = FULL_BEATS;
        do begin
          offer_beat(FULL_TRACK, held, HOLD_CYCLES, ok);
          if (ok) held++;
        end while (ok && held < FULL_RECORD_BEATS);
        ok = !ok;
        if (!ok) fail($sformatf("track %0d took every beat with nothing read", FULL_TRACK));
        $display("full_fifo: in_ready of track %0d fell on beat %0d (%0d words); the ingress took %0d beats and held the next for %0d host cycles",
                 FULL_TRACK, FULL_BEATS, 2 * FULL_BEATS, held, HOLD_CYCLES);
      end
      fill_armed = 0;

      // The clock runs again. Each track goes on from its next beat, round robin, the filled track
      // ahead by what it took at the full level, within the lead limit.
      wclk_b_on = 1;
      -> controls;
      plan_track.delete();
      plan_beat.delete();
      begin
        int next[TRACKS];
        int lead;
        foreach (next[t]) next[t] = model.taken[t].size() - first[t];
        foreach (ingress[i]) next[ingress[i].dest]++;
        if (offering) next[offered.dest]++;
        lead = next[FULL_TRACK] - next[(FULL_TRACK + 1) % TRACKS];
        for (int i = next[(FULL_TRACK + 1) % TRACKS]; i < FULL_RECORD_BEATS; i++) begin
          for (int t = 0; t < TRACKS; t++) begin
            int number;
            number = t == FULL_TRACK ? i + lead : i;
            if (number < next[t] || number >= FULL_RECORD_BEATS) continue;
            plan_track.push_back(t);
            plan_beat.push_back(number);
          end
        end
      end
      wait_plan_sent();
      count = model.taken[FULL_TRACK].size() - base;
      if (count != FULL_RECORD_BEATS) fail($sformatf("track %0d took %0d beats of its record of %0d", FULL_TRACK, count, FULL_RECORD_BEATS));
      stop_run();
      wait_stopped();
      read_status(status);
      if (status[UNDERFLOW]) fail("underflow after the full FIFO drained");
      $display("full_fifo: %0d words written through track %0d, %0d past the wrap at %0d", 2 * count, FULL_TRACK,
               2 * count - FIFO_WORDS, FIFO_WORDS);
    endtask

    // RESETS WITH DEEP FIFOS
    // Each reset alone and both together, at the minimum length, in band A and in band B, in mid-traffic
    // while one track's FIFO holds about 400 words and its write pointer has passed the wrap at 512. The
    // stream goes on in the first cycle after the reset with a data beat of the next record for that
    // track and a read behind it, and the model checks every cell of that record, so that no word from
    // before the reset is left in any FIFO.
    task test_deep_resets();
      int trims[TRACKS];
      foreach (trims[t]) trims[t] = $urandom_range(31);
      set_trims(trims);
      for (int round = 0; round < 6; round++) begin
        record data;
        record next;
        bit host;
        bit write_clock;
        bit band;
        int deep;
        int taken;
        int polls;
        int trim_before;
        int status;
        bit ok;
        bit [32:0] word;
        host = round % 3 != 1;
        write_clock = round % 3 != 0;
        band = round >= 3;
        deep = (5 + 7 * round) % TRACKS;
        if (band != band_in_use) begin
          speed_change(RATIO_HALF, 32'h00800, 1, band, 32'h0a000, RATIO_HALF);
          wait_changed();
        end

        // the deep track first, then round robin with the deep track ahead
        data = make_record(DEEP_RECORD_BEATS);
        model.new_record(data);
        feeding = data;
        pace_ns = 0;
        for (int i = 0; i < DEEP_LEAD_BEATS; i++) begin
          plan_track.push_back(deep);
          plan_beat.push_back(i);
        end
        for (int i = 0; i < DEEP_RECORD_BEATS; i++) begin
          for (int t = 0; t < TRACKS; t++) begin
            int number;
            number = t == deep ? i + DEEP_LEAD_BEATS : i;
            if (number >= DEEP_RECORD_BEATS) continue;
            plan_track.push_back(t);
            plan_beat.push_back(number);
          end
        end
        while (model.taken[(deep + 1) % TRACKS].size() < PRIMED_BEATS) @(host_edge);
        start_run();
        polls = 0;
        do begin
          host_wait(10);
          polls++;
          taken = model.taken[deep].size();
        end while (taken < DEEP_WRAP_BEATS && polls < 10000);
        if (taken < DEEP_WRAP_BEATS) fail($sformatf("track %0d took %0d beats, %0d are due before the reset", deep, taken,
                                                    DEEP_WRAP_BEATS));
        #(host_period * 0.1 * $urandom_range(9, 1));

        // the reset, between two host edges, then a data beat and a read in the first cycle after it
        trim_before = shadow_trim[3];
        apply_reset(host, write_clock, RESET_MIN_NS);
        if (host) foreach (trims[t]) trims[t] = 0;
        next = make_record(AFTER_RESET_BEATS);
        model.new_record(next);
        feeding = next;
        ingress.push_back('{data: next.beats[deep][0], dest: 4'(deep), user: 1'b0, last: 1'b0});
        ingress.push_back(config_beat(0, 0, 3, REG_TRIM, 0));
        wait_returned(1, ok);
        if (ok) begin
          word = returned.pop_front();
          if (word[31:0] != (host ? 0 : trim_before)) begin
            fail($sformatf("trim after a %s reset in round %0d reads %0d", host ? "host" : "write-clock", round, word[31:0]));
          end
        end
        read_status(status);
        if (status[3:0] != 0 || host && status != 0) fail($sformatf("STATUS %04h after the reset of round %0d", status, round));
        clear_status();
        $display("deep_resets: round %0d, %s reset of %0.0f ns in band %s with track %0d at %0d beats (%0d words)",
                 round, host && write_clock ? "both" : host ? "host" : "write-clock", RESET_MIN_NS, band ? "B" : "A", deep,
                 taken, 2 * taken);

        // the rest of the record after the reset
        for (int t = 0; t < TRACKS; t++) begin
          if (t == deep) continue;
          plan_track.push_back(t);
          plan_beat.push_back(0);
        end
        plan_round_robin(1, PRIMED_BEATS);
        start_run();
        plan_round_robin(PRIMED_BEATS, AFTER_RESET_BEATS);
        wait_plan_sent();
        stop_run();
        wait_stopped();
        if (host) set_trims(trims);
      end
    endtask

    // STOP DURING STEERING
    // One record of STEER_RECORD_BEATS at the given ratio, sent whole before the start, with a jump to 0.5
    // written close to its end. Returns the STATUS read once the tracks have run low and, when that shows
    // the change still under way, again STEER_HANG_CYCLES later.
    task steer_into_stall(int record_ratio, output int status, output int later);
      record data;
      longint cells_before;
      realtime deadline;
      jump_change(record_ratio, 1);
      wait_changed();
      clear_status();

      data = make_record(STEER_RECORD_BEATS);
      model.new_record(data);
      feeding = data;
      pace_ns = 0;
      plan_round_robin(0, STEER_RECORD_BEATS);
      wait_plan_sent();
      cells_before = model.checked_cells;
      start_run();
      while (model.checked_cells - cells_before < longint'(STEER_CHANGE_CELLS) * TRACKS) fwd_wait(1);
      jump_change(RATIO_HALF, 1);

      deadline = $realtime + STEER_STALL_US * 1000.0;
      do begin
        read_status(status);
      end while (!status[UNDERFLOW] && $realtime < deadline);
      later = status;
      if (status != STEER_STALLED) return;
      host_wait(STEER_HANG_CYCLES);
      read_status(later);
    endtask

    // A jump to 0.5 comes so close to the end of a record that the tracks run low while the phase is
    // steered, and the grid stalls with the change under way. It never reaches the window, so only a stop
    // can end the record: the stop must be taken, the steering must finish in its fill and drain, and the
    // change must be reported before the stop. The phase at the jump moves by about 0.3 of the window's
    // period with each cell, so whether a record ends this way depends on its ratio and on the cycle in
    // which the jump comes. A record whose change is done before the stall ends with a plain stop, and
    // the next one takes another ratio.
    task test_stop_while_steering();
      int record_ratio;
      int status;
      int later;
      int tries;
      int polls;
      realtime deadline;

      tries = 0;
      do begin
        tries++;
        record_ratio = $urandom_range(STEER_RECORD_HIGH, STEER_RECORD_LOW);
        steer_into_stall(record_ratio, status, later);
        $display("stop_while_steering: record %0d at %05h, STATUS %04h as the tracks ran low, %04h %0d host cycles later",
                 tries, record_ratio, status, later, STEER_HANG_CYCLES);
        if (status == STEER_STALLED && later == STEER_STALLED) break;
        if (!status[UNDERFLOW] || !later[CHANGE_DONE] || later[wf_bench::CHANGE_FAILED] || later[COMMAND_REFUSED]) begin
          fail($sformatf("STATUS %04h after the change near the end of the record", later));
          return;
        end
        wait_changed();
        stop_run();
        wait_stopped();
        clear_status();
      end while (tries < STEER_TRIES);
      if (later != STEER_STALLED) begin
        fail($sformatf("no record of %0d stalled with the change under way", STEER_TRIES));
        return;
      end

      // The stop is taken, and the change is reported before it. STATUS is read back to back, and the model
      // is told of the change as soon as it is seen, so that the record's last cells are held to the
      // steered phase.
      stop_run();
      deadline = $realtime + STEER_STOP_US * 1000.0;
      polls = 0;
      forever begin
        read_status(status);
        polls++;
        if (status[COMMAND_REFUSED]) begin
          fail($sformatf("stop refused while a change steers (STATUS %04h)", status));
          return;
        end
        if (status[STOP_DONE] && !status[CHANGE_DONE]) begin
          fail($sformatf("stop_done before change_done (STATUS %04h)", status));
          return;
        end
        if (status[CHANGE_DONE]) break;
        if ($realtime > deadline) begin
          fail($sformatf("no change_done %0d us after the stop (STATUS %04h)", STEER_STOP_US, status));
          return;
        end
      end
      $display("stop_while_steering: change_done in read %0d after the stop, stop_done %s", polls,
               status[STOP_DONE] ? "in the same read" : "not yet");

      // every cell of the record leaves the pins, and the next record finds empty FIFOs
      wait_changed();
      wait_stopped();
      expect_status_bit(RUNNING, 0, "running after the stop");
      clear_status();
      run_record(make_record(STEER_RECORD_BEATS));
    endtask

    // WRITES KEPT THROUGH A WRITE-CLOCK RESET
    // Returns once `count` beats from `first_count` on are taken, with the host edge that took the last one.
    task wait_consecutive(longint first_count, int count, string what, output realtime edge_time);
      realtime taken_at[$];
      while (beats_taken < first_count + count) begin
        @(host_edge);
        edge_time = $realtime;
        #(0.01);
        while (taken_at.size() < beats_taken - first_count) taken_at.push_back(edge_time);
      end
      if (taken_at[count-1] - taken_at[0] > (count - 0.5) * host_period) begin
        fail($sformatf("%s were taken over %0.1f ns, not in consecutive host cycles", what, taken_at[count-1] - taken_at[0]));
      end
    endtask

    // Five configuration writes go out in consecutive host cycles, and the write-clock reset falls a
    // fraction of a cycle after the edge that took the last one, while the last of them are still on their
    // way through the skid buffer, the partition bus and the stage. Every one of them must be carried out.
    task test_reset_keeps_writes();
      for (int round = 0; round < 2; round++) begin
        bit refused_write;
        bit ok;
        int entry_a;
        int trim;
        int code_a;
        int code_b;
        int target;
        int step;
        longint first_count;
        realtime edge_time;
        real length_ns;
        int expected[KEPT_WRITES];
        string names[KEPT_WRITES];

        entry_a = $urandom_range(entries - 1);
        trim = (shadow_trim[KEPT_TRACK] + 1 + $urandom_range(30)) % 32;
        code_a = (shadow_table[KEPT_TRACK][0][entry_a] + 1 + $urandom_range(30)) & 31;
        code_b = (shadow_table[KEPT_TRACK][1][KEPT_TABLE_B_ENTRY - TABLE_B] + 1 + $urandom_range(30)) & 31;
        target = shadow_change[REG_TARGET] + 32'h00400 * (1 + $urandom_range(16));
        step = shadow_change[REG_STEP] ^ (32'h00010 << $urandom_range(12));

        // five writes in consecutive host cycles
        wait_ingress_empty();
        host_wait(20);
        first_count = beats_taken;
        write_track(KEPT_TRACK, REG_TRIM, trim, refused_write);
        write_track(KEPT_TRACK, entry_a, code_a, refused_write);
        write_track(KEPT_TRACK, KEPT_TABLE_B_ENTRY, code_b, refused_write);
        write_global(REG_TARGET, target);
        write_global(REG_STEP, step);
        wait_consecutive(first_count, KEPT_WRITES, "the five writes", edge_time);

        // the write-clock reset, with the reads behind it
        #(edge_time + KEPT_RESET_DELAYS_NS[round] - $realtime);
        length_ns = 30.0 + $urandom_range(20);
        apply_reset(0, 1, length_ns);
        expected = '{trim, code_a, code_b, target, step};
        names = '{$sformatf("trim of track %0d", KEPT_TRACK), $sformatf("band A entry %02h of track %0d", entry_a, KEPT_TRACK),
                  $sformatf("band B entry %02h of track %0d", KEPT_TABLE_B_ENTRY, KEPT_TRACK), "CHANGE_TARGET", "CHANGE_STEP"};
        ingress.push_back(config_beat(0, 0, KEPT_TRACK, REG_TRIM, 0));
        ingress.push_back(config_beat(0, 0, KEPT_TRACK, entry_a, 0));
        ingress.push_back(config_beat(0, 0, KEPT_TRACK, KEPT_TABLE_B_ENTRY, 0));
        ingress.push_back(config_beat(0, 1, 0, REG_TARGET, 0));
        ingress.push_back(config_beat(0, 1, 0, REG_STEP, 0));
        wait_returned(KEPT_WRITES, ok);
        if (!ok) return;
        for (int i = 0; i < KEPT_WRITES; i++) begin
          bit [32:0] word;
          word = returned.pop_front();
          if (word[31:0] != expected[i]) begin
            fail($sformatf("%s reads %05h after a write-clock reset %0.1f ns behind its write, %05h was written",
                           names[i], word[31:0], KEPT_RESET_DELAYS_NS[round], expected[i]));
          end
        end
        $display("reset_keeps_writes: write-clock reset of %0.0f ns, %0.1f ns after the last of five writes",
                 length_ns, KEPT_RESET_DELAYS_NS[round]);
      end

      // the trim and band A table in a record
      clear_status();
      run_record(make_record(STEER_RECORD_BEATS));
    endtask

    // BEATS DROPPED THROUGH A WRITE-CLOCK RESET
    // A data beat, a read, a start and a trim write go out in consecutive host cycles right behind a change.
    // The change's settling holds the start at the head of the ingress, and the beat behind it in the skid
    // buffer, when the write-clock reset falls a fraction of a cycle after the edge that took the last beat.
    // Both are held through the reset, and each round puts another kind behind the start. The trim must
    // land, while the read, the start and the data beat must be dropped, which the answers, STATUS and a
    // record after each reset show.
    task test_reset_drops_held();
      for (int round = 0; round < DROPPED_ROUNDS; round++) begin
        beat_t data_beat;
        beat_t read_beat;
        beat_t start_beat;
        bit refused_write;
        bit ok;
        bit [32:0] word;
        int track;
        int trim;
        int status;
        int count;
        longint first_count;
        longint cells_before;
        realtime edge_time;
        real length_ns;
        string behind;
        record data;

        track = $urandom_range(TRACKS - 1);
        trim = (shadow_trim[track] + 1 + $urandom_range(30)) % 32;
        data_beat = '{data: {$urandom, $urandom}, dest: 4'($urandom_range(TRACKS - 1)), user: 1'b0, last: 1'b0};
        read_beat = config_beat(0, 1, 0, REG_TARGET, 0);
        start_beat = config_beat(1, 1, 0, REG_COMMAND, START);

        // the change and the four beats, the one of the round last
        wait_ingress_empty();
        host_wait(20);
        first_count = beats_taken;
        speed_change(RATIO_HALF, 32'h00800, 1, 0);
        case (round)
          0: begin
            behind = "read";
            ingress.push_back(data_beat);
            write_track(track, REG_TRIM, trim, refused_write);
            ingress.push_back(start_beat);
            ingress.push_back(read_beat);
          end
          1: begin
            behind = "trim write";
            ingress.push_back(data_beat);
            ingress.push_back(read_beat);
            ingress.push_back(start_beat);
            write_track(track, REG_TRIM, trim, refused_write);
          end
          default: begin
            behind = "data beat";
            ingress.push_back(read_beat);
            write_track(track, REG_TRIM, trim, refused_write);
            ingress.push_back(start_beat);
            ingress.push_back(data_beat);
          end
        endcase
        count = ingress.size();
        wait_consecutive(first_count, count, "the change and the four beats", edge_time);

        // the write-clock reset
        #(edge_time + KEPT_RESET_DELAYS_NS[round % 2] - $realtime);
        length_ns = 30.0 + $urandom_range(20);
        apply_reset(0, 1, length_ns);

        // The trim is read back behind the held beats, so an answer to the held read would come first.
        ingress.push_back(config_beat(0, 0, track, REG_TRIM, 0));
        wait_returned(1, ok);
        if (!ok) return;
        host_wait(ANSWER_WAIT_CYCLES);
        if (returned.size() > 1) begin
          fail($sformatf("a read taken before a write-clock reset was answered after it (%0d answers to one read, round %0d)",
                         returned.size(), round));
        end
        word = returned.pop_back();
        returned.delete();
        if (word[31:0] != trim) begin
          fail($sformatf("trim of track %0d reads %0d after a write-clock reset, %0d was written before it (round %0d)",
                         track, word[31:0], trim, round));
        end
        read_status(status);
        if (status[RUNNING]) begin
          fail($sformatf("a start taken before a write-clock reset was carried out after it (STATUS %04h, round %0d)",
                         status, round));
          return;
        end
        clear_status();

        // primed tracks without a start leave the grid standing, and the record shows no stale beat
        data = make_record(STEER_RECORD_BEATS);
        model.new_record(data);
        feeding = data;
        pace_ns = 0;
        cells_before = model.checked_cells;
        plan_round_robin(0, PRIMED_BEATS);
        wait_plan_sent();
        host_wait(PRIMED_WAIT_CYCLES);
        read_status(status);
        if (status[RUNNING] || model.checked_cells != cells_before) begin
          fail($sformatf("the grid started on primed tracks without a start (STATUS %04h, round %0d)", status, round));
          return;
        end
        start_run();
        plan_round_robin(PRIMED_BEATS, STEER_RECORD_BEATS);
        wait_plan_sent();
        stop_run();
        wait_stopped();
        $display("reset_drops_held: round %0d, %s behind the start, write-clock reset of %0.0f ns %0.1f ns after the last beat",
                 round, behind, length_ns, KEPT_RESET_DELAYS_NS[round % 2]);
      end
    endtask

    task run_case();
      void'($urandom(seed));
      power_on();
      case (test_name)
        "steer_after_high": test_steer_after_high();
        "steer_single_drift": test_steer_single_drift();
        "command_load": test_command_load();
        "step_zero_jump": test_step_zero_jump();
        "step_zero_first_cycle": test_step_zero_first_cycle();
        "full_fifo": test_full_fifo();
        "deep_resets": test_deep_resets();
        "stop_while_steering": test_stop_while_steering();
        "reset_keeps_writes": test_reset_keeps_writes();
        "reset_drops_held": test_reset_drops_held();
        // the bench's own runs with step 0, for the mutants of its rule in release 4.0
        "band_switch": test_band_switch();
        "ramp": test_ramp();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      host_wait(20);
    endtask
  endclass

endpackage
