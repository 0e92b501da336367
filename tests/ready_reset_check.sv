// Bound to every partition in the extra cases of release 4.0. Every in_ready bit is low while either
// reset lasts, and the four tracks of a partition leave the flush that follows together, because both
// FIFO sides of every track see the same synchronized resets. Resets are judged from the second
// power-on pulse on, as at the ports. An edge in the same instant as the reset's fall is left out,
// because the simulator may show the clock before the clear.
module ready_reset_check (
  input logic       host_clk,
  input logic       host_rst_n,
  input logic       wclk_rst_n,
  input logic [3:0] in_ready
);

  logic resets_n;
  int pulses = 0;
  int judged = 0;
  bit flushing = 0;
  bit [1:0] reported = '0;
  realtime fell = 0;

  assign resets_n = host_rst_n & wclk_rst_n;

  always @(negedge resets_n) pulses++;

  always @(negedge host_rst_n or negedge wclk_rst_n) fell = $realtime;

  // judged a picosecond after the edge, once every event of the edge's instant is known
  always @(posedge host_clk) begin
    logic [3:0] ready;
    logic reset_n;
    realtime edge_time;
    ready = in_ready;
    reset_n = resets_n;
    edge_time = $realtime;
    #0.001;
    if (pulses >= 2) begin
      if (reset_n !== 1'b1) begin
        if (ready !== 4'b0000 && fell < edge_time && !reported[0]) begin
          reported[0] = 1;
          $error("ready reset %m: in_ready %b is high during a reset", ready);
        end
        flushing = 1;
      end
      else if (flushing && ready !== 4'b0000) begin
        if (ready !== 4'b1111 && !reported[1]) begin
          reported[1] = 1;
          $error("ready reset %m: in_ready %b, the tracks of a partition leave the flush apart", ready);
        end
        flushing = 0;
        judged++;
      end
    end
  end

  final $display("ready reset %m: %0d resets judged", judged);

endmodule

bind track_partition ready_reset_check u_ready_reset_check (
  .host_clk   (host_clk),
  .host_rst_n (host_rst_n),
  .wclk_rst_n (wclk_rst_n),
  .in_ready   (in_ready)
);
