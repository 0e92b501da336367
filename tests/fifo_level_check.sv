// Bound to every partition in the extra cases of release 4.0. While the full_fifo case holds the write
// clock stopped no word is read. Each track's in_ready must then stay high while at most FULL_WORDS
// words have reached it, fall within READY_LAG_CYCLES host cycles of the beat that passes them, and no
// beat may reach a track whose FIFO_WORDS are taken. Each rule is reported once a track.
module fifo_level_check (
  input logic       host_clk,
  input logic       in_valid,
  input logic [1:0] in_track,
  input logic [3:0] in_ready
);

  import steering_bench::*;

  int beats[4];
  int since_full[4];
  bit fallen[4];
  bit [2:0] reported[4];
  bit armed_q = 0;

  always @(posedge host_clk) begin
    if (fill_armed && !armed_q) begin
      foreach (beats[j]) begin
        beats[j] = 0;
        since_full[j] = 0;
        fallen[j] = 0;
        reported[j] = '0;
      end
    end
    if (fill_armed && armed_q) begin
      foreach (beats[j]) begin
        if (beats[j] < FULL_BEATS && in_ready[j] !== 1'b1 && !reported[j][0]) begin
          reported[j][0] = 1;
          $error("fifo level %m: track %0d in_ready low at %0d words, high up to %0d", j, 2 * beats[j], FULL_WORDS);
        end
        if (beats[j] >= FULL_BEATS) begin
          since_full[j]++;
          if (in_ready[j] === 1'b0 && !fallen[j]) begin
            fallen[j] = 1;
            fill_falls++;
            $display("fifo level %m: track %0d in_ready fell %0d host cycles after beat %0d (%0d words)", j,
                     since_full[j], beats[j], 2 * beats[j]);
          end
          if (in_ready[j] !== 1'b0 && since_full[j] > READY_LAG_CYCLES && !reported[j][1]) begin
            reported[j][1] = 1;
            $error("fifo level %m: track %0d in_ready high %0d host cycles after beat %0d (%0d words)", j,
                   since_full[j], beats[j], 2 * beats[j]);
          end
        end
      end
      if (in_valid === 1'b1) begin
        if (2 * beats[in_track] >= FIFO_WORDS && !reported[in_track][2]) begin
          reported[in_track][2] = 1;
          $error("fifo level %m: beat %0d for track %0d with its FIFO full", beats[in_track] + 1, in_track);
        end
        beats[in_track]++;
      end
    end
    armed_q <= fill_armed;
  end

endmodule

bind track_partition fifo_level_check u_fifo_level_check (
  .host_clk (host_clk),
  .in_valid (in_valid),
  .in_track (in_track),
  .in_ready (in_ready)
);
