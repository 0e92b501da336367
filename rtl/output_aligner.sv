// Trim delay of one track, counted in bit cells and kept as the cells' data bits.
module output_aligner #(
  parameter int INDEX_BITS = 5
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [7:0]                    stream_bits,   // cycle 0, bit 0 is the next cell
  input  logic [1:0]                    cell_count,    // stage 1
  input  logic [wf_pkg::TRIM_BITS-1:0]  trim,
  output logic [INDEX_BITS+1:0]         window         // cycle 2, released cells and their neighbours
);

  localparam int BEFORE = (INDEX_BITS + 1) / 2;
  localparam int AFTER = INDEX_BITS / 2;
  localparam int LOOKAHEAD = AFTER + 2;
  localparam int WINDOW = BEFORE + LOOKAHEAD;
  localparam int LINE_BITS = (1 << wf_pkg::TRIM_BITS) - 1 + BEFORE;
  localparam int SEQUENCE_BITS = LINE_BITS + LOOKAHEAD;

  logic [LOOKAHEAD-1:0]     lookahead;        // tape order, the next cell at the MSB
  logic [LOOKAHEAD-1:0]     lookahead_stage [2];
  logic [LINE_BITS-1:0]     line;             // bits taken before this cycle, the newest at the LSB
  logic [SEQUENCE_BITS-1:0] sequence_bits;
  logic [wf_pkg::TRIM_BITS:0] delay;

  // CELLS TAKEN AND LOOKAHEAD, STAGES 0 AND 1
  always_comb begin
    for (int bit_number = 0; bit_number < LOOKAHEAD; bit_number++) begin
      lookahead[LOOKAHEAD-1-bit_number] = stream_bits[bit_number];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookahead_stage[0] <= '0;
      lookahead_stage[1] <= '0;
    end else begin
      lookahead_stage[0] <= lookahead;
      lookahead_stage[1] <= lookahead_stage[0];
    end
  end

  // LINE SHIFT BY THE CELL COUNT
  assign sequence_bits = {line, lookahead_stage[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else begin
      case (cell_count)
        2'd1: line <= sequence_bits[LOOKAHEAD-1 +: LINE_BITS];
        2'd2: line <= sequence_bits[LOOKAHEAD-2 +: LINE_BITS];
        default: line <= line;
      endcase
    end
  end

  // RELEASE
  // The window of the cells taken in this cycle, moved back by trim cells.
  assign delay = {1'b0, trim};
  assign window = sequence_bits[delay +: WINDOW];

endmodule
