// Test clock mux from the kit: the scan clock replaces the functional clock in test mode.
module clock_test_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic muxed_clk
);

  sg13g2_mux2_2 u_cell (
    .X  (muxed_clk),
    .A0 (clk),
    .A1 (scan_clk),
    .S  (test_mode)
  );

endmodule
