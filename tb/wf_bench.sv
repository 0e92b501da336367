package wf_bench;

  import wf_model::*;

  // FIGURES OF THE SPECIFICATION
  localparam int LEAD_LIMIT = 118;              // beats
  localparam int PRIMED_BEATS = 10;
  localparam int RETURN_DEPTH = 8;
  localparam int WATCHDOG_CYCLES = 1024;        // host cycles
  localparam real RESET_MIN_NS = 30.0;
  localparam real POWER_ON_SETTLE_NS = 300.0;   // the mux's longest start from any state, with margin
  localparam real PERIOD_A = 7.272;
  localparam real PERIOD_B = 10.0;
  localparam real PERIOD_SCAN = 40.0;
  localparam real GAP_A_TO_B_SHORTEST_NS = 159.2;
  localparam real GAP_A_TO_B_LONGEST_NS = 222.5;
  localparam real GAP_B_TO_A_SHORTEST_NS = 131.9;
  localparam real GAP_B_TO_A_LONGEST_NS = 187.0;
  localparam real GAP_ROUNDING_NS = 0.05;       // the bounds are given to 0.1 ns

  // REGISTERS
  localparam int REG_STATUS = 8'h00;
  localparam int REG_COMMAND = 8'h01;
  localparam int REG_TARGET = 8'h02;
  localparam int REG_STEP = 8'h03;
  localparam int REG_INTERVAL = 8'h04;
  localparam int REG_SWITCH = 8'h05;
  localparam int REG_FIRST = 8'h06;
  localparam int REG_BAND = 8'h07;
  localparam int REG_TRIM = 8'h80;
  localparam int TABLE_B = 8'h40;

  // STATUS BITS
  localparam int RUNNING = 0;
  localparam int CHANGING = 1;
  localparam int BAND = 2;
  localparam int STOPPING = 3;
  localparam int WRITE_REFUSED = 8;
  localparam int CHANGE_FAILED = 9;
  localparam int UNDERFLOW = 10;
  localparam int COMMAND_REFUSED = 11;
  localparam int STOP_DONE = 12;
  localparam int CHANGE_DONE = 13;
  localparam int STICKY_BITS = 32'h3f00;

  // COMMANDS
  localparam int START = 1;
  localparam int STOP = 2;
  localparam int CHANGE = 3;

  typedef struct packed {
    bit [63:0] data;
    bit [3:0] dest;
    bit user;
    bit last;
  } beat_t;

  // Stimulus, register model and the tests. The module around it drives and samples the ports, and marks
  // the clock edges with events, which keeps this class free of signal references.
  class formatter_bench;
    formatter_model model;
    event host_edge;
    event fwd_edge;
    event controls;
    bit host_reset_n;
    bit wclk_reset_n;
    bit wclk_b_on;
    bit test_mode;
    string test_name;
    int seed;
    real host_period;
    bit debug;
    int errors;

    // ingress, driven by the module
    beat_t ingress[$];
    beat_t offered;
    bit offering;
    int gap_percent;
    longint beats_taken;

    // return stream, filled by the module
    bit [32:0] returned[$];
    int ready_mode;                             // 0 always ready, 1 random, 2 held off
    bit observing;

    function new(string test_name, int seed, real host_period, bit debug);
      this.test_name = test_name;
      this.seed = seed;
      this.host_period = host_period;
      this.debug = debug;
      errors = 0;
      offering = 0;
      gap_percent = 0;
      beats_taken = 0;
      ready_mode = 0;
      observing = 0;
      host_reset_n = 1;
      wclk_reset_n = 1;
      wclk_b_on = 1;
      test_mode = 0;
      model = new("model");
    endfunction

    task drive_resets(bit host, bit write_clock);
      host_reset_n = host;
      wclk_reset_n = write_clock;
      -> controls;
    endtask

    function void fail(string message);
      errors++;
      if (errors <= 20) $display("BENCH ERROR %0.1f ns: %s", $realtime, message);
    endfunction

    function void flush_ingress();
      ingress.delete();
      offering = 0;
    endfunction

    task fwd_wait(int cycles);
      repeat (cycles) @(fwd_edge);
    endtask

    task host_wait(int cycles);
      repeat (cycles) @(host_edge);
    endtask

    task wait_cells();
      while (model.checked_cells == 0) fwd_wait(1);
    endtask

    task wait_ingress_empty();
      while (offering || ingress.size() > 0) @(host_edge);
    endtask

    // CONFIGURATION ACCESS
    // The bench keeps the host-side flags so that it knows which writes must be refused.
    bit running = 0;
    bit changing = 0;
    bit stopping = 0;
    bit band_in_use = 0;
    int last_ratio = RATIO_HALF;
    int shadow_change[8];
    int shadow_table[TRACKS][2][MAX_ENTRIES];
    int entries = 32;                             // found through the ports at power-on
    int shadow_trim[TRACKS];

    function beat_t config_beat(bit write, bit global_space, int track, int address, int value, bit last = 1);
      beat_t beat;
      beat.data = '0;
      beat.data[63] = write;
      beat.data[40] = global_space;
      beat.data[39:32] = address[7:0];
      beat.data[31:0] = value;
      beat.dest = track[3:0];
      beat.user = 1;
      beat.last = last;
      return beat;
    endfunction

    function void clear_shadow();
      foreach (shadow_trim[t]) begin
        shadow_trim[t] = 0;
        for (int b = 0; b < 2; b++) begin
          for (int i = 0; i < MAX_ENTRIES; i++) shadow_table[t][b][i] = 0;
        end
      end
      shadow_change = '{0, 0, RATIO_HALF, 32'h00100, 1, RATIO_HALF, RATIO_HALF, 0};
      model.clear_tables();
    endfunction

    function bit refused(int track, int address);
      if (address == REG_TRIM) return running;
      if (address < TABLE_B) return address < entries && (changing || running && band_in_use == 0);
      if (address < 2 * TABLE_B) return address - TABLE_B < entries && (changing || running && band_in_use == 1);
      return 0;
    endfunction

    // Writes one track register and keeps the model in step with what the design must do.
    task write_track(int track, int address, int value, output bit was_refused);
      ingress.push_back(config_beat(1, 0, track, address, value));
      was_refused = refused(track, address);
      if (was_refused) return;
      if (address == REG_TRIM) begin
        shadow_trim[track] = value & 31;
        model.set_trim(track, value & 31);
      end
      else if (address < 2 * TABLE_B && (address & 8'h3f) < entries) begin
        int entry;
        entry = value & 31;
        if (entry >= 16) entry -= 32;
        shadow_table[track][address >= TABLE_B][address & 8'h3f] = entry;
        model.set_offset(track, address >= TABLE_B, address & 8'h3f, entry);
      end
    endtask

    task write_global(int address, int value);
      ingress.push_back(config_beat(1, 1, 0, address, value));
      if (address >= REG_TARGET && address <= REG_BAND && !changing) shadow_change[address] = value;
    endtask

    task wait_returned(int count, output bit ok);
      int waited;
      waited = 0;
      ok = 1;
      while (returned.size() < count) begin
        @(host_edge);
        waited++;
        if (waited > 40000) begin
          fail($sformatf("no answer to a read after %0d host cycles", waited));
          ok = 0;
          return;
        end
      end
    endtask

    task read_register(bit global_space, int track, int address, output int value);
      bit ok;
      bit [32:0] word;
      ingress.push_back(config_beat(0, global_space, track, address, 0));
      wait_returned(1, ok);
      value = 0;
      if (!ok) return;
      word = returned.pop_front();
      if (!word[32]) fail("m_axis_tlast low on the answer to a read with TLAST");
      value = word[31:0];
    endtask

    task expect_register(bit global_space, int track, int address, int expected, string what);
      int value;
      read_register(global_space, track, address, value);
      if (value != expected) fail($sformatf("%s: read %08h, expected %08h", what, value, expected));
    endtask

    function int table_code(int offset);
      return offset & 31;
    endfunction

    task read_status(output int status);
      read_register(1, 0, REG_STATUS, status);
    endtask

    // Reads STATUS until a sticky bit is set, then clears it.
    task wait_event(int event_bit, int limit_us, output int status);
      realtime deadline;
      deadline = $realtime + limit_us * 1000.0;
      status = 0;
      forever begin
        read_status(status);
        if (status[event_bit]) break;
        if ($realtime > deadline) begin
          fail($sformatf("STATUS bit %0d not set after %0d us (status %04h)", event_bit, limit_us, status));
          return;
        end
        host_wait(20);
      end
      write_global(REG_STATUS, 1 << event_bit);
    endtask

    task clear_status();
      write_global(REG_STATUS, STICKY_BITS);
    endtask

    task expect_status_bit(int status_bit, bit expected, string what);
      int status;
      read_status(status);
      if (status[status_bit] != expected) begin
        fail($sformatf("%s: STATUS bit %0d is %0d (status %04h)", what, status_bit, status[status_bit], status));
      end
    endtask

    // COMMANDS
    task start_run();
      int ratios[$];
      write_global(REG_COMMAND, START);
      ratios = '{last_ratio};
      model.start(ratios);
      running = 1;
    endtask

    task stop_run();
      write_global(REG_COMMAND, STOP);
      model.stop();
      stopping = 1;
    endtask

    task wait_stopped(record next_record = null);
      int status;
      wait_event(STOP_DONE, 150, status);
      if (status[STOP_DONE] && (status[RUNNING] || status[STOPPING])) begin
        fail($sformatf("running or stopping still set at stop_done (%04h)", status));
      end
      running = 0;
      stopping = 0;
      if (status[STOP_DONE] && !model.any_drained()) fail("stop reported before every cell left the pins");
      fwd_wait(4);
      if (next_record == null) next_record = new();
      model.new_record(next_record);
    endtask

    // Writes the change registers and the command, and tells the model what the sequencer may do.
    task speed_change(int target, int step, int interval, bit band, int switch_ratio = RATIO_HALF,
                                int first_ratio = RATIO_HALF, bit may_fail = 0);
      change_command command;
      write_global(REG_TARGET, target);
      write_global(REG_STEP, step);
      write_global(REG_INTERVAL, interval);
      write_global(REG_SWITCH, switch_ratio);
      write_global(REG_FIRST, first_ratio);
      write_global(REG_BAND, band);
      write_global(REG_COMMAND, CHANGE);
      command = new();
      command.target = target;
      command.step = step;
      command.switch_ratio = switch_ratio;
      command.first_ratio = first_ratio;
      command.new_band = band;
      command.band_change = band != band_in_use;
      command.may_fail = may_fail;
      model.clear_gaps();
      model.begin_change(command);
      changing = 1;
    endtask

    task wait_changed(bit expect_failure = 0);
      int status;
      wait_event(expect_failure ? CHANGE_FAILED : CHANGE_DONE, 150, status);
      if (status[expect_failure ? CHANGE_DONE : CHANGE_FAILED]) begin
        fail(expect_failure ? "change_done set on a change that had to fail" : "change_failed set");
      end
      fwd_wait(2);
      if (!expect_failure) begin
        last_ratio = model.change.target;
        band_in_use = model.change.new_band;
      end
      model.end_change(expect_failure);
      changing = 0;
      expect_status_bit(BAND, band_in_use, "band after the change");
    endtask

    // RECORDS AND THE FEEDER
    record feeding;
    int plan_track[$];
    int plan_beat[$];
    real pace_ns = 0.0;
    real feed_credit = 0.0;

    function record make_record(int beats);
      record data;
      data = new();
      for (int t = 0; t < TRACKS; t++) begin
        for (int i = 0; i < beats; i++) data.beats[t].push_back({$urandom, $urandom});
        data.beats[t][0][0] = 1'b1;
        data.beats[t][beats-1][63] = 1'b1;
      end
      return data;
    endfunction

    // Round-robin plan of beats [first, last) of every track
    function void plan_round_robin(int first, int last);
      for (int i = first; i < last; i++) begin
        for (int t = 0; t < TRACKS; t++) begin
          plan_track.push_back(t);
          plan_beat.push_back(i);
        end
      end
    endfunction

    task wait_plan_sent();
      while (plan_track.size() > 0 || ingress.size() > 0 || offering) @(host_edge);
    endtask

    // Random offsets for the even or the odd tracks, as the seed chooses. The other tracks keep their
    // entries, which halves the configuration traffic of a run.
    task random_tables(bit both_bands = 1, int extreme_percent = 30);
      bit refused_write;
      for (int t = seed % 2; t < TRACKS; t += 2) begin
        for (int b = 0; b < (both_bands ? 2 : 1); b++) begin
          for (int i = 0; i < entries; i++) begin
            int offset;
            offset = int'($urandom_range(31)) - 16;
            if ($urandom_range(99) < extreme_percent) offset = $urandom_range(1) ? -16 : 15;
            write_track(t, b * TABLE_B + i, table_code(offset), refused_write);
          end
        end
      end
      wait_ingress_empty();
    endtask

    // Trims go out in a random order, so that a write reaching the wrong track is not hidden by a later one.
    task set_trims(int trims[TRACKS]);
      bit refused_write;
      int order[TRACKS];
      foreach (order[t]) order[t] = t;
      order.shuffle();
      foreach (order[t]) write_track(order[t], REG_TRIM, trims[order[t]], refused_write);
      wait_ingress_empty();
    endtask

    // Runs one record from the start to the reported stop.
    task run_record(record data, int pace = 0);
      model.new_record(data);
      feeding = data;
      pace_ns = pace;
      plan_round_robin(0, PRIMED_BEATS);
      start_run();
      plan_round_robin(PRIMED_BEATS, data.beats[0].size());
      wait_plan_sent();
      stop_run();
      wait_stopped();
    endtask

    // RESETS
    task apply_reset(bit host, bit write_clock, real length_ns);
      flush_ingress();
      plan_track.delete();
      plan_beat.delete();
      returned.delete();
      model.reset_grid();
      if (host) clear_shadow();
      running = 0;
      changing = 0;
      stopping = 0;
      band_in_use = 0;
      last_ratio = RATIO_HALF;
      drive_resets(!host, !write_clock);
      #(length_ns);
      drive_resets(1, 1);
      returned.delete();
    endtask

    // The simulator clears an asynchronous register only on a falling edge of its reset or on a clock edge,
    // where silicon clears it by level. A reset synchronizer that starts at 0 behind a clock that the reset
    // stops (the muxed write clock, a gated table clock) therefore leaves its registers at their start
    // values through the first pulse. The resets start released and fall before the first clock edge, so
    // that every raw reset gives an edge, and a second pulse follows once the mux has settled and every
    // synchronizer holds ones. The design is judged from the second pulse on.
    task power_on();
      clear_shadow();
      drive_resets(0, 0);
      #(RESET_MIN_NS);
      drive_resets(1, 1);
      #(POWER_ON_SETTLE_NS);

      drive_resets(0, 0);
      #(1.0);
      observing = 1;
      #(RESET_MIN_NS - 1.0);
      drive_resets(1, 1);
      host_wait(20);
      returned.delete();
      find_entries();
    endtask

    // Table entries at or above the design's count ignore writes and read 0.
    task find_entries();
      int value16;
      int value32;
      ingress.push_back(config_beat(1, 0, 0, 16, 1));
      ingress.push_back(config_beat(1, 0, 0, 32, 1));
      read_register(0, 0, 16, value16);
      read_register(0, 0, 32, value32);
      entries = value32 == 1 ? 64 : value16 == 1 ? 32 : 16;
      ingress.push_back(config_beat(1, 0, 0, 16, 0));
      ingress.push_back(config_beat(1, 0, 0, 32, 0));
      model.set_entries(entries);
      $display("precompensation entries per track and band: %0d", entries);
    endtask

    // MODEL SELF-CHECK
    // Worked cases from the specification, fed to the model alone with a known grid history.
    function frame_t single_track(int position0, int position1 = NONE);
      frame_t frame;
      frame = '0;
      if (position0 != NONE) frame[6:0] = {1'b1, 6'(position0)};
      if (position1 != NONE) frame[13:7] = {1'b1, 6'(position1)};
      return frame;
    endfunction

    task check_model_case(string name, int ratios[$], int acc, int offset, frame_t expected[$]);
      formatter_model local_model;
      hypothesis guess;
      record data;
      choice_t choice;
      local_model = new("self-check");
      data = new();
      data.beats[0].push_back('1);
      data.beats[0].push_back('1);
      for (int t = 1; t < TRACKS; t++) data.beats[t].push_back('0);
      local_model.new_record(data);
      for (int i = 0; i < local_model.entries; i++) local_model.set_offset(0, 0, i, offset);
      guess = new();
      guess.acc = acc;
      guess.mode = GRID_RUN;
      choice.run = 1;
      choice.band = 0;
      choice.phase_reset = 0;
      choice.start = 0;
      choice.mode = GRID_RUN;
      choice.stage = CHANGE_RAMP;
      foreach (ratios[i]) begin
        frame_t frame;
        choice.ratio = ratios[i];
        frame = local_model.advance(guess, choice);
        if (i > 0 && i - 1 < expected.size() && frame != expected[i-1]) begin
          fail($sformatf("model self-check %s, cycle %0d: %s, expected %s", name, i - 1,
                         local_model.slots_text(frame[13:0]), local_model.slots_text(expected[i-1][13:0])));
        end
      end
      if (local_model.errors != 0) fail($sformatf("model self-check %s raised errors", name));
    endtask

    task model_self_check();
      int ratios[$];
      frame_t expected[$];
      formatter_model local_model;
      hypothesis guess;
      record data;
      frame_t wrong;

      // ratio 0.5 from phase 16/64: cells at 16 and 48, offset -16 fits
      ratios = '{RATIO_HALF, RATIO_HALF, RATIO_HALF, RATIO_HALF};
      expected = '{single_track(0, 32), single_track(0, 32), single_track(0, 32)};
      check_model_case("0.5 at 16/64, -16", ratios, PHASE_START, -16, expected);

      // a ramp to 0.5 leaves the phase at 8/64, and the first offset saturates from the third cycle on
      ratios = '{32'h0A000, 32'h0A000, RATIO_HALF, RATIO_HALF, RATIO_HALF, RATIO_HALF};
      expected = '{single_track(0, 40), single_track(16, 56), single_track(24, NONE), single_track(0, 24),
                   single_track(0, 24)};
      check_model_case("0.625 then 0.5, -16", ratios, PHASE_START, -16, expected);

      // ratio 0.75: the early cell at 0 moves back beside the cell at 16
      ratios = '{32'h0C000, 32'h0C000, 32'h0C000, 32'h0C000, 32'h0C000};
      expected = '{single_track(0, 48), single_track(32, NONE), single_track(16, NONE), single_track(0, 48)};
      check_model_case("0.75, -16", ratios, PHASE_START, -16, expected);

      // ratio 1.0 at 16/64: every cell at 16 - 16 = 0
      ratios = '{ONE, ONE, ONE};
      expected = '{single_track(0, NONE), single_track(0, NONE)};
      check_model_case("1.0, -16", ratios, PHASE_START, -16, expected);

      // ratio 1.3 with +15: 16, 35, 54 + 15 = 69 moves on to 5, then 9 and 28
      ratios = '{32'h14ccc, 32'h14ccc, 32'h14ccc, 32'h14ccc, 32'h14ccc, 32'h14ccc, 32'h14ccc};
      expected = '{single_track(31, NONE), single_track(50, NONE), single_track(NONE), single_track(5, NONE),
                   single_track(24, NONE), single_track(43, NONE)};
      check_model_case("1.3, +15", ratios, PHASE_START, 15, expected);

      // a wrong frame must be caught
      local_model = new("self-check");
      local_model.error_limit = 0;
      data = new();
      for (int t = 0; t < TRACKS; t++) data.beats[t].push_back('1);
      local_model.new_record(data);
      local_model.start('{RATIO_HALF});
      wrong = '0;
      wrong[6:0] = 7'h50;
      for (int i = 0; i < 10; i++) local_model.observe(i == 9 ? wrong : frame_t'(0), 1.0 * i);
      if (local_model.errors == 0) fail("model self-check: a frame with a stray transition was accepted");
    endtask

    // The model drives a copy of itself through a random grid history with a band change, and the copy
    // must follow it from the pins alone.
    task model_replay_check();
      formatter_model source;
      formatter_model replay;
      change_command command;
      record data;
      hypothesis guess;
      choice_t list[$];
      int stalls;
      int phase;

      source = new("replay source");
      replay = new("replay");
      data = make_record(6);
      for (int t = 0; t < TRACKS; t++) begin
        int trim_value;
        trim_value = $urandom_range(31);
        source.set_trim(t, trim_value);
        replay.set_trim(t, trim_value);
        for (int b = 0; b < 2; b++) begin
          for (int i = 0; i < entries; i++) begin
            int offset;
            offset = int'($urandom_range(31)) - 16;
            source.set_offset(t, b, i, offset);
            replay.set_offset(t, b, i, offset);
          end
        end
      end
      source.new_record(data);
      replay.new_record(data);
      source.start('{RATIO_HALF});
      replay.start('{RATIO_HALF});
      command = new();
      command.target = RATIO_HALF;
      command.step = 32'h00800;
      command.switch_ratio = 32'h0b333;
      command.first_ratio = 32'h0824e;
      command.new_band = 1;
      command.band_change = 1;
      command.may_fail = 0;

      guess = source.beam[0];
      stalls = 0;
      phase = 0;
      for (int cycle = 0; cycle < 3000; cycle++) begin
        choice_t pick;
        choice_t run_choices[$];
        choice_t stall_choice;
        choice_t switch_choice;
        bit has_switch;
        frame_t frame;

        if (cycle == 150) begin
          source.begin_change(command);
          replay.begin_change(command);
          phase = 1;
        end
        source.choices(guess, list);
        has_switch = 0;
        foreach (list[i]) begin
          if (list[i].run) run_choices.push_back(list[i]);
          else if (list[i].stage == CHANGE_SWITCHED && guess.stage != CHANGE_SWITCHED) begin
            switch_choice = list[i];
            has_switch = 1;
          end
          else if (list[i].mode == guess.mode && !list[i].phase_reset) stall_choice = list[i];
        end
        if (guess.mode == GRID_IDLE) pick = (cycle > 20 && run_choices.size() > 0) ? run_choices[0] : list[0];
        else if (has_switch && stalls > 12) pick = switch_choice;
        else if (has_switch || $urandom_range(99) < 8 || run_choices.size() == 0) pick = stall_choice;
        else pick = run_choices[run_choices.size() - 1];
        if (pick.run) stalls = 0;
        else stalls++;
        frame = source.advance(guess, pick);
        replay.observe(frame, 8.0 * cycle);
        if (phase == 1 && guess.stage == CHANGE_SWITCHED && guess.ratio == RATIO_HALF && guess.acc >= PHASE_START &&
            guess.acc < PHASE_START + PHASE_WINDOW) begin
          source.end_change(0);
          replay.end_change(0);
          phase = 2;
        end
        if (guess.drained && phase == 2) break;
      end
      if (phase != 2 || !guess.drained) fail($sformatf("model replay did not finish (phase %0d)", phase));
      if (!replay.any_drained()) fail("model replay: the copy did not drain with its source");
      if (replay.errors != 0 || source.errors != 0) fail("model replay: the copy lost its source");
      $display("model replay: %0d cycles, up to %0d grid histories", replay.checked_cycles, replay.largest_beam);
    endtask

    // TESTS
    task test_workload();
      int trims[TRACKS];
      int status;
      record data;
      real rate;

      random_tables(0);
      foreach (trims[t]) trims[t] = $urandom_range(31);
      trims[0] = 0;
      set_trims(trims);
      data = make_record(96);
      model.new_record(data);
      feeding = data;
      pace_ns = 0;
      plan_round_robin(0, PRIMED_BEATS);
      start_run();
      plan_round_robin(PRIMED_BEATS, 96);

      wait_cells();
      fwd_wait(300);
      model.window_open = 1;
      $display("FIGURE window_start_ns %0.0f", $realtime);
      fwd_wait(2000);
      model.window_open = 0;
      $display("FIGURE window_end_ns %0.0f", $realtime);
      rate = model.window_cycles > 0 ? real'(model.window_cells) / model.window_cycles : 0.0;
      $display("FIGURE bit_cell_rate %0.2f", rate);
      if (rate < 32.0) fail($sformatf("bit cell rate %0.2f in the steady window, 32 required", rate));

      wait_plan_sent();
      stop_run();
      wait_stopped();
      read_status(status);
      if (status[UNDERFLOW]) fail("underflow under sustained load");
    endtask

    task switch_band(int target, int step, int interval, bit band, int switch_ratio, int first_ratio);
      real gap;
      real shortest;
      real longest;
      real old_period;
      real new_period;
      speed_change(target, step, interval, band, switch_ratio, first_ratio);
      wait_changed();
      old_period = band ? PERIOD_A : PERIOD_B;
      new_period = band ? PERIOD_B : PERIOD_A;
      gap = model.switch_gap() - old_period / 2.0 - new_period / 2.0;
      shortest = band ? GAP_A_TO_B_SHORTEST_NS : GAP_B_TO_A_SHORTEST_NS;
      longest = band ? GAP_A_TO_B_LONGEST_NS : GAP_B_TO_A_LONGEST_NS;
      $display("band %s to %s: gap %0.1f ns after the cycle sampled at %0.1f ns, specified %0.1f to %0.1f ns",
               band ? "A" : "B", band ? "B" : "A", gap, model.switch_gap_start(), shortest, longest);
      if (gap < shortest - GAP_ROUNDING_NS || gap > longest + GAP_ROUNDING_NS) begin
        fail($sformatf("band switch gap %0.1f ns outside %0.1f to %0.1f ns", gap, shortest, longest));
      end
    endtask

    task test_band_switch();
      int trims[TRACKS];
      record data;
      random_tables(1);
      foreach (trims[t]) trims[t] = (t % 3 == 0) ? 0 : (t % 3 == 1) ? 7 : 31;
      set_trims(trims);
      data = make_record(100);
      model.new_record(data);
      feeding = data;
      plan_round_robin(0, PRIMED_BEATS);
      start_run();
      plan_round_robin(PRIMED_BEATS, 100);
      wait_cells();
      fwd_wait(200);

      // A at 0.5 to B: switch at 0.7, first 0.509, target 0.5
      switch_band(RATIO_HALF, 32'h00800, 2, 1, 32'h0b333, 32'h0824e);
      fwd_wait(200);

      // B back to A: switch at 0.6, first 0.825, target 0.5
      switch_band(RATIO_HALF, 32'h01000, 2, 0, 32'h0999a, 32'h0d333);
      fwd_wait(100);
      wait_plan_sent();
      stop_run();
      wait_stopped();
    endtask

    task test_ramp();
      int trims[TRACKS];
      bit refused_write;
      record data;
      foreach (trims[t]) trims[t] = (t * 5) % 32;
      set_trims(trims);
      for (int t = 0; t < TRACKS; t++) begin
        for (int i = 0; i < entries; i++) write_track(t, i, table_code((i + t) % 32 - 16), refused_write);
      end
      data = make_record(72);
      model.new_record(data);
      feeding = data;
      plan_round_robin(0, PRIMED_BEATS);
      start_run();
      plan_round_robin(PRIMED_BEATS, 72);
      wait_cells();
      fwd_wait(100);

      // 0.5 to 1.0 with unequal trims
      speed_change(ONE, 32'h00400, 3, 0);
      wait_changed();
      fwd_wait(100);

      // 1.0 to 0.625, then down to 0.5 ending on the phase window
      speed_change(32'h0a000, 32'h01000, 2, 0);
      wait_changed();
      fwd_wait(50);
      speed_change(RATIO_HALF, 32'h00800, 1, 0);
      wait_changed();
      fwd_wait(300);
      wait_plan_sent();
      stop_run();
      wait_stopped();
    endtask

    // The stream idles in one cycle of ten here, which the parser must take in its stride.
    task test_precompensation();
      int ratios[4] = '{RATIO_HALF, 32'h0c000, ONE, 32'h14ccc};
      int trims[TRACKS];
      bit refused_write;
      foreach (trims[t]) trims[t] = (t % 4) * 3;
      set_trims(trims);
      for (int t = 0; t < TRACKS; t++) begin
        for (int i = 0; i < entries; i++) begin
          write_track(t, i, table_code(((i + t) % 2) ? 15 : -16), refused_write);
        end
      end
      gap_percent = 10;
      foreach (ratios[r]) begin
        if (ratios[r] != last_ratio) begin
          speed_change(ratios[r], 32'h00100, 1, 0);
          wait_changed();
        end
        run_record(make_record(14));
      end
    endtask

    task test_run_control();
      record data;
      int status;

      // start right after the last track's first beat, then the end of the record
      data = make_record(24);
      model.new_record(data);
      feeding = data;
      plan_round_robin(0, 1);
      wait_plan_sent();
      start_run();
      plan_round_robin(1, 24);
      wait_plan_sent();
      stop_run();
      read_status(status);
      if (!status[RUNNING] || !status[STOPPING]) fail($sformatf("running and stopping not set during a stop (%04h)", status));
      wait_stopped();

      // one track starved in mid-stream, fed at about the rate it drains
      clear_status();
      data = make_record(48);
      model.new_record(data);
      feeding = data;
      plan_round_robin(0, PRIMED_BEATS + 2);
      start_run();
      pace_ns = 13.0;
      for (int i = PRIMED_BEATS + 2; i < 48; i++) begin
        for (int t = 0; t < TRACKS; t++) begin
          if (t == 5 && i >= 16 && i < 40) continue;
          plan_track.push_back(t);
          plan_beat.push_back(i);
        end
        if (i == 39) begin
          for (int j = 16; j < 40; j++) begin
            plan_track.push_back(5);
            plan_beat.push_back(j);
          end
        end
      end
      wait_plan_sent();
      pace_ns = 0;
      stop_run();
      wait_stopped();
      read_status(status);
      if (!status[UNDERFLOW]) fail("a starved track did not stall the grid (underflow clear)");
      clear_status();

      // one track leads every other by the limit before the start
      data = make_record(130);
      model.new_record(data);
      feeding = data;
      for (int i = 0; i < LEAD_LIMIT; i++) begin
        plan_track.push_back(0);
        plan_beat.push_back(i);
      end
      for (int i = 0; i < 130; i++) begin
        for (int t = 1; t <= TRACKS; t++) begin
          if (t == TRACKS && i + LEAD_LIMIT >= 130) continue;
          plan_track.push_back(t % TRACKS);
          plan_beat.push_back(t == TRACKS ? i + LEAD_LIMIT : i);
        end
        if (i == 6) begin
          wait_plan_sent();
          start_run();
        end
      end
      wait_plan_sent();
      stop_run();
      wait_stopped();
      read_status(status);
      if (status[UNDERFLOW]) fail("underflow with one track leading by the limit");
    endtask

    task test_configuration();
      int value;
      int status;
      bit refused_write;
      record data;
      record next;
      int trims[TRACKS];

      model_self_check();

      // reset values
      for (int t = 0; t < TRACKS; t += 5) begin
        for (int i = 0; i < 2 * TABLE_B + 1; i += 3) expect_register(0, t, i, 0, "table after reset");
      end
      expect_register(1, 0, REG_STATUS, 0, "STATUS after reset");
      expect_register(1, 0, REG_TARGET, RATIO_HALF, "CHANGE_TARGET after reset");
      expect_register(1, 0, REG_STEP, 32'h00100, "CHANGE_STEP after reset");
      expect_register(1, 0, REG_INTERVAL, 1, "CHANGE_INTERVAL after reset");
      expect_register(1, 0, REG_SWITCH, RATIO_HALF, "CHANGE_SWITCH after reset");
      expect_register(1, 0, REG_FIRST, RATIO_HALF, "CHANGE_FIRST after reset");
      expect_register(1, 0, REG_BAND, 0, "CHANGE_BAND after reset");

      // both table sets and the trims written and read back twice, every entry of every track, the second time
      // with every value bit inverted
      for (int pass = 0; pass < 2; pass++) begin
        int tracks_read[$];
        int addresses_read[$];
        int order[TRACKS];
        bit ok;
        for (int t = 0; t < TRACKS; t++) begin
          for (int b = 0; b < 2; b++) begin
            for (int i = 0; i < entries; i++) begin
              int value;
              value = pass == 0 ? $urandom_range(30, 1) : table_code(shadow_table[t][b][i]) ^ 31;
              write_track(t, b * TABLE_B + i, value | ($urandom << 5), refused_write);
              tracks_read.push_back(t);
              addresses_read.push_back(b * TABLE_B + i);
            end
          end
        end
        foreach (order[t]) order[t] = t;
        order.shuffle();
        foreach (order[t]) begin
          int value;
          value = pass == 0 ? $urandom_range(30, 1) : shadow_trim[order[t]] ^ 31;
          write_track(order[t], REG_TRIM, value | ($urandom << 5), refused_write);
          tracks_read.push_back(order[t]);
          addresses_read.push_back(REG_TRIM);
        end

        // packets of eight reads follow each other without waiting, the return FIFO paces them
        foreach (tracks_read[i]) begin
          ingress.push_back(config_beat(0, 0, tracks_read[i], addresses_read[i], 0,
                                        i % RETURN_DEPTH == RETURN_DEPTH - 1 || i == tracks_read.size() - 1));
        end
        wait_returned(tracks_read.size(), ok);
        if (!ok) return;
        foreach (tracks_read[i]) begin
          bit [32:0] word;
          int expected;
          int address;
          address = addresses_read[i];
          word = returned.pop_front();
          expected = address == REG_TRIM ? shadow_trim[tracks_read[i]] :
                     table_code(shadow_table[tracks_read[i]][address >= TABLE_B][address & 8'h3f]);
          if (word[31:0] != expected) begin
            fail($sformatf("track %0d address %02h reads %08h, written %02h", tracks_read[i], address, word[31:0],
                           expected));
          end
          if (word[32] != (i % RETURN_DEPTH == RETURN_DEPTH - 1 || i == tracks_read.size() - 1)) begin
            fail("m_axis_tlast does not copy the read's TLAST");
          end
        end
      end

      // unused addresses and global registers
      write_track(3, 8'h81, 32'h1f, refused_write);
      expect_register(0, 3, 8'h81, 0, "unused track address");
      expect_register(0, 3, 8'hc0, 0, "unused track address");
      write_global(REG_TARGET, 32'hfff12345);
      expect_register(1, 0, REG_TARGET, 32'h12345, "CHANGE_TARGET");
      write_global(REG_INTERVAL, 32'hffffabcd);
      expect_register(1, 0, REG_INTERVAL, 32'habcd, "CHANGE_INTERVAL");
      write_global(REG_BAND, 32'h3);
      expect_register(1, 0, REG_BAND, 1, "CHANGE_BAND");
      expect_register(1, 0, REG_COMMAND, 0, "COMMAND");
      expect_register(1, 0, 8'h3f, 0, "unused global address");
      write_global(REG_TARGET, RATIO_HALF);
      write_global(REG_INTERVAL, 1);
      write_global(REG_BAND, 0);
      expect_status_bit(WRITE_REFUSED, 0, "no write refused yet");

      // commands that must be refused while idle
      write_global(REG_COMMAND, STOP);
      expect_status_bit(COMMAND_REFUSED, 1, "stop while not running");
      clear_status();
      write_global(REG_TARGET, 32'h07fff);
      write_global(REG_COMMAND, CHANGE);
      expect_status_bit(COMMAND_REFUSED, 1, "change to a ratio below 0.5");
      write_global(REG_TARGET, RATIO_HALF);
      clear_status();

      // refusals while running, with the feed paced near the drain rate so that the FIFOs stay short
      foreach (trims[t]) trims[t] = shadow_trim[t];
      data = make_record(120);
      model.new_record(data);
      feeding = data;
      plan_round_robin(0, PRIMED_BEATS);
      start_run();
      write_track(2, REG_TRIM, shadow_trim[2] + 1, refused_write);
      pace_ns = 13.0;
      plan_round_robin(PRIMED_BEATS, 40);
      expect_status_bit(WRITE_REFUSED, 1, "trim write right after the start");
      clear_status();
      write_global(REG_COMMAND, START);
      expect_status_bit(COMMAND_REFUSED, 1, "start while running");
      clear_status();
      wait_cells();
      write_track(4, 5, 7, refused_write);
      expect_status_bit(WRITE_REFUSED, 1, "table write to the band in use");
      clear_status();
      expect_register(0, 4, 5, table_code(shadow_table[4][0][5]), "refused table entry");
      write_track(4, TABLE_B + 5, 9, refused_write);
      expect_status_bit(WRITE_REFUSED, 0, "table write to the other band");
      expect_register(0, 4, TABLE_B + 5, 9, "band B entry written while running in A");

      // return stream held off under load: seven answers wait, the data keeps flowing
      clear_status();
      ready_mode = 2;
      for (int j = 0; j < RETURN_DEPTH - 1; j++) ingress.push_back(config_beat(0, 1, 0, REG_TARGET, 0, j == 6));
      plan_round_robin(40, 70);
      host_wait(300);
      if (returned.size() != 0) fail("an answer left while m_axis_tready was low");
      ready_mode = 1;
      begin
        bit ok;
        wait_returned(RETURN_DEPTH - 1, ok);
        repeat (RETURN_DEPTH - 1) begin
          bit [32:0] word;
          word = returned.pop_front();
          if (word[31:0] != RATIO_HALF) fail("an answer changed while held");
        end
      end
      ready_mode = 0;
      expect_status_bit(UNDERFLOW, 0, "underflow with the return stream held off");
      wait_plan_sent();

      // a grid stall opens no trim: track 9 is starved until the grid stalls
      for (int i = 70; i < 100; i++) begin
        for (int t = 0; t < TRACKS; t++) begin
          if (t == 9) continue;
          plan_track.push_back(t);
          plan_beat.push_back(i);
        end
      end
      begin
        int polls;
        polls = 0;
        do begin
          read_status(status);
          polls++;
        end while (!status[UNDERFLOW] && polls < 2000);
        if (!status[UNDERFLOW]) fail("the grid never stalled on the starved track");
      end
      write_track(9, REG_TRIM, shadow_trim[9] + 2, refused_write);
      write_track(9, 3, 11, refused_write);
      expect_status_bit(WRITE_REFUSED, 1, "trim and table writes during a grid stall");
      clear_status();
      for (int i = 70; i < 100; i++) begin
        plan_track.push_back(9);
        plan_beat.push_back(i);
      end
      wait_plan_sent();

      // a change refuses table and change register writes from its first cycle on
      speed_change(32'h0c000, 32'h00100, 4, 0);
      write_track(6, TABLE_B + 1, 3, refused_write);
      write_global(REG_STEP, 32'h00200);
      expect_status_bit(WRITE_REFUSED, 1, "writes during a speed change");
      clear_status();
      write_global(REG_COMMAND, CHANGE);
      expect_status_bit(COMMAND_REFUSED, 1, "change during a change");
      clear_status();
      expect_register(1, 0, REG_STEP, 32'h00100, "CHANGE_STEP after a refused write");
      plan_round_robin(100, 120);
      wait_changed();
      wait_plan_sent();
      pace_ns = 0;

      // data after a stop waits for the stop to be reported
      next = make_record(12);
      stop_run();
      feeding = next;
      plan_round_robin(0, 12);
      wait_plan_sent();
      wait_stopped(next);
      write_track(2, REG_TRIM, 5, refused_write);
      expect_status_bit(WRITE_REFUSED, 0, "trim write after the stop was reported");
      expect_register(0, 2, REG_TRIM, 5, "trim written after the stop");

      // eight answers fill the return FIFO, and later reads wait for m_axis (the skid buffer may take a few)
      ready_mode = 2;
      for (int j = 0; j < RETURN_DEPTH + 4; j++) begin
        ingress.push_back(config_beat(0, 0, 2, REG_TRIM, 0, j == RETURN_DEPTH - 1 || j == RETURN_DEPTH + 3));
      end
      host_wait(200);
      if (!offering) fail("twelve reads were taken with eight answers waiting and m_axis held off");
      if (returned.size() != 0) fail("an answer left while m_axis_tready was low");
      ready_mode = 1;
      begin
        bit ok;
        wait_returned(RETURN_DEPTH + 4, ok);
        repeat (RETURN_DEPTH + 4) begin
          bit [32:0] word;
          word = returned.pop_front();
          if (word[31:0] != 5) fail("answer after a full return FIFO");
        end
      end
      ready_mode = 0;

      // a stop in the beat after the start sees running set and drains the waiting record
      start_run();
      stop_run();
      wait_stopped();
    endtask

    task reset_and_check(bit host, bit write_clock, real length_ns);
      int value;
      bit refused_write;
      int trim_before;
      int status;
      trim_before = shadow_trim[3];
      apply_reset(host, write_clock, length_ns);
      // access in the first cycle after the reset
      ingress.push_back(config_beat(0, 0, 3, REG_TRIM, 0));
      begin
        bit ok;
        bit [32:0] word;
        wait_returned(1, ok);
        if (ok) begin
          word = returned.pop_front();
          if (word[31:0] != (host ? 0 : trim_before)) begin
            fail($sformatf("trim after a %s reset reads %0d", host ? "host" : "write-clock", word[31:0]));
          end
        end
      end
      read_status(status);
      if (status[3:0] != 0) fail($sformatf("flags after a reset: STATUS %04h", status));
      if (host && status != 0) fail($sformatf("STATUS %04h after a host reset", status));
      clear_status();
    endtask

    task traffic_then_reset(bit host, bit write_clock, real length_ns, int delay_ns);
      record data;
      data = make_record(40);
      model.new_record(data);
      feeding = data;
      plan_round_robin(0, PRIMED_BEATS);
      start_run();
      plan_round_robin(PRIMED_BEATS, 40);
      wait_cells();
      #(delay_ns);
      reset_and_check(host, write_clock, length_ns);
      run_record(make_record(12));
    endtask

    task test_resets();
      int trims[TRACKS];
      random_tables(0);
      foreach (trims[t]) trims[t] = $urandom_range(31);
      set_trims(trims);

      // each reset alone in mid-traffic, then both together at the minimum length
      traffic_then_reset(0, 1, 200.0, 3000 + $urandom_range(2000));
      traffic_then_reset(0, 1, RESET_MIN_NS, 1000 + $urandom_range(3000));

      // after a host reset the tables and trims read 0, and the records are checked against that
      traffic_then_reset(1, 0, 200.0, 1000 + $urandom_range(3000));
      set_trims(trims);
      traffic_then_reset(1, 0, RESET_MIN_NS, 1000 + $urandom_range(3000));
      set_trims(trims);
      traffic_then_reset(1, 1, RESET_MIN_NS, 1000 + $urandom_range(3000));

      // write-clock reset after one and after two speed changes: nothing is replayed
      for (int commands = 1; commands <= 2; commands++) begin
        int status;
        for (int c = 0; c < commands; c++) begin
          speed_change(c == 0 ? 32'h0c000 : RATIO_HALF, 32'h00100, 1, c == 0);
          wait_changed();
        end
        apply_reset(0, 1, RESET_MIN_NS);
        host_wait(400);
        read_status(status);
        if (status[CHANGE_DONE] || status[CHANGE_FAILED] || status[CHANGING]) begin
          fail($sformatf("a speed change was replayed after a write-clock reset (STATUS %04h)", status));
        end
        if (status[BAND]) fail("band B after a write-clock reset");
        clear_status();
        run_record(make_record(12));
      end
    endtask

    // Resets at the minimum length in each host cycle of a command and of a FIFO write crossing
    task test_reset_sweep();
      int trims[TRACKS];
      random_tables(0);
      foreach (trims[t]) trims[t] = $urandom_range(31);
      set_trims(trims);
      host_wait($urandom_range(50));
      for (int step = 0; step < 8; step++) begin
        record data;
        bit host;
        bit write_clock;
        host = step % 3 != 0;
        write_clock = step % 3 != 1;

        // a start command crossing to the sequencer
        data = make_record(PRIMED_BEATS);
        model.new_record(data);
        feeding = data;
        plan_round_robin(0, PRIMED_BEATS);
        wait_plan_sent();
        host_wait(20);
        start_run();
        wait_ingress_empty();
        host_wait(step);
        #(host_period * 0.1 * $urandom_range(9));
        reset_and_check(host, write_clock, RESET_MIN_NS);
        if (host) set_trims(trims);

        // a data beat crossing into the FIFO
        ingress.push_back('{data: 64'hffff_0000_ffff_0001, dest: 4'(step), user: 1'b0, last: 1'b0});
        wait_ingress_empty();
        host_wait(step);
        #(host_period * 0.1 * $urandom_range(9));
        reset_and_check(host, write_clock, RESET_MIN_NS);
        if (host) set_trims(trims);
        run_record(make_record(PRIMED_BEATS + 1));
      end
    endtask

    task test_clock_failure();
      realtime requested;
      record data;
      int trims[TRACKS];
      random_tables(1);
      foreach (trims[t]) trims[t] = $urandom_range(31);
      set_trims(trims);
      data = make_record(90);
      model.new_record(data);
      feeding = data;
      plan_round_robin(0, PRIMED_BEATS);
      start_run();
      plan_round_robin(PRIMED_BEATS, 90);
      wait_cells();
      fwd_wait(100);

      wclk_b_on = 0;
      -> controls;
      requested = $realtime;
      speed_change(RATIO_HALF, 32'h00800, 1, 1, 32'h0a000, RATIO_HALF, 1);
      wait_changed(1);
      if ($realtime - requested < WATCHDOG_CYCLES * host_period) begin
        fail($sformatf("change_failed after %0.0f ns, before the watchdog's %0d host cycles", $realtime - requested,
                       WATCHDOG_CYCLES));
      end
      expect_status_bit(BAND, 0, "band after a failed change");
      fwd_wait(200);

      // the clock returns and the next request succeeds
      wclk_b_on = 1;
      -> controls;
      #(200.0);
      speed_change(RATIO_HALF, 32'h00800, 1, 1, 32'h0a000, 32'h0824e);
      wait_changed();
      wait_plan_sent();
      stop_run();
      wait_stopped();

      scan_clock_check();
    endtask

    task test_burst_switch();
      record data;
      int trims[TRACKS];
      random_tables(1);
      foreach (trims[t]) trims[t] = $urandom_range(31);
      set_trims(trims);
      data = make_record(80);
      model.new_record(data);
      feeding = data;
      plan_round_robin(0, 20);
      start_run();
      wait_cells();
      fwd_wait(50);

      // during the switch, track 6 gets a burst of back-to-back beats
      speed_change(RATIO_HALF, 32'h01000, 1, 1, 32'h0b333, 32'h0824e);
      for (int i = 20; i < 80; i++) begin
        plan_track.push_back(6);
        plan_beat.push_back(i);
      end
      for (int i = 20; i < 80; i++) begin
        for (int t = 0; t < TRACKS; t++) begin
          if (t == 6) continue;
          plan_track.push_back(t);
          plan_beat.push_back(i);
        end
      end
      wait_changed();
      wait_plan_sent();
      stop_run();
      wait_stopped();
    endtask

    // Test mode with the shift enable low: the scan clock alone runs the host side, the write domain and the
    // mux's own registers, and a band switch still completes. Both resets are held while the clocks change.
    task scan_clock_check();
      record data;
      int trims[TRACKS];
      drive_resets(0, 0);
      #(100.0);
      test_mode = 1;
      host_period = PERIOD_SCAN;
      -> controls;
      #(200.0);
      apply_reset(1, 1, 100.0);
      host_wait(4);
      random_tables(1);
      foreach (trims[t]) trims[t] = $urandom_range(31);
      set_trims(trims);

      // band B while idle, then a record in it
      speed_change(RATIO_HALF, 32'h00800, 1, 1, 32'h0a000, RATIO_HALF);
      wait_changed();
      run_record(make_record(16));

      // back to band A under load
      data = make_record(40);
      model.new_record(data);
      feeding = data;
      plan_round_robin(0, PRIMED_BEATS);
      start_run();
      plan_round_robin(PRIMED_BEATS, 40);
      wait_cells();
      fwd_wait(20);
      speed_change(RATIO_HALF, 32'h00800, 1, 0, 32'h0a000, 32'h0824e);
      wait_changed();
      wait_plan_sent();
      stop_run();
      wait_stopped();
    endtask

    // RUN
    task run();
      void'($urandom(seed));
      power_on();
      case (test_name)
        "workload": test_workload();
        "band_switch": test_band_switch();
        "ramp": test_ramp();
        "precompensation": test_precompensation();
        "run_control": test_run_control();
        "configuration": test_configuration();
        "resets": test_resets();
        "reset_sweep": test_reset_sweep();
        "clock_failure": test_clock_failure();
        "burst_switch": test_burst_switch();
        "model": begin
          model_self_check();
          model_replay_check();
        end
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      host_wait(20);
    endtask

    function void finish_run();
      if (returned.size() != 0) fail($sformatf("%0d answers on m_axis that no read asked for", returned.size()));
      errors += model.errors;
      $display("test %s seed %0d: %0d beats taken, %0d cells checked in %0d cycles, up to %0d grid histories, %0d errors",
               test_name, seed, beats_taken, model.checked_cells, model.checked_cycles, model.largest_beam, errors);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
    endfunction
  endclass

endpackage
