package wf_model;

  // SIZES
  localparam int TRACKS = 16;
  localparam int MAX_ENTRIES = 64;            // precompensation entries per track and band, 16 to 64
  localparam int MAX_TRIM = 31;
  localparam int BEAM_LIMIT = 4000;

  // RATIO AND PHASE CODES
  localparam int ONE = 32'h10000;
  localparam int PHASE_START = 32'h04000;
  localparam int RATIO_HALF = 32'h08000;
  localparam int RATIO_STEER = 32'h08100;
  localparam int PHASE_WINDOW = 32'h00400;

  localparam int NONE = -1000;

  // One write-clock cycle at the east pins, track t and slot s at [14t + 7s +: 7]
  typedef bit [TRACKS*14-1:0] frame_t;

  typedef enum int {
    GRID_IDLE,
    GRID_RUN
  } grid_mode_t;

  // Band change progress as one guess sees it
  typedef enum int {
    CHANGE_RAMP,
    CHANGE_SWITCHED,
    CHANGE_FAILED
  } change_stage_t;

  // SPEED CHANGE COMMAND
  class change_command;
    int target;
    int step;
    int switch_ratio;
    int first_ratio;
    bit new_band;
    bit band_change;
    bit may_fail;
  endclass

  // RECORD
  // The data bits of one record per track, in tape order. Bits outside it read as padding.
  class record;
    bit [63:0] beats[TRACKS][$];

    function int cells(int track);
      return beats[track].size() * 64;
    endfunction

    function bit data_bit(int track, int cell_number);
      int beat;
      if (cell_number < 0) return 0;
      beat = cell_number >> 6;
      if (beat >= beats[track].size()) return 0;
      return beats[track][beat][cell_number & 63];
    endfunction

    // Bits before the cell, oldest first at the MSB, then the bits after it
    function int pattern_index(int track, int cell_number, int index_bits);
      int index;
      int bits_before;
      int bits_after;
      bits_before = (index_bits + 1) / 2;
      bits_after = index_bits / 2;
      index = 0;
      for (int i = 0; i < bits_before; i++) begin
        index = (index << 1) | int'(data_bit(track, cell_number - bits_before + i));
      end
      for (int i = 1; i <= bits_after; i++) begin
        index = (index << 1) | int'(data_bit(track, cell_number + i));
      end
      return index;
    endfunction

  endclass

  // GRID STEP
  // Cells of one cycle, their positions, and the accumulator after it
  function automatic void grid_step(input bit run, input int ratio, inout int acc,
                                    output int count, output int position0, output int position1);
    count = 0;
    position0 = 0;
    position1 = 0;
    if (!run) begin
      if (ratio == 0) acc = PHASE_START;
      return;
    end
    if (acc >= ONE) begin
      acc = acc - ONE;
      return;
    end
    position0 = (acc >> 10) & 63;
    count = 1;
    if (acc + ratio < ONE) begin
      position1 = ((acc + ratio) >> 10) & 63;
      count = 2;
    end
    acc = (acc + count * ratio - ONE) & 32'hfffff;
  endfunction

  // ONE GUESS OF THE GRID HISTORY
  // The sequencer's timing is seen only through the pins, so every sequence of run, stall, ratio and band
  // that matches the pins so far is kept. Guesses that reach the same state are merged.
  class hypothesis;
    grid_mode_t mode;
    change_stage_t stage;
    int acc;
    int ratio;
    bit band;
    int cells;                          // grid cells taken since the record began
    bit drained;
    bit started;
    int pending_cells;                  // cells of the pending cycle, per track
    int own_count[TRACKS];              // transitions the pending cycle had at stage 3
    int kept_count[TRACKS];             // of these, still in the cycle
    int kept_position[TRACKS][2];
    int carry[TRACKS];                  // late transition of the cycle before, moved in
    real last_cells_time;               // pins, last cycle that carried cells
    real longest_gap;
    real gap_start;

    function new();
      mode = GRID_IDLE;
      stage = CHANGE_RAMP;
      acc = PHASE_START;
      ratio = 0;
      band = 0;
      cells = 0;
      drained = 0;
      started = 0;
      pending_cells = 0;
      last_cells_time = -1.0;
      longest_gap = 0.0;
      foreach (own_count[t]) begin
        own_count[t] = 0;
        kept_count[t] = 0;
        kept_position[t][0] = 0;
        kept_position[t][1] = 0;
        carry[t] = NONE;
      end
    endfunction

    function bit same(hypothesis other);
      if (drained != other.drained) return 0;
      if (drained) return mode == other.mode && band == other.band && stage == other.stage;
      if (acc != other.acc || ratio != other.ratio || cells != other.cells) return 0;
      if (mode != other.mode || band != other.band || stage != other.stage) return 0;
      if (started != other.started) return 0;
      if (pending_cells != other.pending_cells) return 0;
      foreach (own_count[t]) begin
        if (own_count[t] != other.own_count[t] || kept_count[t] != other.kept_count[t]) return 0;
        if (carry[t] != other.carry[t]) return 0;
        for (int s = 0; s < kept_count[t]; s++) begin
          if (kept_position[t][s] != other.kept_position[t][s]) return 0;
        end
      end
      return 1;
    endfunction

    function bit pipeline_empty();
      foreach (own_count[t]) begin
        if (kept_count[t] != 0 || carry[t] != NONE) return 0;
      end
      return 1;
    endfunction
  endclass

  // One choice of what the sequencer broadcast in a cycle
  typedef struct {
    bit run;
    int ratio;
    bit band;
    bit phase_reset;
    bit start;
    grid_mode_t mode;
    change_stage_t stage;
  } choice_t;

  // REFERENCE MODEL
  class formatter_model;
    int entries;
    int index_bits;
    int offset_table[TRACKS][2][MAX_ENTRIES];
    int trim[TRACKS];
    record current;
    int last_cell[TRACKS];              // cell of the last transition of each track
    int drain_cells;                    // grid cells after which every track has left the aligner
    hypothesis beam[$];

    // what the host has asked for
    bit start_sent;
    bit stop_sent;
    int start_ratios[$];
    bit band_in_use;
    change_command change;

    // results
    int cycle;
    int errors;
    int error_limit;
    string name;
    longint checked_cells;
    int checked_cycles;
    int largest_beam;
    bit window_open;
    longint window_cells;
    int window_cycles;

    function new(string name = "model");
      this.name = name;
      error_limit = 4;
      set_entries(32);
      foreach (trim[t]) begin
        trim[t] = 0;
        for (int b = 0; b < 2; b++) begin
          for (int i = 0; i < MAX_ENTRIES; i++) offset_table[t][b][i] = 0;
        end
      end
      band_in_use = 0;
      start_ratios = '{RATIO_HALF};
      change = null;
      current = new();
      cycle = 0;
      errors = 0;
      reset_grid();
    endfunction

    // STATE CHANGES FROM THE HOST SIDE
    function void reset_grid();
      hypothesis fresh;
      fresh = new();
      fresh.band = 0;
      beam.delete();
      beam.push_back(fresh);
      start_sent = 0;
      stop_sent = 0;
      change = null;
      band_in_use = 0;
      start_ratios = '{RATIO_HALF};
      current = new();
      find_last_cells();
    endfunction

    function void set_entries(int count);
      entries = count;
      index_bits = $clog2(count);
    endfunction

    function void clear_tables();
      foreach (trim[t]) begin
        trim[t] = 0;
        for (int b = 0; b < 2; b++) begin
          for (int i = 0; i < MAX_ENTRIES; i++) offset_table[t][b][i] = 0;
        end
      end
    endfunction

    function void set_offset(int track, bit band, int index, int value);
      offset_table[track][band][index] = value;
    endfunction

    function void set_trim(int track, int value);
      trim[track] = value;
    endfunction

    // A new record replaces a drained one. Guesses that still hold cells had lost them.
    function void new_record(record data);
      hypothesis kept[$];
      foreach (beam[i]) begin
        if (beam[i].drained || beam[i].mode == GRID_IDLE && beam[i].cells == 0 && beam[i].pipeline_empty()) begin
          kept.push_back(beam[i]);
        end
      end
      if (kept.size() == 0) begin
        fail($sformatf("cycle %0d: a new record began while the last one still held cells (%0d guesses)",
                       cycle, beam.size()));
        kept.push_back(beam[0]);
      end
      beam.delete();
      foreach (kept[i]) begin
        kept[i].mode = GRID_IDLE;
        kept[i].drained = 0;
        kept[i].cells = 0;
        kept[i].acc = PHASE_START;
        kept[i].ratio = 0;
        kept[i].stage = CHANGE_RAMP;
        kept[i].started = 0;
        merge(kept[i]);
      end
      current = data;
      start_sent = 0;
      stop_sent = 0;
      find_last_cells();
    endfunction

    function void find_last_cells();
      drain_cells = 0;
      foreach (last_cell[t]) begin
        last_cell[t] = -1;
        for (int n = current.cells(t) - 1; n >= 0; n--) begin
          if (current.data_bit(t, n)) begin
            last_cell[t] = n;
            break;
          end
        end
        if (last_cell[t] + 1 + MAX_TRIM > drain_cells) drain_cells = last_cell[t] + 1 + MAX_TRIM;
      end
    endfunction

    function void start(int ratios[$]);
      start_sent = 1;
      start_ratios = ratios;
    endfunction

    function void stop();
      stop_sent = 1;
    endfunction

    function void begin_change(change_command command);
      change = command;
    endfunction

    // Called when the host sees change_done or change_failed. A done change leaves only the guesses that
    // stand at the target, at the steered phase when the target is 0.5.
    function void end_change(bit failed);
      hypothesis kept[$];
      if (change == null) return;
      if (!failed) begin
        band_in_use = change.new_band;
        start_ratios = '{change.target};
        foreach (beam[i]) begin
          hypothesis guess;
          guess = beam[i];
          if (!guess.drained && guess.mode == GRID_RUN) begin
            if (guess.ratio != change.target || guess.band != change.new_band) continue;
            if (change.target == RATIO_HALF && (guess.acc < PHASE_START || guess.acc >= PHASE_START + PHASE_WINDOW)) continue;
          end
          kept.push_back(guess);
        end
        if (kept.size() == 0) begin
          fail($sformatf("cycle %0d: change reported done, but no grid history stands at ratio %05h in band %0d%s",
                         cycle, change.target, change.new_band,
                         change.target == RATIO_HALF ? " with the phase in [16/64, 17/64)" : ""));
          foreach (beam[i]) begin
            if (i < 4) $display("  guess %0d: ratio %05h band %0d phase %05h", i, beam[i].ratio, beam[i].band,
                                beam[i].acc);
          end
        end
        else beam = kept;
      end
      foreach (beam[i]) beam[i].stage = CHANGE_RAMP;
      change = null;
    endfunction

    // CHOICES OF THE SEQUENCER
    function int toward(int ratio, int goal, int step);
      if (ratio < goal) return (goal - ratio <= step) ? goal : ratio + step;
      if (ratio > goal) return (ratio - goal <= step) ? goal : ratio - step;
      return ratio;
    endfunction

    function void add_ratio(ref int ratios[$], input int ratio);
      foreach (ratios[i]) if (ratios[i] == ratio) return;
      ratios.push_back(ratio);
    endfunction

    function void choices(hypothesis guess, ref choice_t list[$]);
      choice_t option;
      int ratios[$];
      int goal;
      list.delete();
      option.band = guess.band;
      option.stage = guess.stage;
      option.mode = guess.mode;
      option.phase_reset = 0;
      option.start = 0;
      option.ratio = guess.ratio;
      option.run = 0;

      if (guess.drained) begin
        list.push_back(option);
        return;
      end

      if (guess.mode == GRID_IDLE) begin
        option.ratio = 0;
        option.phase_reset = 1;
        list.push_back(option);
        if (start_sent && !guess.started) begin
          foreach (start_ratios[i]) begin
            option.run = 1;
            option.ratio = start_ratios[i];
            option.band = band_in_use;
            option.phase_reset = 0;
            option.mode = GRID_RUN;
            option.stage = CHANGE_RAMP;
            option.start = 1;
            list.push_back(option);
          end
        end
        return;
      end

      // stall, with the ratio held
      list.push_back(option);

      // end of a stop
      if (stop_sent) begin
        option.mode = GRID_IDLE;
        option.ratio = 0;
        option.phase_reset = 1;
        list.push_back(option);
        option.mode = GRID_RUN;
        option.phase_reset = 0;
        option.ratio = guess.ratio;
      end

      // band change while the grid stands
      if (change != null && change.band_change && guess.stage == CHANGE_RAMP && guess.ratio == change.switch_ratio) begin
        option.ratio = change.first_ratio;
        option.band = change.new_band;
        option.phase_reset = 1;
        option.stage = CHANGE_SWITCHED;
        list.push_back(option);
        if (change.may_fail) begin
          option.ratio = guess.ratio;
          option.band = guess.band;
          option.stage = CHANGE_FAILED;
          list.push_back(option);
          option.phase_reset = 0;
          list.push_back(option);
        end
        option.ratio = guess.ratio;
        option.band = guess.band;
        option.phase_reset = 0;
        option.stage = guess.stage;
      end

      // run
      add_ratio(ratios, guess.ratio);
      if (change != null && guess.stage != CHANGE_FAILED) begin
        goal = (change.band_change && guess.stage == CHANGE_RAMP) ? change.switch_ratio : change.target;
        add_ratio(ratios, toward(guess.ratio, goal, change.step));
        if (goal == change.target && goal == RATIO_HALF) begin
          if (guess.ratio == RATIO_STEER) add_ratio(ratios, RATIO_HALF);
          else if (toward(guess.ratio, goal, change.step) == RATIO_HALF) add_ratio(ratios, RATIO_STEER);
        end
      end
      foreach (ratios[i]) begin
        option.run = 1;
        option.ratio = ratios[i];
        list.push_back(option);
      end
    endfunction

    // STAGE 3 OF ONE CYCLE
    // Released cells of each track with their shifted positions
    function void release_cells(input hypothesis guess, input int count, input int position0, input int position1,
                                input bit band,
                                output int own_count[TRACKS], output int positions[TRACKS][2]);
      for (int t = 0; t < TRACKS; t++) begin
        own_count[t] = 0;
        for (int j = 0; j < count; j++) begin
          int cell_number;
          cell_number = guess.cells + j - trim[t];
          if (cell_number >= 0 && current.data_bit(t, cell_number)) begin
            int offset;
            offset = offset_table[t][band][current.pattern_index(t, cell_number, index_bits)];
            positions[t][own_count[t]] = (j == 0 ? position0 : position1) + offset;
            own_count[t]++;
          end
        end
      end
    endfunction

    // STAGE 4 FOR ONE TRACK
    // Settles the boundary between the pending cycle and the next one and returns the pending cycle's slots.
    function automatic bit [13:0] settle(hypothesis guess, int t, int next_own, ref int next_kept,
                                         ref int next_position[2], output int next_carry);
      int slots[4];
      int used;
      int kept[2];
      int kept_count;
      int early;
      bit [13:0] slot_bits;

      next_carry = NONE;
      kept = guess.kept_position[t];
      kept_count = guess.kept_count[t];

      // late transition of the pending cycle
      if (kept_count > 0 && kept[kept_count-1] >= 64) begin
        if (next_own + 1 <= 2) begin
          next_carry = kept[kept_count-1] - 64;
          kept_count--;
        end
        else begin
          kept[kept_count-1] = 63;
        end
      end

      // early transition of the next cycle
      early = NONE;
      if (next_kept > 0 && next_position[0] < 0) begin
        if (guess.own_count[t] + (guess.carry[t] != NONE ? 1 : 0) + 1 <= 2) begin
          early = next_position[0] + 64;
          next_position[0] = next_position[1];
          next_kept--;
        end
        else begin
          next_position[0] = 0;
        end
      end

      used = 0;
      if (guess.carry[t] != NONE) begin
        slots[used] = guess.carry[t];
        used++;
      end
      for (int s = 0; s < kept_count; s++) begin
        slots[used] = kept[s];
        used++;
      end
      if (early != NONE) begin
        slots[used] = early;
        used++;
      end

      slot_bits = '0;
      if (used > 2) fail($sformatf("model: track %0d holds %0d transitions in one cycle", t, used));
      for (int s = 0; s < used && s < 2; s++) begin
        if (slots[s] < 0 || slots[s] > 63) fail($sformatf("model: track %0d position %0d", t, slots[s]));
        slot_bits[7*s +: 7] = {1'b1, 6'(slots[s])};
      end
      return slot_bits;
    endfunction

    // One guess takes one choice. The next cycle enters stage 3 and the pending one leaves.
    function frame_t advance(hypothesis guess, choice_t option);
      int count;
      int position0;
      int position1;
      int own_count[TRACKS];
      int positions[TRACKS][2];
      frame_t frame;

      frame = '0;
      if (guess.drained) return frame;

      if (option.phase_reset) guess.acc = PHASE_START;
      grid_step(option.run, option.ratio, guess.acc, count, position0, position1);
      release_cells(guess, count, position0, position1, option.band, own_count, positions);

      for (int t = 0; t < TRACKS; t++) begin
        int next_kept;
        int next_carry;
        int next_position[2];
        next_kept = own_count[t];
        next_position[0] = positions[t][0];
        next_position[1] = positions[t][1];
        frame[14*t +: 14] = settle(guess, t, own_count[t], next_kept, next_position, next_carry);
        guess.own_count[t] = own_count[t];
        guess.kept_count[t] = next_kept;
        guess.kept_position[t][0] = next_position[0];
        guess.kept_position[t][1] = next_position[1];
        guess.carry[t] = next_carry;
      end

      guess.pending_cells = count;
      guess.cells += count;
      if (option.start) guess.started = 1;
      guess.ratio = option.ratio;
      guess.band = option.band;
      guess.mode = option.mode;
      guess.stage = option.stage;
      if (guess.mode == GRID_IDLE) guess.ratio = 0;
      if (guess.cells >= drain_cells && guess.pipeline_empty()) guess.drained = 1;
      return frame;
    endfunction

    function void merge(hypothesis guess);
      foreach (beam[i]) begin
        if (beam[i].same(guess)) begin
          if (guess.longest_gap > beam[i].longest_gap) begin
            beam[i].longest_gap = guess.longest_gap;
            beam[i].gap_start = guess.gap_start;
          end
          return;
        end
      end
      beam.push_back(guess);
    endfunction

    // ONE CYCLE AT THE PINS
    function void observe(frame_t seen, real now);
      hypothesis old[$];
      choice_t list[$];
      frame_t expected;
      int matched[$];
      int cells_here;

      old = beam;
      beam.delete();
      foreach (old[i]) begin
        choices(old[i], list);
        foreach (list[j]) begin
          hypothesis guess;
          guess = new old[i];
          expected = advance(guess, list[j]);
          if (expected == seen) begin
            matched.push_back(old[i].pending_cells);
            if (old[i].pending_cells > 0) begin
              if (guess.last_cells_time >= 0.0 && now - guess.last_cells_time > guess.longest_gap) begin
                guess.longest_gap = now - guess.last_cells_time;
                guess.gap_start = guess.last_cells_time;
              end
              guess.last_cells_time = now;
            end
            merge(guess);
          end
        end
      end

      if (beam.size() == 0) begin
        beam.push_back(report_mismatch(old, seen));
      end
      if (beam.size() > largest_beam) largest_beam = beam.size();
      if (beam.size() > BEAM_LIMIT) begin
        fail($sformatf("cycle %0d: %0d guesses of the grid history remain; the pins do not settle it",
                       cycle, beam.size()));
        beam = beam[0:BEAM_LIMIT-1];
      end

      // Cells count as checked only where every surviving guess agrees on them.
      cells_here = matched.size() > 0 ? matched[0] : 0;
      foreach (matched[i]) if (matched[i] != cells_here) cells_here = 0;
      if (cells_here > 0) begin
        checked_cells += longint'(cells_here) * TRACKS;
        if (window_open) window_cells += longint'(cells_here) * TRACKS;
      end
      checked_cycles++;
      if (window_open) window_cycles++;
      cycle++;
    endfunction

    // After a mismatch the closest guess goes on alone, so that later faults are still seen.
    function hypothesis report_mismatch(hypothesis old[$], frame_t seen);
      choice_t list[$];
      hypothesis tried[$];
      hypothesis parents[$];
      frame_t frames[$];
      int distances[$];
      int best[$];

      foreach (old[i]) begin
        choices(old[i], list);
        foreach (list[j]) begin
          hypothesis guess;
          frame_t expected;
          guess = new old[i];
          expected = advance(guess, list[j]);
          tried.push_back(guess);
          parents.push_back(old[i]);
          frames.push_back(expected);
          distances.push_back($countones(expected ^ seen));
        end
      end
      best = distances.find_last_index(x) with (x == distances.min()[0]);
      fail($sformatf("cycle %0d: east pins match no grid history (%0d guesses before)", cycle, old.size()));
      if (errors <= error_limit) begin
        show_difference(parents[best[0]], frames[best[0]], seen);
        foreach (frames[i]) begin
          if (i != best[0] && parents[i].pending_cells > 0 && parents[best[0]].pending_cells == 0) begin
            $display("  closest guess with cells:");
            show_difference(parents[i], frames[i], seen);
            break;
          end
        end
      end
      return tried[best[0]];
    endfunction

    // Data bits around a cell, oldest first, the cell itself in brackets
    function string window_text(int track, int number);
      string text;
      text = "";
      for (int i = -(index_bits + 1) / 2 - 1; i <= index_bits / 2 + 1; i++) begin
        if (i == 0) text = {text, $sformatf("[%0d]", current.data_bit(track, number))};
        else text = {text, $sformatf("%0d", current.data_bit(track, number + i))};
      end
      return text;
    endfunction

    // Tracks that differ, with the cells that the guess released in that cycle
    function void show_difference(hypothesis parent, frame_t expected, frame_t seen);
      for (int t = 0; t < TRACKS; t++) begin
        if (seen[14*t +: 14] != expected[14*t +: 14]) begin
          string cells_text;
          cells_text = "";
          for (int j = 0; j < parent.pending_cells; j++) begin
            int number;
            number = parent.cells - parent.pending_cells + j - trim[t];
            if (number < 0) cells_text = {cells_text, " pad"};
            else begin
              int index;
              index = current.pattern_index(t, number, index_bits);
              cells_text = {cells_text, $sformatf(" cell %0d bits %s index %02h offset %0d", number,
                                                  window_text(t, number), index,
                                                  offset_table[t][parent.band][index])};
            end
          end
          $display("  track %2d  seen %s  expected %s  trim %0d, grid cells %0d..%0d band %0d:%s", t,
                   slots_text(seen[14*t +: 14]), slots_text(expected[14*t +: 14]), trim[t],
                   parent.cells - parent.pending_cells, parent.cells - 1, parent.band, cells_text);
        end
      end
    endfunction

    function string slots_text(bit [13:0] slot_bits);
      string text;
      text = "";
      for (int s = 0; s < 2; s++) begin
        if (slot_bits[7*s+6]) text = {text, $sformatf(" %2d", slot_bits[7*s +: 6])};
        else if (slot_bits[7*s +: 6] != 0) text = {text, $sformatf(" !%0d", slot_bits[7*s +: 6])};
        else text = {text, "  -"};
      end
      return text;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit) $display("BENCH ERROR %s: %s", name, message);
    endfunction

    // CHECKS AT THE END OF A RECORD
    function bit all_drained();
      foreach (beam[i]) if (!beam[i].drained) return 0;
      return 1;
    endfunction

    function bit any_drained();
      foreach (beam[i]) if (beam[i].drained) return 1;
      return 0;
    endfunction

    // Longest time between two cycles that carried cells, taken at the sampling edges
    function real switch_gap();
      real gap;
      gap = 0.0;
      foreach (beam[i]) if (beam[i].longest_gap > gap) gap = beam[i].longest_gap;
      return gap;
    endfunction

    function real switch_gap_start();
      real gap;
      real start;
      gap = 0.0;
      start = 0.0;
      foreach (beam[i]) begin
        if (beam[i].longest_gap > gap) begin
          gap = beam[i].longest_gap;
          start = beam[i].gap_start;
        end
      end
      return start;
    endfunction

    function void clear_gaps();
      foreach (beam[i]) beam[i].longest_gap = 0.0;
    endfunction
  endclass

endpackage
