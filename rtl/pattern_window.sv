// Transition bit and pattern index of the cells that the aligner releases on one track.
module pattern_window #(
  parameter int INDEX_BITS = 5
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [1:0]                 cell_count,    // stage 1
  input  logic [INDEX_BITS+1:0]      window,        // tape order from the MSB
  output logic [1:0]                 transition,    // stage 2
  output logic [1:0][INDEX_BITS-1:0] index
);

  localparam int BEFORE = (INDEX_BITS + 1) / 2;
  localparam int AFTER = INDEX_BITS / 2;
  localparam int WINDOW = INDEX_BITS + 2;

  logic [1:0]                 transition_next;
  logic [1:0][INDEX_BITS-1:0] index_next;

  // CELLS OF THE WINDOW
  // Cell c stands at WINDOW-1-BEFORE-c, with the bits before it above and its lookahead below it.
  always_comb begin
    for (int item = 0; item < 2; item++) begin
      transition_next[item] = window[WINDOW-1-BEFORE-item];
      index_next[item] = {window[WINDOW-1-item -: BEFORE], window[WINDOW-2-BEFORE-item -: AFTER]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transition <= '0;
      index <= '0;
    end else begin
      transition[0] <= transition_next[0] && (cell_count != 2'd0);
      transition[1] <= transition_next[1] && (cell_count == 2'd2);
      index <= index_next;
    end
  end

endmodule
