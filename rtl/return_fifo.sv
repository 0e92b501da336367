// Return FIFO of configuration read replies, eight words with a registered output.
module return_fifo #(
  parameter int WIDTH = 20
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             open,           // asynchronous gate of the valid toward the receiver
  input  logic             reserve,        // read accepted, reply follows later
  output logic             full,           // eight replies held or in flight
  input  logic             push,
  input  logic             push_last,
  input  logic [WIDTH-1:0] push_data,
  output logic [WIDTH-1:0] m_axis_tdata,
  output logic             m_axis_tlast,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready
);

  localparam int WORDS = 8;
  localparam int ENTRIES = WORDS - 1;  // the output register holds the eighth word
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int CREDIT_BITS = $clog2(WORDS) + 1;

  logic [WIDTH:0]            entry_q [ENTRIES];
  logic [POINTER_BITS-1:0]   write_pointer_q;
  logic [POINTER_BITS-1:0]   read_pointer_q;
  logic [COUNT_BITS-1:0]     count_q;
  logic [CREDIT_BITS-1:0]    credits_q;
  logic                      valid_q;
  logic                      last_q;
  logic [WIDTH-1:0]          data_q;
  logic                      taken;
  logic                      pop;
  logic [WIDTH:0]            head;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(ENTRIES - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  assign taken = valid_q && open && m_axis_tready;
  assign pop = (!valid_q || taken) && (count_q != '0);

  // CREDITS
  // A credit is taken when the read is accepted and returned when its reply leaves, so replies
  // still in the read pipeline always find room.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_q <= '0;
    end else if (clear) begin
      credits_q <= '0;
    end else if (reserve && !taken) begin
      credits_q <= credits_q + 1'b1;
    end else if (taken && !reserve) begin
      credits_q <= credits_q - 1'b1;
    end
  end

  assign full = credits_q[CREDIT_BITS-1];

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_pointer_q] <= {push_last, push_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else if (clear) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= advance(write_pointer_q);
      end
      if (pop) begin
        read_pointer_q <= advance(read_pointer_q);
      end
      if (push && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // OUTPUT REGISTER
  // The head is selected by comparison, so the unused pointer value reads entry 0 and not an unknown.
  always_comb begin
    head = entry_q[0];
    for (int entry = 1; entry < ENTRIES; entry++) begin
      if (read_pointer_q == POINTER_BITS'(entry)) begin
        head = entry_q[entry];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      last_q <= 1'b0;
      data_q <= '0;
    end else if (clear) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= pop || (valid_q && !taken);
      if (pop) begin
        {last_q, data_q} <= head;
      end
    end
  end

  assign m_axis_tdata = data_q;
  assign m_axis_tlast = last_q;
  assign m_axis_tvalid = valid_q && open;

  // CHECKS
  no_reserve_when_full : assert property (@(posedge clk) disable iff (!rst_n || clear)
    !(reserve && full));
  no_push_without_room : assert property (@(posedge clk) disable iff (!rst_n || clear)
    !(push && !pop && (count_q == COUNT_BITS'(ENTRIES))));

endmodule
