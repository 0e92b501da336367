module latency_check #(
  parameter int LATENCY = 6,
  parameter int ENTRIES = 32
) (
  input logic                                                            clk,
  input logic                                                            rst_n,
  input logic                                                            seq_band,
  input logic [wf_pkg::LOCAL_TRACKS*8-1:0]                               stream_bits,
  input logic [wf_pkg::LOCAL_TRACKS*2-1:0]                               stream_take,
  input logic [wf_pkg::LOCAL_TRACKS*2*ENTRIES*wf_pkg::OFFSET_BITS-1:0]   tables,
  input logic [wf_pkg::LOCAL_TRACKS*wf_pkg::TRIM_BITS-1:0]               trims,
  input logic [wf_pkg::LOCAL_TRACKS*2*wf_pkg::SLOT_BITS-1:0]             phy_slot
);

  import wf_pkg::*;

  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int BEFORE = (INDEX_BITS + 1) / 2;
  localparam int AFTER = INDEX_BITS / 2;
  localparam int CYCLE_POSITIONS = 1 << POSITION_BITS;
  localparam int HISTORY_BITS = 64;
  localparam int QUEUE_DEPTH = 64;
  localparam int SHOWN_ERRORS = 10;

  logic [HISTORY_BITS-1:0] history [LOCAL_TRACKS];   // cells taken before this cycle, the newest at bit 0
  int                      owed_cycle [LOCAL_TRACKS][QUEUE_DEPTH];
  int                      owed_offset [LOCAL_TRACKS][QUEUE_DEPTH];
  int                      head [LOCAL_TRACKS];
  int                      tail [LOCAL_TRACKS];
  longint                  cells [LOCAL_TRACKS];
  longint                  checked [LOCAL_TRACKS];
  longint                  moved_early = 0;
  longint                  moved_late = 0;
  int                      cycle = 0;
  int                      errors = 0;

  function automatic void report(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) $error("%s", message);
  endfunction

  // Data bit of a track's cell, counted from the first cell taken in this cycle
  function automatic logic data_bit(int track, int item);
    if (item < 0) return history[track][-item - 1];
    return stream_bits[8*track + item];
  endfunction

  function automatic int offset_of(int track, int item);
    logic [INDEX_BITS-1:0]  index;
    logic [OFFSET_BITS-1:0] offset;
    int                     bit_number;
    bit_number = INDEX_BITS - 1;
    for (int distance = BEFORE; distance >= 1; distance--) begin
      index[bit_number] = data_bit(track, item - distance);
      bit_number--;
    end
    for (int distance = 1; distance <= AFTER; distance++) begin
      index[bit_number] = data_bit(track, item + distance);
      bit_number--;
    end
    offset = tables[((2*track + int'(seq_band))*ENTRIES + int'(index))*OFFSET_BITS +: OFFSET_BITS];
    return int'($signed(offset));
  endfunction

  initial begin
    for (int track = 0; track < LOCAL_TRACKS; track++) begin
      history[track] = '0;
      head[track] = 0;
      tail[track] = 0;
      cells[track] = 0;
      checked[track] = 0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int track = 0; track < LOCAL_TRACKS; track++) begin
        history[track] = '0;
        head[track] = tail[track];
      end
    end else begin
      cycle++;

      for (int track = 0; track < LOCAL_TRACKS; track++) begin
        logic [1:0] count;
        int         trim;

        // SLOTS AT THE PINS
        // Transitions keep their order, so each valid slot is the oldest transition still owed. The grid
        // position is the pin position less the offset, and only a cycle in which it falls in 0 to 63 can
        // hold the transition: one cycle early after a move into the cycle before, one late after a move
        // into the cycle after.
        for (int slot = 0; slot < 2; slot++) begin
          logic [SLOT_BITS-1:0] word;
          int                   position;
          int                   offset;
          int                   moved;
          int                   delay;
          word = phy_slot[SLOT_BITS*(2*track + slot) +: SLOT_BITS];
          position = int'(word[POSITION_BITS-1:0]);
          if (word[SLOT_BITS-1]) begin
            if (head[track] == tail[track]) begin
              report($sformatf("write pipeline: a slot at the pins carries no transition taken from the bit buffer (track %0d, slot %0d, position %0d)",
                               track, slot, position));
            end else begin
              delay = cycle - owed_cycle[track][head[track] % QUEUE_DEPTH];
              offset = owed_offset[track][head[track] % QUEUE_DEPTH];
              head[track]++;
              checked[track]++;
              moved = 0;
              if (position - offset < 0) moved = 1;
              if (position - offset >= CYCLE_POSITIONS) moved = -1;
              if (delay != LATENCY + moved) begin
                report($sformatf("write pipeline: a transition is at the pins %0d cycles after its cell was taken, where %0d are expected (track %0d, position %0d, offset %0d)",
                                 delay, LATENCY + moved, track, position, offset));
              end else if (moved < 0) begin
                moved_early++;
              end else if (moved > 0) begin
                moved_late++;
              end
            end
          end
        end

        // TRANSITIONS OWED
        if (head[track] != tail[track] && cycle - owed_cycle[track][head[track] % QUEUE_DEPTH] >= LATENCY + 1) begin
          report($sformatf("write pipeline: a transition taken in cycle %0d is not at the pins %0d cycles later (track %0d)",
                           owed_cycle[track][head[track] % QUEUE_DEPTH], LATENCY + 1, track));
          head[track]++;
        end

        // CELLS TAKEN FROM THE BIT BUFFER
        // The aligner releases the cells taken trim cells earlier, on the grid of this cycle.
        count = stream_take[2*track +: 2];
        trim = int'(trims[TRIM_BITS*track +: TRIM_BITS]);
        for (int item = 0; item < int'(count); item++) begin
          if (data_bit(track, item - trim)) begin
            if (tail[track] - head[track] == QUEUE_DEPTH) begin
              report($sformatf("write pipeline: more than %0d transitions owed on track %0d", QUEUE_DEPTH, track));
              head[track]++;
            end
            owed_cycle[track][tail[track] % QUEUE_DEPTH] = cycle;
            owed_offset[track][tail[track] % QUEUE_DEPTH] = offset_of(track, item - trim);
            tail[track]++;
          end
        end

        for (int item = 0; item < int'(count); item++) begin
          history[track] = {history[track][HISTORY_BITS-2:0], stream_bits[8*track + item]};
        end
        cells[track] += count;
      end
    end
  end

  // SUMMARY
  final begin
    longint total_cells;
    longint total_checked;
    int     idle_tracks;
    total_cells = 0;
    total_checked = 0;
    idle_tracks = 0;
    for (int track = 0; track < LOCAL_TRACKS; track++) begin
      total_cells += cells[track];
      total_checked += checked[track];
      if (checked[track] == 0) idle_tracks++;
    end
    $display("write pipeline: %0d transitions of %0d cells checked at a latency of %0d cycles in %m, %0d of them moved a cycle early and %0d a cycle late",
             total_checked, total_cells, LATENCY, moved_early, moved_late);
    if (errors > SHOWN_ERRORS) $error("write pipeline: %0d latency errors in %m, the first %0d shown", errors, SHOWN_ERRORS);
    if (idle_tracks > 0) $error("write pipeline: no transition was checked on %0d tracks of %m", idle_tracks);
  end

endmodule

bind write_pipeline latency_check #(.LATENCY(`LATENCY_CYCLES), .ENTRIES(PRECOMP_ENTRIES)) u_latency_check (.*);
