// Bound to every partition in the extra cases of release 4.0. Every in_ready bit is low at once with the host
// reset. A reset of the write domain alone clears the FIFO write sides on the host clock, through the two flops
// of the flush synchronizer and the ready register, so in_ready may stay high at the first three host edges
// after its fall and must be low from the fourth edge on while it lasts. The four tracks of a partition leave
// the flush that follows together. Resets are judged from the second power-on pulse on, as at the ports. An
// edge in the same instant as a reset's fall is left out, because the simulator may show the clock first.
module ready_reset_check (
  input logic       host_clk,
  input logic       host_rst_n,
  input logic       wclk_rst_n,
  input logic [3:0] in_ready
);

  localparam int CLEAR_EDGE = 4;             // first host edge after the write reset's fall with in_ready low

  logic resets_n;
  int pulses = 0;
  int judged = 0;
  int bounded = 0;                           // write resets alone that lasted to the clear edge
  int write_edges = 0;
  bit flushing = 0;
  bit [2:0] reported = '0;
  realtime host_fell = 0;
  realtime write_fell = 0;

  assign resets_n = host_rst_n & wclk_rst_n;

  always @(negedge resets_n) pulses++;

  always @(negedge host_rst_n) host_fell = $realtime;

  // host edges since the write reset's fall, counted on while it lasts and after
  always @(negedge wclk_rst_n) begin
    write_fell = $realtime;
    write_edges = 0;
  end

  // judged a picosecond after the edge, once every event of the edge's instant is known
  always @(posedge host_clk) begin
    logic [3:0] ready;
    logic host_n;
    logic write_n;
    realtime edge_time;
    ready = in_ready;
    host_n = host_rst_n;
    write_n = wclk_rst_n;
    edge_time = $realtime;
    #0.001;
    if (write_fell < edge_time) write_edges++;
    if (pulses >= 2) begin

      // host reset
      if (host_n !== 1'b1) begin
        if (ready !== 4'b0000 && host_fell < edge_time && !reported[0]) begin
          reported[0] = 1;
          $error("ready reset %m: in_ready %b is high during a host reset", ready);
        end
        flushing = 1;
      end

      // write reset alone
      else if (write_n !== 1'b1) begin
        if (write_edges == CLEAR_EDGE) bounded++;
        if (ready !== 4'b0000 && write_edges >= CLEAR_EDGE && !reported[1]) begin
          reported[1] = 1;
          $error("ready reset %m: in_ready %b is high at host edge %0d of a reset of the write domain", ready,
                 write_edges);
        end
        flushing = 1;
      end

      // Leaving the flush. After a short reset of the write domain, the edges ahead of the clear still show
      // in_ready as it was, so they are not taken for the end of the flush.
      else if (flushing && ready !== 4'b0000 && write_edges >= CLEAR_EDGE) begin
        if (ready !== 4'b1111 && !reported[2]) begin
          reported[2] = 1;
          $error("ready reset %m: in_ready %b, the tracks of a partition leave the flush apart", ready);
        end
        flushing = 0;
        judged++;
      end
    end
  end

  final $display("ready reset %m: %0d resets judged, %0d of the write domain alone up to host edge %0d", judged,
                 bounded, CLEAR_EDGE);

endmodule

bind track_partition ready_reset_check u_ready_reset_check (
  .host_clk   (host_clk),
  .host_rst_n (host_rst_n),
  .wclk_rst_n (wclk_rst_n),
  .in_ready   (in_ready)
);
