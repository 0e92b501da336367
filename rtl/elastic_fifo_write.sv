// Host-clock side of one track's elastic FIFO.
module elastic_fifo_write
  import elastic_fifo_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,               // reset of the write domain, on this clock
  input  logic                    flush_done,          // write-clock side out of reset, synchronized
  input  logic                    beat_valid,
  input  logic [31:0]             low_word,
  input  logic [31:0]             high_word,           // high word of the previous cycle's beat
  input  logic [POINTER_BITS-1:0] read_pointer_gray,   // write-clock domain
  output logic                    ready,
  output logic                    write_enable,
  output logic [7:0]              write_address,
  output logic [31:0]             write_data,
  output logic [POINTER_BITS-1:0] write_pointer_gray
);

  logic [POINTER_BITS-1:0] write_count_q;
  logic [POINTER_BITS-1:0] write_gray_q;
  logic                    high_pending_q;
  logic                    ready_q;

  logic [POINTER_BITS-1:0] read_gray_sync;
  logic [POINTER_BITS-1:0] read_count;
  logic [POINTER_BITS-1:0] write_count_next;
  logic [POINTER_BITS-1:0] reserved_next;
  logic [POINTER_BITS-1:0] used_next;
  logic                    room_next;

  // READ POINTER CROSSING
  sync_2ff #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_pointer_gray),
    .q     (read_gray_sync)
  );

  assign read_count = gray_to_binary(read_gray_sync);

  // SRAM PORT A
  assign write_enable = beat_valid | high_pending_q;
  assign write_address = write_count_q[7:0];
  assign write_data = high_pending_q ? high_word : low_word;

  // ROOM
  // Both words of a beat are counted from the cycle it arrives.
  assign write_count_next = write_count_q + POINTER_BITS'(write_enable);
  assign reserved_next = write_count_q + POINTER_BITS'(high_pending_q) + POINTER_BITS'({beat_valid, 1'b0});
  assign used_next = reserved_next - read_count;
  assign room_next = used_next <= POINTER_BITS'(wf_pkg::FIFO_DEPTH - READY_WORDS);

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count_q <= '0;
      write_gray_q <= '0;
      high_pending_q <= 1'b0;
      ready_q <= 1'b0;
    end else if (clear) begin
      write_count_q <= '0;
      write_gray_q <= '0;
      high_pending_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      write_count_q <= write_count_next;
      write_gray_q <= binary_to_gray(write_count_next);
      high_pending_q <= beat_valid;
      ready_q <= flush_done & room_next;
    end
  end

  assign ready = ready_q;
  assign write_pointer_gray = write_gray_q;

  // CHECKS
  no_write_when_full : assert property (@(posedge clk) disable iff (!rst_n || clear)
    write_enable |-> ((write_count_q - read_count) < POINTER_BITS'(wf_pkg::FIFO_DEPTH)));

endmodule
