--- a/tb/underflow_coincidence.sv
+++ b/tb/underflow_coincidence.sv
@@ -0,0 +1,30 @@
+// Bound into the design for a simulator run only, since the sign-off bench sees the ports alone and
+// cannot tell a clear that meets an arriving flag from one a cycle earlier.
+module underflow_coincidence (
+  input logic        clk,
+  input logic [15:0] set_bits,
+  input logic [15:0] clear_bits,
+  input logic [15:0] register_bits
+);
+
+  int met = 0;
+  logic [15:0] kept_q = '0;
+
+  always @(posedge clk) begin
+    if ((kept_q & ~register_bits) != 0) begin
+      $error("UNDERFLOW_TRACKS %04h cleared in the cycle its flag arrived", kept_q & ~register_bits);
+    end
+    kept_q <= set_bits & clear_bits;
+    if ((set_bits & clear_bits) != 0) met++;
+  end
+
+  final $display("UNDERFLOW_TRACKS: %0d clears met an arriving flag in their own cycle", met);
+
+endmodule
+
+bind write_formatter underflow_coincidence u_underflow_coincidence (
+  .clk           (host_clock),
+  .set_bits      (u_host_interface.u_registers.underflow_tracks_set),
+  .clear_bits    (u_host_interface.u_registers.underflow_tracks_clear),
+  .register_bits (u_host_interface.u_registers.underflow_tracks_q)
+);
--- a/tb/wf_bench.sv
+++ b/tb/wf_bench.sv
@@ -18,6 +18,11 @@
   localparam real GAP_B_TO_A_LONGEST_NS = 187.0;
   localparam real GAP_ROUNDING_NS = 0.05;       // the bounds are given to 0.1 ns
 
+  // UNDERFLOW_TRACKS RUNS
+  localparam int UNDERFLOW_RECORD_BEATS = 240;
+  localparam int SWEEP_FIRST = 20;              // host cycles from a beat of track 13 to the first clear
+  localparam int SWEEP_BLOCKS = 80;             // one host cycle later in each block
+
   // REGISTERS
   localparam int REG_STATUS = 8'h00;
   localparam int REG_COMMAND = 8'h01;
@@ -27,6 +32,7 @@
   localparam int REG_SWITCH = 8'h05;
   localparam int REG_FIRST = 8'h06;
   localparam int REG_BAND = 8'h07;
+  localparam int REG_UNDERFLOW_TRACKS = 8'h08;
   localparam int REG_TRIM = 8'h80;
   localparam int TABLE_B = 8'h40;
 
@@ -100,6 +106,8 @@
       wclk_b_on = 1;
       test_mode = 0;
       model = new("model");
+      model.host_period = host_period;
+      model.write_period = '{PERIOD_A, PERIOD_B};
     endfunction
 
     task drive_resets(bit host, bit write_clock);
@@ -197,6 +205,8 @@
 
     task write_global(int address, int value);
       ingress.push_back(config_beat(1, 1, 0, address, value));
+      if (address == REG_STATUS && value[UNDERFLOW]) model.note_underflow_clear($realtime);
+      if (address == REG_UNDERFLOW_TRACKS) model.note_track_clear(value[TRACKS-1:0], $realtime);
       if (address >= REG_TARGET && address <= REG_BAND && !changing) shadow_change[address] = value;
     endtask
 
@@ -213,6 +223,7 @@
           return;
         end
       end
+      model.note_answer($realtime);
     endtask
 
     task read_register(bit global_space, int track, int address, output int value);
@@ -413,6 +424,7 @@
 
     // RESETS
     task apply_reset(bit host, bit write_clock, real length_ns);
+      model.underflow_reset(host, $realtime);
       flush_ingress();
       plan_track.delete();
       plan_beat.delete();
@@ -1287,6 +1299,8 @@
       #(100.0);
       test_mode = 1;
       host_period = PERIOD_SCAN;
+      model.host_period = PERIOD_SCAN;
+      model.write_period = '{PERIOD_SCAN, PERIOD_SCAN};
       -> controls;
       #(200.0);
       apply_reset(1, 1, 100.0);
@@ -1316,6 +1330,351 @@
       wait_stopped();
     endtask
 
+
+    // UNDERFLOW_TRACKS
+    // Reads the register and then STATUS in one packet. The model judges both once the pins have shown
+    // every stall that can have reached them.
+    task read_underflow_tracks(output int value, output int status, input string what);
+      bit ok;
+      real early;
+      bit [32:0] word;
+      early = $realtime;
+      ingress.push_back(config_beat(0, 1, 0, REG_UNDERFLOW_TRACKS, 0, 0));
+      ingress.push_back(config_beat(0, 1, 0, REG_STATUS, 0, 1));
+      wait_returned(2, ok);
+      value = 0;
+      status = 0;
+      if (!ok) return;
+      word = returned.pop_front();
+      value = word[31:0];
+      word = returned.pop_front();
+      status = word[31:0];
+      model.note_track_read(value, status, 1, early, $realtime, what);
+    endtask
+
+    task expect_underflow_tracks(int expected, string what);
+      int value;
+      int status;
+      read_underflow_tracks(value, status, what);
+      if (value != expected) fail($sformatf("UNDERFLOW_TRACKS %s: read %08h, expected %08h", what, value, expected));
+      if (value != 0 && !status[UNDERFLOW]) fail($sformatf("UNDERFLOW_TRACKS %s: %04h with underflow clear", what, value));
+    endtask
+
+    task clear_underflow_tracks(int mask);
+      write_global(REG_UNDERFLOW_TRACKS, mask);
+      write_global(REG_STATUS, 1 << UNDERFLOW);
+    endtask
+
+    task wait_underflow(string what);
+      int status;
+      int polls;
+      polls = 0;
+      do begin
+        read_status(status);
+        polls++;
+      end while (!status[UNDERFLOW] && polls < 3000);
+      if (!status[UNDERFLOW]) fail($sformatf("%s: the grid never stalled", what));
+    endtask
+
+    // Beats [first, last) of the given tracks, round robin
+    function void plan_tracks(bit [TRACKS-1:0] tracks, int first, int last);
+      for (int i = first; i < last; i++) begin
+        for (int t = 0; t < TRACKS; t++) begin
+          if (!tracks[t]) continue;
+          plan_track.push_back(t);
+          plan_beat.push_back(i);
+        end
+      end
+    endfunction
+
+    // Every track but the starved ones is fed `ahead` beats further, and the grid runs on until the
+    // starved ones are low. The flags must then hold exactly the starved tracks. Arrival takes at most
+    // 10 host and 6 write cycles, so 20 host cycles cover it in either band.
+    task stall_on(bit [TRACKS-1:0] starved, inout int fed, input int ahead, input string what,
+                  input bit clear_after = 1, input bit [TRACKS-1:0] kept = '0);
+      write_global(REG_STATUS, 1 << UNDERFLOW);
+      plan_tracks(~starved, fed, fed + ahead);
+      wait_plan_sent();
+      wait_underflow(what);
+      host_wait(20);
+      expect_underflow_tracks(starved | kept, what);
+      plan_tracks(starved, fed, fed + ahead);
+      wait_plan_sent();
+      fed += ahead;
+      fwd_wait(60);
+      if (!clear_after) return;
+      clear_underflow_tracks(starved);
+      expect_underflow_tracks(0, {what, ", cleared"});
+    endtask
+
+    // The register checks of the model must fail on reads that break them: a bit that no stall can
+    // explain, a bit that a settled stall must have set, and a bit without underflow.
+    task underflow_model_check();
+      formatter_model local_model;
+      stall_run_t run;
+      int expected_errors[3] = '{1, 1, 1};
+      bit [31:0] values[3] = '{32'h0002, 32'h0000, 32'h0001};
+      bit [31:0] statuses[3] = '{32'h0400, 32'h0400, 32'h0000};
+      for (int i = 0; i < 3; i++) begin
+        local_model = new("underflow self-check");
+        local_model.error_limit = 0;
+        run.first = 500.0;
+        run.last = 500.0;
+        run.episode = 500.0;
+        run.period = PERIOD_A;
+        run.may = 16'h0001;
+        run.must = 16'h0001;
+        local_model.stall_runs.push_back(run);
+        local_model.note_track_read(values[i], statuses[i], 1, 1000.0, 1010.0, "self-check");
+        local_model.judge_reads(1);
+        if (local_model.errors != expected_errors[i]) begin
+          fail($sformatf("model self-check: UNDERFLOW_TRACKS %04h with STATUS %04h gave %0d errors", values[i],
+                         statuses[i], local_model.errors));
+        end
+      end
+    endtask
+
+    task test_underflow_tracks();
+      record data;
+      int fed;
+      int value;
+      int status;
+      int clears;
+      int met;
+      int trims[TRACKS];
+      real from;
+
+      underflow_model_check();
+      foreach (trims[t]) trims[t] = $urandom_range(31);
+      set_trims(trims);
+      expect_underflow_tracks(0, "after power-on");
+      data = make_record(UNDERFLOW_RECORD_BEATS);
+      model.new_record(data);
+      feeding = data;
+      plan_round_robin(0, PRIMED_BEATS);
+      start_run();
+      fed = PRIMED_BEATS;
+      wait_cells();
+
+      // each track alone
+      for (int t = 0; t < TRACKS; t++) stall_on(16'(1 << t), fed, 6, $sformatf("track %0d alone", t));
+
+      // several tracks, across the partitions, low in one stall
+      stall_on(16'b0101_1000_0100_0010, fed, 6, "five tracks in one stall");
+
+      // Track 9 is fed one beat more than track 4, so the first stall is on track 4, and track 9 may join it
+      // only where its level dips for a cycle at a word boundary. One beat for track 4 then lifts it level
+      // with track 9, and both go low at the next word boundary after the grid resumes.
+      from = $realtime;
+      plan_tracks(16'hffff & ~16'h0210, fed, fed + 6);
+      plan_tracks(16'h0200, fed, fed + 1);
+      wait_plan_sent();
+      wait_underflow("tracks 4 and 9");
+      host_wait(20);
+      read_underflow_tracks(value, status, "track 4 before track 9");
+      if (!value[4] || (value & ~16'h0210) != 0) fail($sformatf("UNDERFLOW_TRACKS reads %04h in a stall on track 4", value));
+      plan_tracks(16'h0010, fed, fed + 1);
+      wait_plan_sent();
+      fwd_wait(150);
+      expect_underflow_tracks(16'h0210, "tracks 4 and 9 in two stalls");
+      plan_tracks(16'h0210, fed + 1, fed + 6);
+      wait_plan_sent();
+      fed += 6;
+      fwd_wait(60);
+      model.settle_underflow(0);
+      model.show_stalls(from, "tracks 4 and 9");
+      clear_underflow_tracks(16'h0210);
+      expect_underflow_tracks(0, "tracks 4 and 9, cleared");
+
+      // Track 13 is fed one beat at a time while every other track stays 6 beats ahead, so each beat gives
+      // a short run and a new stall whose flag is sent once. Clears of its bit go out with reads between
+      // them, and their delay from the beat moves by one host cycle from block to block across the
+      // arrival. A clear is met when the read before it shows the bit clear and the read after it shows it
+      // set: the flag came in the clear's cycle or in the next.
+      plan_tracks(16'hffff & ~16'h2000, fed, fed + 6);
+      wait_plan_sent();
+      wait_underflow("track 13, clears swept");
+      clears = 0;
+      met = 0;
+      for (int block = 0; block < SWEEP_BLOCKS; block++) begin
+        bit ok;
+        real early;
+        int answers[$];
+        int delay;
+        delay = SWEEP_FIRST + block;
+        plan_tracks(16'hffff & ~16'h2000, fed + 6, fed + 7);
+        plan_tracks(16'h2000, fed, fed + 1);
+        fed++;
+        wait_plan_sent();
+        host_wait(delay);
+        early = $realtime;
+        for (int j = 0; j < 4; j++) begin
+          ingress.push_back(config_beat(0, 1, 0, REG_UNDERFLOW_TRACKS, 0, 1));
+          write_global(REG_UNDERFLOW_TRACKS, 16'h2000);
+        end
+        ingress.push_back(config_beat(0, 1, 0, REG_UNDERFLOW_TRACKS, 0, 1));
+        wait_returned(5, ok);
+        if (!ok) break;
+        repeat (5) begin
+          bit [32:0] word;
+          word = returned.pop_front();
+          answers.push_back(word[31:0]);
+          model.note_track_read(word[31:0], 0, 0, early, $realtime, "during swept clears");
+        end
+        for (int j = 0; j < 4; j++) begin
+          clears++;
+          if (answers[j] == 0 && answers[j+1] == 16'h2000) met++;
+          if ((answers[j] | answers[j+1]) & ~16'h2000) fail($sformatf("UNDERFLOW_TRACKS reads %04h during stalls on track 13", answers[j] | answers[j+1]));
+        end
+        host_wait(SWEEP_FIRST + SWEEP_BLOCKS - delay);
+      end
+      $display("UNDERFLOW_TRACKS: %0d of %0d clears of track 13 met its arriving flag (clear before, set after)", met, clears);
+      if (met == 0) fail("no clear of UNDERFLOW_TRACKS met an arriving flag");
+      plan_tracks(16'h2000, fed, fed + 6);
+      wait_plan_sent();
+      fed += 6;
+      fwd_wait(60);
+      clear_underflow_tracks(16'h2000);
+      expect_underflow_tracks(0, "track 13 after the swept clears");
+
+      plan_round_robin(fed, UNDERFLOW_RECORD_BEATS);
+      wait_plan_sent();
+      stop_run();
+      wait_stopped();
+      expect_underflow_tracks(0, "after the stop");
+      $display("UNDERFLOW_TRACKS: %0d reads judged", model.reads_judged);
+    endtask
+
+    // Tracks 6 and 11 go low together, and their flags are cleared while the stall goes on. A beat for
+    // track 11 then leaves the stall to track 6 alone, so track 6 stays low through every later cycle of
+    // a stall that began before the clear, and neither bit may be set again. A beat for track 6 then lets
+    // the grid run until both are low again, and that stall's first cycle sets both.
+    task test_underflow_stall_start();
+      record data;
+      int fed;
+      int trims[TRACKS];
+      foreach (trims[t]) trims[t] = $urandom_range(31);
+      set_trims(trims);
+      data = make_record(60);
+      model.new_record(data);
+      feeding = data;
+      plan_round_robin(0, PRIMED_BEATS);
+      start_run();
+      fed = PRIMED_BEATS;
+      wait_cells();
+
+      write_global(REG_STATUS, 1 << UNDERFLOW);
+      plan_tracks(16'hffff & ~16'h0840, fed, fed + 6);
+      wait_plan_sent();
+      wait_underflow("tracks 6 and 11 in one stall");
+      host_wait(20);
+      expect_underflow_tracks(16'h0840, "tracks 6 and 11 in one stall");
+      clear_underflow_tracks(16'h0840);
+      host_wait(20);
+      expect_underflow_tracks(0, "tracks 6 and 11 cleared during their stall");
+      plan_tracks(16'h0800, fed, fed + 1);
+      wait_plan_sent();
+      repeat (4) begin
+        host_wait(100);
+        expect_underflow_tracks(0, "track 6 still low in a stall that began before the clear");
+        expect_status_bit(UNDERFLOW, 0, "underflow in a stall that began before its clear");
+      end
+
+      plan_tracks(16'h0040, fed, fed + 1);
+      wait_plan_sent();
+      wait_underflow("tracks 6 and 11 in a later stall");
+      host_wait(20);
+      expect_underflow_tracks(16'h0840, "tracks 6 and 11 in a later stall");
+      plan_tracks(16'h0840, fed + 1, fed + 6);
+      wait_plan_sent();
+      fed += 6;
+      fwd_wait(60);
+      clear_underflow_tracks(16'h0840);
+      expect_underflow_tracks(0, "tracks 6 and 11, cleared after the later stall");
+      model.show_stalls(0.0, "tracks 6 and 11");
+
+      plan_round_robin(fed, 60);
+      wait_plan_sent();
+      stop_run();
+      wait_stopped();
+      expect_underflow_tracks(0, "after the stop");
+      $display("UNDERFLOW_TRACKS: %0d reads judged", model.reads_judged);
+    endtask
+
+    // A stall before a record's stop ends, fed from the start of a record of `beats` beats
+    task record_with_stall(bit [TRACKS-1:0] starved, int beats, string what, bit [TRACKS-1:0] kept, output int fed);
+      record data;
+      data = make_record(beats);
+      model.new_record(data);
+      feeding = data;
+      plan_round_robin(0, PRIMED_BEATS);
+      start_run();
+      fed = PRIMED_BEATS;
+      wait_cells();
+      stall_on(starved, fed, 6, what, 0, kept);
+    endtask
+
+    task test_underflow_resets();
+      record data;
+      int fed;
+      int trims[TRACKS];
+      random_tables(1);
+      foreach (trims[t]) trims[t] = $urandom_range(31);
+      set_trims(trims);
+
+      // Band A: track 2 stalls, and the change to band B is sent during the stall, so that its last flags
+      // may still be on their way when the write clock changes.
+      data = make_record(140);
+      model.new_record(data);
+      feeding = data;
+      plan_round_robin(0, PRIMED_BEATS);
+      start_run();
+      fed = PRIMED_BEATS;
+      wait_cells();
+      plan_tracks(16'hffff & ~16'h0004, fed, fed + 6);
+      wait_plan_sent();
+      wait_underflow("track 2 in band A");
+      speed_change(RATIO_HALF, 32'h00800, 2, 1, 32'h0b333, 32'h0824e);
+      host_wait(8);
+      plan_tracks(16'h0004, fed, fed + 6);
+      fed += 6;
+      wait_changed();
+      expect_underflow_tracks(16'h0004, "track 2, stalled in band A before the switch");
+
+      // band B: track 13
+      stall_on(16'h2000, fed, 6, "track 13 in band B", 0, 16'h0004);
+      model.show_stalls(0.0, "band switch");
+
+      // A write-clock reset alone during a stall on track 5 keeps every bit that has arrived.
+      stall_on(16'h0020, fed, 6, "track 5 in band B", 0, 16'h2004);
+      plan_tracks(16'hffff & ~16'h0020, fed, fed + 6);
+      host_wait(30);
+      apply_reset(0, 1, 200.0);
+      expect_underflow_tracks(16'h2024, "in the first cycle after a write-clock reset");
+      run_record(make_record(12));
+      expect_underflow_tracks(16'h2024, "a record after the write-clock reset");
+
+      // a host reset alone in mid-traffic clears the register
+      record_with_stall(16'h0080, 60, "track 7 before a host reset", 16'h2024, fed);
+      plan_round_robin(fed, fed + 8);
+      host_wait(100);
+      apply_reset(1, 0, 200.0);
+      expect_underflow_tracks(0, "in the first cycle after a host reset");
+      expect_status_bit(UNDERFLOW, 0, "underflow after a host reset");
+      set_trims(trims);
+
+      // both resets together at the minimum length
+      record_with_stall(16'h0800, 60, "track 11 before both resets", 0, fed);
+      plan_round_robin(fed, fed + 8);
+      host_wait(100);
+      apply_reset(1, 1, RESET_MIN_NS);
+      expect_underflow_tracks(0, "in the first cycle after both resets");
+      set_trims(trims);
+      run_record(make_record(12));
+      expect_underflow_tracks(0, "a record after both resets");
+      $display("UNDERFLOW_TRACKS: %0d reads judged", model.reads_judged);
+    endtask
+
     // RUN
     task run();
       void'($urandom(seed));
@@ -1331,6 +1690,13 @@
         "reset_sweep": test_reset_sweep();
         "clock_failure": test_clock_failure();
         "burst_switch": test_burst_switch();
+        // The sign-off command takes at most 12 runs, so the stall-start case follows in the same run.
+        "underflow_tracks": begin
+          test_underflow_tracks();
+          test_underflow_stall_start();
+        end
+        "underflow_resets": test_underflow_resets();
+        "underflow_stall_start": test_underflow_stall_start();
         "model": begin
           model_self_check();
           model_replay_check();
@@ -1341,6 +1707,7 @@
     endtask
 
     function void finish_run();
+      model.settle_underflow(1);
       if (returned.size() != 0) fail($sformatf("%0d answers on m_axis that no read asked for", returned.size()));
       errors += model.errors;
       $display("test %s seed %0d: %0d beats taken, %0d cells checked in %0d cycles, up to %0d grid histories, %0d errors",
--- a/tb/wf_model.sv
+++ b/tb/wf_model.sv
@@ -15,6 +15,63 @@
 
   localparam int NONE = -1000;
 
+  // UNDERFLOW_TRACKS
+  localparam int ARRIVAL_HOST_CYCLES = 10;    // a flag is in the register within these of its stall's first cycle
+  localparam int ARRIVAL_WRITE_CYCLES = 6;
+  localparam int LOW_WORDS = 4;               // track_low: the FIFO holds fewer words
+  localparam int CELLS_PER_WORD = 32;
+  localparam real NEVER = 1.0e30;
+
+  // A stall at the sequencer holds the grid one register later at the earliest, and the cells of a
+  // cycle reach the pins six write cycles after they are taken, so the pins show it at least
+  // PIN_LAG_LEAST_CYCLES later.
+  localparam int PIN_LAG_LEAST_CYCLES = 6;
+
+  // Bench margins, not figures of the specification. A stall at the sequencer shows at the pins at
+  // most PIN_LAG_CYCLES later. The read side holds at most READ_AHEAD_WORDS beyond the cells taken
+  // (capture register, bit buffer, lookahead and a read in flight). A beat taken VISIBLE_HOST_CYCLES
+  // and VISIBLE_WRITE_CYCLES before a cycle is counted in that cycle's FIFO level. The guesses agree on
+  // a stall STALL_SETTLE_CYCLES later.
+  localparam int PIN_LAG_CYCLES = 16;
+  localparam int READ_AHEAD_WORDS = 6;
+  localparam int VISIBLE_HOST_CYCLES = 20;
+  localparam int VISIBLE_WRITE_CYCLES = 12 + PIN_LAG_CYCLES;
+  localparam int STALL_SETTLE_CYCLES = 48;
+
+  // Cycles in a row that may each be the first cycle of a stall of a running grid, with the same flags.
+  // The flags are collected in exactly one of them.
+  typedef struct {
+    real first;                         // pin times of the first and the last cycle
+    real last;
+    real episode;                       // pin time of the first cycle
+    real period;
+    bit [TRACKS-1:0] may;
+    bit [TRACKS-1:0] must;
+  } stall_run_t;
+
+  // A write or a read between the time its beat was queued and the answer to the next read
+  typedef struct {
+    bit [TRACKS-1:0] mask;
+    real early;
+    real late;
+  } clear_t;
+
+  typedef struct {
+    bit [31:0] value;
+    bit [31:0] status;
+    bit paired;                         // STATUS read right after it
+    real early;
+    real late;
+    string what;
+  } track_read_t;
+
+  typedef struct {
+    real at;
+    int cells;
+    bit uncertain;                      // a change or a stop may hold the grid
+    real period;
+  } pin_cycle_t;
+
   // One write-clock cycle at the east pins, track t and slot s at [14t + 7s +: 7]
   typedef bit [TRACKS*14-1:0] frame_t;
 
@@ -121,6 +178,10 @@
     real last_cells_time;               // pins, last cycle that carried cells
     real longest_gap;
     real gap_start;
+    bit [63:0] stall_any;               // stall of a running grid, newest cycle at bit 0, merged by OR
+    bit [63:0] stall_all;               // the same, merged by AND
+    bit [63:0] start_any;               // first cycle of such a stall, merged by OR
+    bit [63:0] start_all;               // the same, merged by AND
 
     function new();
       mode = GRID_IDLE;
@@ -134,6 +195,10 @@
       pending_cells = 0;
       last_cells_time = -1.0;
       longest_gap = 0.0;
+      stall_any = '0;
+      stall_all = '0;
+      start_any = '0;
+      start_all = '0;
       foreach (own_count[t]) begin
         own_count[t] = 0;
         kept_count[t] = 0;
@@ -209,6 +274,21 @@
     longint window_cells;
     int window_cycles;
 
+    // UNDERFLOW_TRACKS
+    real host_period;
+    real write_period[2];
+    real taken[TRACKS][$];              // ingress times of the data beats of the record
+    pin_cycle_t stall_window[$];
+    stall_run_t stall_runs[$];
+    bit last_start;
+    real harvested_time;
+    clear_t track_clears[$];
+    clear_t underflow_clears[$];
+    real wclk_resets[$];
+    real host_reset_time;
+    track_read_t track_reads[$];
+    int reads_judged;
+
     function new(string name = "model");
       this.name = name;
       error_limit = 4;
@@ -225,6 +305,12 @@
       current = new();
       cycle = 0;
       errors = 0;
+      host_period = 8.0;
+      write_period = '{7.272, 10.0};
+      last_start = 0;
+      harvested_time = 0.0;
+      host_reset_time = 0.0;
+      reads_judged = 0;
       reset_grid();
     endfunction
 
@@ -241,6 +327,9 @@
       band_in_use = 0;
       start_ratios = '{RATIO_HALF};
       current = new();
+      foreach (taken[t]) taken[t].delete();
+      stall_window.delete();
+      last_start = 0;
       find_last_cells();
     endfunction
 
@@ -269,6 +358,10 @@
     // A new record replaces a drained one. Guesses that still hold cells had lost them.
     function void new_record(record data);
       hypothesis kept[$];
+      settle_underflow(0);
+      foreach (taken[t]) begin
+        repeat (current.beats[t].size()) if (taken[t].size() > 0) void'(taken[t].pop_front());
+      end
       foreach (beam[i]) begin
         if (beam[i].drained || beam[i].mode == GRID_IDLE && beam[i].cells == 0 && beam[i].pipeline_empty()) begin
           kept.push_back(beam[i]);
@@ -407,6 +500,16 @@
       // stall, with the ratio held
       list.push_back(option);
 
+      // The ramp counts write-clock cycles, so a stall during a change can also step the ratio.
+      if (change != null && guess.stage != CHANGE_FAILED) begin
+        goal = (change.band_change && guess.stage == CHANGE_RAMP) ? change.switch_ratio : change.target;
+        if (toward(guess.ratio, goal, change.step) != guess.ratio) begin
+          option.ratio = toward(guess.ratio, goal, change.step);
+          list.push_back(option);
+          option.ratio = guess.ratio;
+        end
+      end
+
       // end of a stop
       if (stop_sent) begin
         option.mode = GRID_IDLE;
@@ -584,6 +687,10 @@
     function void merge(hypothesis guess);
       foreach (beam[i]) begin
         if (beam[i].same(guess)) begin
+          beam[i].stall_any |= guess.stall_any;
+          beam[i].stall_all &= guess.stall_all;
+          beam[i].start_any |= guess.start_any;
+          beam[i].start_all &= guess.start_all;
           if (guess.longest_gap > beam[i].longest_gap) begin
             beam[i].longest_gap = guess.longest_gap;
             beam[i].gap_start = guess.gap_start;
@@ -611,6 +718,13 @@
           guess = new old[i];
           expected = advance(guess, list[j]);
           if (expected == seen) begin
+            bit stall;
+            stall = !old[i].drained && old[i].mode == GRID_RUN && list[j].mode == GRID_RUN && !list[j].run &&
+                    !list[j].phase_reset;
+            guess.stall_any = {old[i].stall_any[62:0], stall};
+            guess.stall_all = {old[i].stall_all[62:0], stall};
+            guess.start_any = {old[i].start_any[62:0], stall && !old[i].stall_all[0]};
+            guess.start_all = {old[i].start_all[62:0], stall && !old[i].stall_any[0]};
             matched.push_back(old[i].pending_cells);
             if (old[i].pending_cells > 0) begin
               if (guess.last_cells_time >= 0.0 && now - guess.last_cells_time > guess.longest_gap) begin
@@ -643,6 +757,7 @@
       end
       checked_cycles++;
       if (window_open) window_cycles++;
+      note_cycle(now);
       cycle++;
     endfunction
 
@@ -735,6 +850,250 @@
       if (errors <= error_limit) $display("BENCH ERROR %s: %s", name, message);
     endfunction
 
+    // UNDERFLOW_TRACKS
+    // Which tracks are low is not seen at the pins. A track's FIFO level is the words taken for it at the
+    // ingress less the words read, and the read side runs every track alike, so in a stall cycle the low
+    // tracks are those with the fewest words taken, at least one of them, up to a bound that the cells
+    // taken set. Flags are collected only in the first cycle of a stall. A first cycle is taken as certain
+    // once every guess agrees on it and no change or stop may hold the grid, and only then does a track have
+    // to be set.
+    function void beat_taken(int track, real now);
+      taken[track].push_back(now);
+    endfunction
+
+    function int words_by(int track, real at);
+      int count;
+      count = 0;
+      while (count < taken[track].size() && taken[track][count] <= at) count++;
+      return 2 * count;
+    endfunction
+
+    function void note_cycle(real now);
+      pin_cycle_t entry;
+      entry.at = now;
+      entry.cells = 0;
+      foreach (beam[i]) if (beam[i].cells > entry.cells) entry.cells = beam[i].cells;
+      entry.uncertain = stop_sent;
+      if (change != null) entry.uncertain = 1;
+      entry.period = write_period[beam[0].band];
+      stall_window.push_back(entry);
+      while (stall_window.size() > STALL_SETTLE_CYCLES) harvest_cycle();
+      judge_reads(0);
+    endfunction
+
+    function void harvest_cycle();
+      pin_cycle_t entry;
+      int age;
+      bit any_stall;
+      bit all_stall;
+      bit any_start;
+      bit all_start;
+      age = stall_window.size() - 1;
+      entry = stall_window.pop_front();
+      harvested_time = entry.at;
+      any_stall = 0;
+      all_stall = beam.size() > 0;
+      any_start = 0;
+      all_start = beam.size() > 0;
+      foreach (beam[i]) begin
+        any_stall |= beam[i].stall_any[age];
+        all_stall &= beam[i].stall_all[age];
+        any_start |= beam[i].start_any[age];
+        all_start &= beam[i].start_all[age];
+      end
+      if (!any_stall) begin
+        last_start = 0;
+        return;
+      end
+      add_stall(entry, all_stall && !entry.uncertain, any_start, all_start && !entry.uncertain);
+      last_start = any_start;
+    endfunction
+
+    // Every stall cycle must have a low track. Only a cycle that may be a stall's first collects flags.
+    function void add_stall(pin_cycle_t entry, bit certain, bit start, bit certain_start);
+      bit [TRACKS-1:0] may;
+      bit [TRACKS-1:0] must;
+      int fewest;
+      int read_most;
+      int early_words[TRACKS];
+      int late_words[TRACKS];
+      stall_run_t run;
+
+      read_most = entry.cells / CELLS_PER_WORD + READ_AHEAD_WORDS;
+      fewest = 32'h7fffffff;
+      for (int t = 0; t < TRACKS; t++) begin
+        early_words[t] = words_by(t, entry.at - VISIBLE_HOST_CYCLES * host_period - VISIBLE_WRITE_CYCLES * entry.period);
+        late_words[t] = words_by(t, entry.at);
+        if (early_words[t] < fewest) fewest = early_words[t];
+      end
+      for (int t = 0; t < TRACKS; t++) begin
+        may[t] = early_words[t] < read_most + LOW_WORDS;
+        must[t] = certain_start && late_words[t] <= fewest;
+      end
+      if (certain && may == '0) begin
+        fail($sformatf("cycle %0d: the grid stalled while running, but no track can be low (%0d cells)",
+                       cycle, entry.cells));
+      end
+      if (!start) return;
+      must &= may;
+
+      if (last_start && stall_runs.size() > 0 && stall_runs[$].may == may && stall_runs[$].must == must &&
+          stall_runs[$].period == entry.period) begin
+        stall_runs[$].last = entry.at;
+        return;
+      end
+      run.first = entry.at;
+      run.last = entry.at;
+      run.episode = (last_start && stall_runs.size() > 0) ? stall_runs[$].episode : entry.at;
+      run.period = entry.period;
+      run.may = may;
+      run.must = must;
+      stall_runs.push_back(run);
+    endfunction
+
+    function void settle_underflow(bit judge_all);
+      while (stall_window.size() > 0) harvest_cycle();
+      judge_reads(judge_all);
+    endfunction
+
+    // Writes and reads in the host's order. The answer to a read closes every write queued before it.
+    function void note_track_clear(bit [TRACKS-1:0] mask, real now);
+      clear_t entry;
+      entry.mask = mask;
+      entry.early = now;
+      entry.late = NEVER;
+      track_clears.push_back(entry);
+    endfunction
+
+    function void note_underflow_clear(real now);
+      clear_t entry;
+      entry.mask = '1;
+      entry.early = now;
+      entry.late = NEVER;
+      underflow_clears.push_back(entry);
+    endfunction
+
+    function void note_answer(real now);
+      foreach (track_clears[i]) if (track_clears[i].late == NEVER) track_clears[i].late = now;
+      foreach (underflow_clears[i]) if (underflow_clears[i].late == NEVER) underflow_clears[i].late = now;
+    endfunction
+
+    function void note_track_read(bit [31:0] value, bit [31:0] status, bit paired, real early, real late,
+                                  string what);
+      track_read_t entry;
+      entry.value = value;
+      entry.status = status;
+      entry.paired = paired;
+      entry.early = early;
+      entry.late = late;
+      entry.what = what;
+      track_reads.push_back(entry);
+    endfunction
+
+    // Flags on their way when a reset is asserted are lost. A host reset also clears the register.
+    function void underflow_reset(bit host, real now);
+      settle_underflow(1);
+      last_start = 0;
+      if (host) begin
+        stall_runs.delete();
+        track_clears.delete();
+        underflow_clears.delete();
+        wclk_resets.delete();
+        host_reset_time = now;
+      end
+      else wclk_resets.push_back(now);
+    endfunction
+
+    // A read is judged once every stall that can have reached it has settled at the pins.
+    function void judge_reads(bit judge_all);
+      while (track_reads.size() > 0) begin
+        if (!judge_all && harvested_time <= track_reads[0].late + PIN_LAG_CYCLES * write_period[1]) break;
+        judge_read(track_reads.pop_front());
+        reads_judged++;
+      end
+    endfunction
+
+    function bit cleared_after(int track, real arrival_late, real read_early);
+      foreach (track_clears[i]) begin
+        if (track_clears[i].mask[track] && track_clears[i].early > arrival_late && track_clears[i].late < read_early) return 1;
+      end
+      return 0;
+    endfunction
+
+    // A clear in the cycle of the arrival leaves the bit set.
+    function bit clear_between(int track, real arrival_early, real read_late);
+      foreach (track_clears[i]) begin
+        if (track_clears[i].mask[track] && track_clears[i].late > arrival_early && track_clears[i].early <= read_late) return 1;
+      end
+      return 0;
+    endfunction
+
+    function bit reset_between(real from, real to);
+      foreach (wclk_resets[i]) if (wclk_resets[i] >= from && wclk_resets[i] <= to) return 1;
+      return 0;
+    endfunction
+
+    // The allowed values of one read: a bit may be set when a stall's first cycle that can have collected the
+    // track can have arrived and is not surely cleared since, and must be set when a first cycle that surely
+    // collected it has surely arrived and no clear can have followed it.
+    function void judge_read(track_read_t entry);
+      bit [TRACKS-1:0] may_be_set;
+      bit [TRACKS-1:0] must_be_set;
+      bit [TRACKS-1:0] after_clear;
+      real last_clear;
+
+      last_clear = host_reset_time;
+      foreach (underflow_clears[i]) if (underflow_clears[i].late > last_clear) last_clear = underflow_clears[i].late;
+
+      may_be_set = '0;
+      must_be_set = '0;
+      after_clear = '1;
+      for (int t = 0; t < TRACKS; t++) begin
+        foreach (stall_runs[i]) begin
+          real lag;
+          real bound;
+          real point;
+          lag = PIN_LAG_CYCLES * stall_runs[i].period;
+          bound = ARRIVAL_HOST_CYCLES * host_period + (ARRIVAL_WRITE_CYCLES - PIN_LAG_LEAST_CYCLES) * stall_runs[i].period;
+          if (stall_runs[i].may[t]) begin
+            point = stall_runs[i].last < entry.late + lag ? stall_runs[i].last : entry.late + lag;
+            if (point >= stall_runs[i].first && !cleared_after(t, point + bound, entry.early)) begin
+              may_be_set[t] = 1;
+              if (stall_runs[i].episode - lag <= last_clear) after_clear[t] = 0;
+            end
+          end
+          if (stall_runs[i].must[t]) begin
+            point = stall_runs[i].last < entry.early - bound - 0.01 ? stall_runs[i].last : entry.early - bound - 0.01;
+            if (point >= stall_runs[i].first && !reset_between(point - lag, point + bound) &&
+                !clear_between(t, point - lag, entry.late)) begin
+              must_be_set[t] = 1;
+            end
+          end
+        end
+      end
+
+      if (entry.value[31:TRACKS] != 0) fail($sformatf("UNDERFLOW_TRACKS %s: bits 31 to 16 read %08h", entry.what, entry.value));
+      if ((entry.value[TRACKS-1:0] & ~may_be_set) != 0 || (must_be_set & ~entry.value[TRACKS-1:0]) != 0) begin
+        fail($sformatf("UNDERFLOW_TRACKS %s read %04h between %0.1f and %0.1f ns: must hold %04h, may hold %04h",
+                       entry.what, entry.value[TRACKS-1:0], entry.early, entry.late, must_be_set, may_be_set));
+      end
+      if (entry.paired && !entry.status[10] && (entry.value[TRACKS-1:0] & may_be_set & after_clear) != 0) begin
+        fail($sformatf("UNDERFLOW_TRACKS %s: %04h set by stalls after the last clear of underflow, which reads 0",
+                       entry.what, entry.value[TRACKS-1:0] & after_clear));
+      end
+    endfunction
+
+    // First cycles of stalls at or after a time, for the log
+    function void show_stalls(real from, string what);
+      foreach (stall_runs[i]) begin
+        if (stall_runs[i].first < from || stall_runs[i].may == '0) continue;
+        $display("%s: %s %0.1f to %0.1f ns (%0d cycles), low %04h, surely low %04h", what,
+                 stall_runs[i].episode == stall_runs[i].first ? "stall from" : "or from", stall_runs[i].first,
+                 stall_runs[i].last, $rtoi((stall_runs[i].last - stall_runs[i].first) / stall_runs[i].period + 1.5),
+                 stall_runs[i].may, stall_runs[i].must);
+      end
+    endfunction
+
     // CHECKS AT THE END OF A RECORD
     function bit all_drained();
       foreach (beam[i]) if (!beam[i].drained) return 0;
--- a/tb/write_formatter_tb.sv
+++ b/tb/write_formatter_tb.sv
@@ -134,6 +134,7 @@
                  bench.offered.user, bench.offered.last, bench.offered.data);
       end
       bench.beats_taken++;
+      if (!bench.offered.user) bench.model.beat_taken(bench.offered.dest, $realtime);
       bench.offering = 0;
     end
     if (!bench.offering && bench.ingress.size() > 0 && $urandom_range(99) >= bench.gap_percent) begin
