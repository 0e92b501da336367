// Forwarded clock driver at the east edge: the write clock inverted by one kit cell.
module forward_clock (
  input  logic clk,
  output logic forwarded_clk
);

  sg13g2_inv_4 u_cell (
    .Y (forwarded_clk),
    .A (clk)
  );

endmodule
