// Phase accumulator of the cell grid shared by the tracks of a partition.
module grid_accumulator (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [wf_pkg::RATIO_BITS-1:0]       ratio,
  input  logic                                run,
  output logic [1:0]                          cell_count,
  output logic [1:0][wf_pkg::POSITION_BITS-1:0] position,
  output logic [wf_pkg::RATIO_BITS-1:0]       phase       // start of the next cell, in cycles from this one
);

  localparam int RATIO_BITS = wf_pkg::RATIO_BITS;
  localparam int FRACTION_BITS = 16;
  localparam logic [RATIO_BITS-1:0] ONE_CYCLE = RATIO_BITS'(1) << FRACTION_BITS;

  logic [RATIO_BITS:0]   phase_after_one;
  logic [RATIO_BITS-1:0] phase_after_two;   // modulo 16, exact when two cells start
  logic                  first_starts;
  logic                  second_starts;
  logic [RATIO_BITS-1:0] step_none;
  logic [RATIO_BITS-1:0] step_one;
  logic [RATIO_BITS-1:0] step_two;
  logic [RATIO_BITS-1:0] phase_next;

  // CELLS OF THIS CYCLE
  assign phase_after_one = {1'b0, phase} + {1'b0, ratio};
  assign phase_after_two = phase + {ratio[RATIO_BITS-2:0], 1'b0};
  assign first_starts = run && (phase[RATIO_BITS-1:FRACTION_BITS] == '0);
  assign second_starts = first_starts && (phase_after_one[RATIO_BITS:FRACTION_BITS] == '0);

  always_comb begin
    cell_count = 2'd0;
    if (second_starts) begin
      cell_count = 2'd2;
    end else if (first_starts) begin
      cell_count = 2'd1;
    end
  end

  assign position[0] = phase[FRACTION_BITS-1 -: wf_pkg::POSITION_BITS];
  assign position[1] = phase_after_one[FRACTION_BITS-1 -: wf_pkg::POSITION_BITS];

  // NEXT PHASE
  assign step_none = phase - ONE_CYCLE;
  assign step_one = phase_after_one[RATIO_BITS-1:0] - ONE_CYCLE;
  assign step_two = phase_after_two - ONE_CYCLE;

  always_comb begin
    phase_next = step_none;
    if (second_starts) begin
      phase_next = step_two;
    end else if (first_starts) begin
      phase_next = step_one;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= wf_pkg::PHASE_START;
    end else if (run) begin
      phase <= phase_next;
    end else if (ratio == wf_pkg::RATIO_PHASE_RESET) begin
      phase <= wf_pkg::PHASE_START;
    end
  end

endmodule
