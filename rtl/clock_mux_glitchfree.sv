// Glitch-free mux between the two write clocks.
module clock_mux_glitchfree (
  input  logic clk_a,
  input  logic clk_b,
  input  logic reset_a_n,     // either reset, released on clk_a
  input  logic reset_b_n,     // either reset, released on clk_b
  input  logic test_mode,
  input  logic scan_en,
  input  logic select,        // 0 side A, 1 side B
  input  logic clear_a,
  input  logic clear_b,
  input  logic reselect_a,
  input  logic reselect_b,
  output logic side_a_on,
  output logic side_b_on,
  output logic clk_out
);

  // SIDE RESETS
  // The watchdog's clear holds a side off without a clock. It is blocked in test mode, where the
  // tester owns every reset.
  logic side_reset_a_n;
  logic side_reset_b_n;

  assign side_reset_a_n = reset_a_n && (test_mode || !clear_a);
  assign side_reset_b_n = reset_b_n && (test_mode || !clear_b);

  // REQUESTS
  // A side may turn on only once the other side's enable is low.
  logic enable_a;
  logic enable_b;
  logic request_a;
  logic request_b;

  assign request_a = (!select || reselect_a) && !enable_b;
  assign request_b = (select || reselect_b) && !enable_a;

  // SIDE A
  logic request_a_sync;
  logic falling_clk_a;
  logic gated_a;

  sync_2ff #(
    .WIDTH(1)
  ) u_select_sync_a (
    .clk   (clk_a),
    .rst_n (side_reset_a_n),
    .d     (request_a),
    .q     (request_a_sync)
  );

  // Falling-edge enable
  sg13g2_inv_1 u_falling_a (
    .Y (falling_clk_a),
    .A (clk_a)
  );

  always_ff @(posedge falling_clk_a or negedge side_reset_a_n) begin
    if (!side_reset_a_n) begin
      enable_a <= 1'b0;
    end else begin
      enable_a <= request_a_sync;
    end
  end

  clock_gate u_gate_a (
    .clk       (clk_a),
    .enable    (enable_a),
    .scan_en   (scan_en),
    .gated_clk (gated_a)
  );

  // SIDE B
  logic request_b_sync;
  logic falling_clk_b;
  logic gated_b;

  sync_2ff #(
    .WIDTH(1)
  ) u_select_sync_b (
    .clk   (clk_b),
    .rst_n (side_reset_b_n),
    .d     (request_b),
    .q     (request_b_sync)
  );

  // Falling-edge enable
  sg13g2_inv_1 u_falling_b (
    .Y (falling_clk_b),
    .A (clk_b)
  );

  always_ff @(posedge falling_clk_b or negedge side_reset_b_n) begin
    if (!side_reset_b_n) begin
      enable_b <= 1'b0;
    end else begin
      enable_b <= request_b_sync;
    end
  end

  clock_gate u_gate_b (
    .clk       (clk_b),
    .enable    (enable_b),
    .scan_en   (scan_en),
    .gated_clk (gated_b)
  );

  // OUTPUT
  sg13g2_or2_2 u_or (
    .X (clk_out),
    .A (gated_a),
    .B (gated_b)
  );

  assign side_a_on = enable_a;
  assign side_b_on = enable_b;

endmodule
