// Re-slotting of shifted transitions that leave their cycle, for one track.
module reslot (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [1:0]                             current_transition,  // stage 3, cycle n
  input  logic [1:0]                             current_early,
  input  logic [1:0]                             current_late,
  input  logic [1:0][wf_pkg::POSITION_BITS-1:0]  current_position,
  input  logic [1:0]                             next_transition,     // cycle n+1, from the table read
  input  logic [1:0]                             next_early,
  input  logic [1:0][wf_pkg::POSITION_BITS-1:0]  next_position,
  output logic [1:0]                             slot_valid,          // stage 4
  output logic [1:0][wf_pkg::POSITION_BITS-1:0]  slot_position
);

  localparam int POSITION_BITS = wf_pkg::POSITION_BITS;
  localparam logic [POSITION_BITS-1:0] FIRST_POSITION = '0;
  localparam logic [POSITION_BITS-1:0] LAST_POSITION = '1;

  logic                     carry_valid;      // late transition of cycle n-1 moved into n
  logic [POSITION_BITS-1:0] carry_position;
  logic                     early_taken;      // early transition of n already moved into n-1

  logic [1:0] first;
  logic [1:0] last;
  logic [1:0] early;
  logic [1:0] late;
  logic       room_next;
  logic       room_here;
  logic       late_moves;
  logic       next_first_early;
  logic [POSITION_BITS-1:0] next_first_position;
  logic       early_arrives;

  logic [3:0]                    candidate_valid;
  logic [3:0][POSITION_BITS-1:0] candidate_position;
  logic [1:0]                    slot_valid_next;
  logic [1:0][POSITION_BITS-1:0] slot_position_next;
  logic [1:0]                    filled;

  // OWN TRANSITIONS OF CYCLE n
  assign first[0] = current_transition[0];
  assign first[1] = current_transition[1] && !current_transition[0];
  assign last[1] = current_transition[1];
  assign last[0] = current_transition[0] && !current_transition[1];
  assign early = first & current_early;
  assign late = last & current_late;

  // BOUNDARY WITH CYCLE n+1
  // Cycle n+1 comes straight from the stage 3 table read, not from a register, to keep the latency at six cycles.
  // Own transitions count whether or not they move, and an early transition of n+1 also counts the carry from n-1.
  assign room_next = !(next_transition[0] && next_transition[1]);
  assign late_moves = (late != '0) && room_next;
  assign room_here = !((current_transition[0] && current_transition[1])
                       || (carry_valid && (current_transition != '0)));
  assign next_first_early = next_transition[0] ? next_early[0] : (next_transition[1] && next_early[1]);
  assign next_first_position = next_transition[0] ? next_position[0] : next_position[1];
  assign early_arrives = next_first_early && room_here;

  // CANDIDATES IN TIME ORDER
  always_comb begin
    candidate_valid[0] = carry_valid;
    candidate_position[0] = carry_position;
    for (int item = 0; item < 2; item++) begin
      candidate_valid[item + 1] = current_transition[item]
                                  && !(early[item] && early_taken)
                                  && !(late[item] && room_next);
      if (current_early[item]) begin
        candidate_position[item + 1] = FIRST_POSITION;
      end else if (current_late[item]) begin
        candidate_position[item + 1] = LAST_POSITION;
      end else begin
        candidate_position[item + 1] = current_position[item];
      end
    end
    candidate_valid[3] = early_arrives;
    candidate_position[3] = next_first_position;
  end

  // SLOTS FILLED IN TIME ORDER
  always_comb begin
    slot_valid_next = '0;
    slot_position_next = '0;
    filled = '0;
    for (int candidate = 0; candidate < 4; candidate++) begin
      if (candidate_valid[candidate] && (filled < 2'd2)) begin
        slot_valid_next[filled[0]] = 1'b1;
        slot_position_next[filled[0]] = candidate_position[candidate];
        filled = filled + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_position <= '0;
      carry_valid <= 1'b0;
      carry_position <= '0;
      early_taken <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      slot_position <= slot_position_next;
      carry_valid <= late_moves;
      carry_position <= current_transition[1] ? current_position[1] : current_position[0];
      early_taken <= early_arrives;
    end
  end

endmodule
