// Reset synchronizer: asserts at once and releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // In test mode the tester drives the reset directly, so scan shift never disturbs it. A kit multiplexer keeps
  // the bypass free of glitches, which a mux built of gates could give the clears behind it.
  sg13g2_mux2_1 u_bypass (
    .X  (rst_n_out),
    .A0 (stage2_q),
    .A1 (rst_n_in),
    .S  (test_mode)
  );

endmodule
