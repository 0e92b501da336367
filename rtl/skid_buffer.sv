// Two-entry skid buffer with a registered ready toward the sender.
module skid_buffer #(
  parameter int WIDTH = 70
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,         // sender may be accepted from the next cycle
  input  logic             open,           // asynchronous gate of the sender's ready
  input  logic             s_valid,
  output logic             s_ready,
  input  logic [WIDTH-1:0] s_data,
  output logic             m_valid,
  output logic             m_spare_valid,
  input  logic             m_ready,
  output logic [WIDTH-1:0] m_data
);

  logic             ready_q;
  logic             head_valid_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] head_data_q;
  logic [WIDTH-1:0] spare_data_q;
  logic             accept;
  logic             head_free;
  logic             spare_valid_next;

  assign accept = s_valid && ready_q && open;
  assign head_free = !head_valid_q || m_ready;

  // OCCUPANCY
  // The sender sees ready one cycle late, so a beat accepted while the head waits goes to the spare entry.
  assign spare_valid_next = head_free ? 1'b0 : (spare_valid_q || accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      ready_q <= enable && !spare_valid_next;
      spare_valid_q <= spare_valid_next;
      if (head_free) begin
        head_valid_q <= spare_valid_q || accept;
      end
    end
  end

  // PAYLOAD
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data_q <= spare_valid_q ? spare_data_q : s_data;
    end
    if (!spare_valid_q) begin
      spare_data_q <= s_data;
    end
  end

  assign s_ready = ready_q && open;
  assign m_valid = head_valid_q;
  assign m_spare_valid = spare_valid_q;
  assign m_data = head_data_q;

endmodule
