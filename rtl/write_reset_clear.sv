// Synchronous clear of host-clock registers on a reset of the write domain.
module write_reset_clear (
  input  logic clk,
  input  logic rst_n,
  input  logic write_rst_n,
  output logic clear
);

  logic       write_rst_seen_n;
  logic [1:0] hold_q;

  sync_2ff #(
    .WIDTH(1)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_rst_n),
    .q     (write_rst_seen_n)
  );

  // The clear outlasts the synchronized reset by two cycles, so that a toggle crossing that the same
  // reset empties on the write side has settled on this side before the clear ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= '0;
    end else begin
      hold_q <= {hold_q[0], write_rst_seen_n};
    end
  end

  assign clear = !(write_rst_seen_n && hold_q[0] && hold_q[1]);

endmodule
