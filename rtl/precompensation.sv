// Precompensation offset lookup and shift of the released transitions of one track.
module precompensation #(
  parameter int ENTRIES = 32,
  parameter int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         band,             // stage 2
  input  logic [1:0][wf_pkg::POSITION_BITS-1:0]        position,
  input  logic [1:0]                                   transition,
  input  logic [1:0][INDEX_BITS-1:0]                   index,
  input  logic [1:0][ENTRIES-1:0][wf_pkg::OFFSET_BITS-1:0] offsets,      // band, entry
  output logic [1:0]                                   next_transition,  // this cycle, for the re-slot lookahead
  output logic [1:0]                                   next_early,
  output logic [1:0][wf_pkg::POSITION_BITS-1:0]        next_position,
  output logic [1:0]                                   shifted_transition,  // stage 3
  output logic [1:0]                                   shifted_early,
  output logic [1:0]                                   shifted_late,
  output logic [1:0][wf_pkg::POSITION_BITS-1:0]        shifted_position
);

  localparam int POSITION_BITS = wf_pkg::POSITION_BITS;
  localparam int SUM_BITS = POSITION_BITS + 2;

  logic [1:0][wf_pkg::OFFSET_BITS-1:0] offset;
  logic [1:0][SUM_BITS-1:0]            offset_extended;
  logic [1:0][SUM_BITS-1:0]            sum;     // signed, -16 to 78
  logic [1:0]                          next_late;

  // TABLE READ AND SHIFT
  // Shifted positions are kept modulo 64 with early and late flags, so a move to a neighbouring cycle needs no add.
  always_comb begin
    for (int item = 0; item < 2; item++) begin
      offset[item] = offsets[band][index[item]];
      offset_extended[item] = SUM_BITS'(signed'(offset[item]));
      sum[item] = SUM_BITS'(position[item]) + offset_extended[item];
      next_early[item] = sum[item][SUM_BITS-1];
      next_late[item] = !sum[item][SUM_BITS-1] && sum[item][POSITION_BITS];
      next_position[item] = sum[item][POSITION_BITS-1:0];
    end
  end

  assign next_transition = transition;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted_transition <= '0;
      shifted_early <= '0;
      shifted_late <= '0;
      shifted_position <= '0;
    end else begin
      shifted_transition <= next_transition;
      shifted_early <= next_early;
      shifted_late <= next_late;
      shifted_position <= next_position;
    end
  end

endmodule
