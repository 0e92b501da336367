// Write-domain pipeline of a partition, from the bit buffers of four tracks to the PHY slots.
module write_pipeline #(
  parameter int PRECOMP_ENTRIES = 32
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [wf_pkg::RATIO_BITS-1:0]       seq_ratio,
  input  logic                                seq_band,
  input  logic                                seq_run,
  input  logic [wf_pkg::LOCAL_TRACKS*8-1:0]   stream_bits,
  output logic [wf_pkg::LOCAL_TRACKS*2-1:0]   stream_take,
  input  logic [wf_pkg::LOCAL_TRACKS*2*PRECOMP_ENTRIES*wf_pkg::OFFSET_BITS-1:0] tables,
  input  logic [wf_pkg::LOCAL_TRACKS*wf_pkg::TRIM_BITS-1:0] trims,
  output logic [wf_pkg::LOCAL_TRACKS*2*wf_pkg::SLOT_BITS-1:0] phy_slot
);

  localparam int TRACKS = wf_pkg::LOCAL_TRACKS;
  localparam int INDEX_BITS = $clog2(PRECOMP_ENTRIES);
  localparam int POSITION_BITS = wf_pkg::POSITION_BITS;
  localparam int TABLE_BITS = 2 * PRECOMP_ENTRIES * wf_pkg::OFFSET_BITS;
  localparam int SLOT_BITS = wf_pkg::SLOT_BITS;

  // BROADCAST INPUT REGISTER
  logic [wf_pkg::RATIO_BITS-1:0] ratio;
  logic                          band;
  logic                          run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio <= '0;
      band <= 1'b0;
      run <= 1'b0;
    end else begin
      ratio <= seq_ratio;
      band <= seq_band;
      run <= seq_run;
    end
  end

  // GRID
  logic [1:0]                    cell_count;
  logic [1:0][POSITION_BITS-1:0] position;

  grid_accumulator u_grid (
    .clk        (clk),
    .rst_n      (rst_n),
    .ratio      (ratio),
    .run        (run),
    .cell_count (cell_count),
    .position   (position),
    .phase      ()
  );

  assign stream_take = {TRACKS{cell_count}};

  // GRID STAGES 0 TO 2
  // Released cells take the positions and the band of the cycle in which the aligner lets them out.
  logic [1:0]                    count_stage [2];
  logic [1:0][POSITION_BITS-1:0] position_stage [3];
  logic                          band_stage [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        position_stage[stage] <= '0;
        band_stage[stage] <= 1'b0;
      end
      count_stage[0] <= '0;
      count_stage[1] <= '0;
    end else begin
      count_stage[0] <= cell_count;
      count_stage[1] <= count_stage[0];
      position_stage[0] <= position;
      band_stage[0] <= band;
      for (int stage = 1; stage < 3; stage++) begin
        position_stage[stage] <= position_stage[stage - 1];
        band_stage[stage] <= band_stage[stage - 1];
      end
    end
  end

  // TRACKS
  logic [TRACKS-1:0][1:0]                    slot_valid;
  logic [TRACKS-1:0][1:0][POSITION_BITS-1:0] slot_position;

  for (genvar track = 0; track < TRACKS; track++) begin : g_track
    logic [INDEX_BITS+1:0]         released_window;
    logic [1:0]                    released_transition;
    logic [1:0][INDEX_BITS-1:0]    released_index;
    logic [1:0]                    next_transition;
    logic [1:0]                    next_early;
    logic [1:0][POSITION_BITS-1:0] next_position;
    logic [1:0]                    shifted_transition;
    logic [1:0]                    shifted_early;
    logic [1:0]                    shifted_late;
    logic [1:0][POSITION_BITS-1:0] shifted_position;

    output_aligner #(
      .INDEX_BITS (INDEX_BITS)
    ) u_aligner (
      .clk         (clk),
      .rst_n       (rst_n),
      .stream_bits (stream_bits[8*track +: 8]),
      .cell_count  (count_stage[1]),
      .trim        (trims[wf_pkg::TRIM_BITS*track +: wf_pkg::TRIM_BITS]),
      .window      (released_window)
    );

    pattern_window #(
      .INDEX_BITS (INDEX_BITS)
    ) u_window (
      .clk        (clk),
      .rst_n      (rst_n),
      .cell_count (count_stage[1]),
      .window     (released_window),
      .transition (released_transition),
      .index      (released_index)
    );

    precompensation #(
      .ENTRIES    (PRECOMP_ENTRIES),
      .INDEX_BITS (INDEX_BITS)
    ) u_precompensation (
      .clk                (clk),
      .rst_n              (rst_n),
      .band               (band_stage[2]),
      .position           (position_stage[2]),
      .transition         (released_transition),
      .index              (released_index),
      .offsets            (tables[TABLE_BITS*track +: TABLE_BITS]),
      .next_transition    (next_transition),
      .next_early         (next_early),
      .next_position      (next_position),
      .shifted_transition (shifted_transition),
      .shifted_early      (shifted_early),
      .shifted_late       (shifted_late),
      .shifted_position   (shifted_position)
    );

    reslot u_reslot (
      .clk                (clk),
      .rst_n              (rst_n),
      .current_transition (shifted_transition),
      .current_early      (shifted_early),
      .current_late       (shifted_late),
      .current_position   (shifted_position),
      .next_transition    (next_transition),
      .next_early         (next_early),
      .next_position      (next_position),
      .slot_valid         (slot_valid[track]),
      .slot_position      (slot_position[track])
    );
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phy_slot <= '0;
    end else begin
      for (int track = 0; track < TRACKS; track++) begin
        for (int slot = 0; slot < 2; slot++) begin
          phy_slot[SLOT_BITS*(2*track + slot) +: SLOT_BITS] <= {slot_valid[track][slot], slot_position[track][slot]};
        end
      end
    end
  end

endmodule
