// Pointer coding, occupancy levels and ingress margin of the elastic FIFOs.
package elastic_fifo_pkg;

  localparam int POINTER_BITS = wf_pkg::FIFO_ADDRESS_BITS + 1;

  // OCCUPANCY LEVELS
  localparam int START_LEVEL = 16;  // words held for track_primed
  localparam int LOW_LEVEL = 4;     // words held below which track_low is set

  // INGRESS MARGIN
  // A beat can reach the partition up to three cycles after the in_ready value it was sent on was at the port:
  // one register back at the west edge, the parser's output register, one register forward. Beats of one track
  // are at least two cycles apart, so those four cycles bring at most two beats.
  localparam int READY_LOOP_CYCLES = 3;
  localparam int READY_BEATS = (READY_LOOP_CYCLES + 2) / 2;
  localparam int READY_WORDS = 2 * READY_BEATS;

  // GRAY CODE
  function automatic logic [POINTER_BITS-1:0] binary_to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

endpackage
