// Write-clock side of one track's elastic FIFO: SRAM read, capture register and a two-word bit buffer.
module elastic_fifo_read
  import elastic_fifo_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [POINTER_BITS-1:0] write_pointer_gray,  // host-clock domain
  output logic [POINTER_BITS-1:0] read_pointer_gray,
  output logic                    read_enable,
  output logic [7:0]              read_address,
  input  logic [31:0]             read_data,
  output logic [7:0]              stream_bits,
  input  logic [1:0]              stream_take,
  output logic                    primed,
  output logic                    low
);

  logic [POINTER_BITS-1:0] read_count_q;
  logic [POINTER_BITS-1:0] read_gray_q;
  logic                    read_enable_q;
  logic                    read_pending_q;
  logic                    capture_valid_q;
  logic [31:0]             capture_q;
  logic [31:0]             current_word_q;    // word being taken, zero when empty
  logic [31:0]             next_word_q;       // zero when empty
  logic                    current_valid_q;
  logic                    next_valid_q;
  logic [5:0]              pointer_base_q;    // bit pointer before the last take
  logic                    pointer_zero_q;    // the last take found the buffer empty
  logic                    pointer_stop_q;    // the last take found no next word
  logic [1:0]              take_q;
  logic [POINTER_BITS-1:0] sram_words_q;      // words in the SRAM, one cycle late on the write side
  logic                    primed_q;
  logic                    low_q;

  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-1:0] write_count;
  logic                    current_unfinished;
  logic [2:0]              words_buffered;
  logic                    read_start;
  logic [POINTER_BITS-1:0] read_count_next;
  logic [POINTER_BITS-1:0] words_held;
  logic [40:0]             window;            // the furthest visible bit is 33 + 7
  logic                    retire;
  logic [31:0]             incoming_word;
  logic [31:0]             current_word_next;
  logic [31:0]             next_word_next;
  logic                    current_valid_next;
  logic                    next_valid_next;
  logic [5:0]              pointer_sum;
  logic [5:0]              bit_pointer;       // next bit of the current word, 32 and 33 in the next word

  // WRITE POINTER CROSSING
  sync_2ff #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_pointer_gray),
    .q     (write_gray_sync)
  );

  assign write_count = gray_to_binary(write_gray_sync);

  // SRAM READ
  // A read starts only when the bit buffer will have room for its word as it leaves the capture register, so
  // that register never holds a word and loads B_DOUT on every edge.
  assign current_unfinished = current_valid_q & ~bit_pointer[5];
  assign words_buffered = 3'(read_pending_q)
                        + 3'(capture_valid_q)
                        + 3'(current_unfinished)
                        + 3'(next_valid_q);
  assign read_start = (write_gray_sync != read_gray_q) & ~read_enable_q & (words_buffered < 3'd2);
  assign read_count_next = read_count_q + POINTER_BITS'(read_enable_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      read_pending_q <= 1'b0;
      capture_valid_q <= 1'b0;
      read_count_q <= '0;
      read_gray_q <= '0;
    end else begin
      read_enable_q <= read_start;
      read_pending_q <= read_enable_q;
      capture_valid_q <= read_pending_q;
      read_count_q <= read_count_next;
      read_gray_q <= binary_to_gray(read_count_next);
    end
  end

  assign read_enable = read_enable_q;
  assign read_address = read_count_q[7:0];
  assign read_pointer_gray = read_gray_q;

  // CAPTURE
  // B_DOUT settles 0.85 ns before the edge at the slow corner, so this register has no reset, enable or other
  // logic in front of it.
  always_ff @(posedge clk) begin
    capture_q <= read_data;
  end

  // BIT BUFFER
  // A word taken in full leaves the buffer one cycle later, with the pointer still past its end (32 or 33) in
  // between.
  assign window = {next_word_q[8:0], current_word_q};
  assign stream_bits = 8'(window >> bit_pointer);

  assign retire = current_valid_q & bit_pointer[5];
  assign incoming_word = capture_q & {32{capture_valid_q}};

  // WORD MOVES
  always_comb begin
    current_word_next = current_word_q;
    next_word_next = next_word_q;
    current_valid_next = current_valid_q;
    next_valid_next = next_valid_q;
    if (!current_valid_q) begin
      current_word_next = incoming_word;
      current_valid_next = capture_valid_q;
    end else if (retire && next_valid_q) begin
      current_word_next = next_word_q;
      next_word_next = incoming_word;
      next_valid_next = capture_valid_q;
    end else if (retire) begin
      current_word_next = incoming_word;
      current_valid_next = capture_valid_q;
    end else if (!next_valid_q) begin
      next_word_next = incoming_word;
      next_valid_next = capture_valid_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_word_q <= '0;
      next_word_q <= '0;
      current_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
    end else begin
      current_word_q <= current_word_next;
      next_word_q <= next_word_next;
      current_valid_q <= current_valid_next;
      next_valid_q <= next_valid_next;
    end
  end

  // BIT POINTER
  // The take comes late in the cycle from the grid, so it is only registered here and added in the next cycle,
  // together with how the buffer stood when it was taken. Bits taken beyond the last held bit are padding: the
  // pointer then stops at the end of the word, or at 0 in an empty buffer, so a word that follows them starts at
  // its bit 0.
  assign pointer_sum = pointer_base_q + 6'(take_q);

  always_comb begin
    if (pointer_zero_q) begin
      bit_pointer = 6'd0;
    end else if (pointer_stop_q && pointer_sum[5]) begin
      bit_pointer = 6'd32;
    end else begin
      bit_pointer = pointer_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_base_q <= '0;
      pointer_zero_q <= 1'b0;
      pointer_stop_q <= 1'b0;
      take_q <= '0;
    end else begin
      pointer_base_q <= retire ? {1'b0, bit_pointer[4:0]} : bit_pointer;
      pointer_zero_q <= ~current_valid_q | (retire & ~next_valid_q);
      pointer_stop_q <= ~retire & ~next_valid_q;
      take_q <= stream_take;
    end
  end

  // LEVELS
  // Words held are those not yet taken in full: in the SRAM, on their way from it, or in the bit buffer. The SRAM
  // part is registered, which keeps the Gray decode and the late bit pointer in separate cycles.
  assign words_held = sram_words_q + POINTER_BITS'(words_buffered);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_words_q <= '0;
      primed_q <= 1'b0;
      low_q <= 1'b1;
    end else begin
      sram_words_q <= write_count - read_count_next;
      primed_q <= words_held >= POINTER_BITS'(START_LEVEL);
      low_q <= words_held < POINTER_BITS'(LOW_LEVEL);
    end
  end

  assign primed = primed_q;
  assign low = low_q;

endmodule
