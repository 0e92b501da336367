`timescale 1ns/1ps

module reset_state_tb;

  localparam real HOST_PERIOD = 8.0;
  localparam real PERIOD_A = 7.272;
  localparam real PERIOD_B = 10.0;
  localparam real PERIOD_SCAN = 40.0;
  localparam real RESET_NS = 30.0;           // minimum length of either reset
  localparam real SETTLE_NS = 120.0;         // write domain leaves reset about 47 ns after release
  localparam real WATCH_NS = 600.0;
  localparam real SAMPLE_NS = 0.25;
  localparam int MIN_CLOCK_EDGES = 40;       // forwarded clock edges expected in the watch window
  localparam real TIMEOUT_NS = 5000.0;
  localparam int REPORT_LIMIT = 10;

  // CLOCKS AND RESETS
  logic host_clk = 1'b0;
  logic wclk_a = 1'b0;
  logic wclk_b = 1'b0;
  logic scan_clk = 1'b0;
  logic host_rst_n = 1'b0;
  logic wclk_rst_n = 1'b0;

  real host_phase;
  real phase_a;
  real phase_b;
  real host_release;
  real write_release;
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    host_phase = $urandom_range(0, 7999) / 1000.0;
    phase_a = $urandom_range(0, 7271) / 1000.0;
    phase_b = $urandom_range(0, 9999) / 1000.0;
    host_release = RESET_NS + $urandom_range(0, 20000) / 1000.0;
    write_release = RESET_NS + $urandom_range(0, 20000) / 1000.0;
  end

  initial begin
    #(host_phase);
    forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
  end

  initial begin
    #(phase_a);
    forever #(PERIOD_A / 2.0) wclk_a = ~wclk_a;
  end

  initial begin
    #(phase_b);
    forever #(PERIOD_B / 2.0) wclk_b = ~wclk_b;
  end

  initial forever #(PERIOD_SCAN / 2.0) scan_clk = ~scan_clk;

  // Both resets are asserted from time zero, so every register starts unknown,
  // and are released in a random order at or above their minimum length.
  initial begin
    #(host_release);
    host_rst_n = 1'b1;
  end

  initial begin
    #(write_release);
    wclk_rst_n = 1'b1;
  end

  // DESIGN
  logic [63:0] s_axis_tdata = '0;
  logic [3:0] s_axis_tdest = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [55:0] phy_slot [4];
  logic [3:0] phy_fwd_clk;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [wf_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [wf_pkg::SCAN_CHAINS-1:0] scan_out;

  write_formatter dut (
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .phy0_slot     (phy_slot[0]),
    .phy1_slot     (phy_slot[1]),
    .phy2_slot     (phy_slot[2]),
    .phy3_slot     (phy_slot[3]),
    .phy0_fwd_clk  (phy_fwd_clk[0]),
    .phy1_fwd_clk  (phy_fwd_clk[1]),
    .phy2_fwd_clk  (phy_fwd_clk[2]),
    .phy3_fwd_clk  (phy_fwd_clk[3]),
    .host_clk      (host_clk),
    .wclk_a        (wclk_a),
    .wclk_b        (wclk_b),
    .scan_clk      (scan_clk),
    .host_rst_n    (host_rst_n),
    .wclk_rst_n    (wclk_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHECKS
  int samples = 0;
  int unknowns = 0;
  int rising [4];
  int falling [4];
  logic [3:0] previous_clock;

  function automatic bit known(input logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  task automatic report(input string name, input logic value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("unknown %s = %b at %0.3f ns", name, value, $realtime);
  endtask

  task automatic sample();
    samples++;
    if (!known(s_axis_tready))
      report("s_axis_tready", s_axis_tready);
    if (!known(m_axis_tvalid))
      report("m_axis_tvalid", m_axis_tvalid);
    if (!known(m_axis_tlast))
      report("m_axis_tlast", m_axis_tlast);
    if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
      report("m_axis_tdata with m_axis_tvalid", 1'bx);
    for (int k = 0; k < 4; k++) begin
      for (int slot = 0; slot < 8; slot++) begin
        logic valid;
        valid = phy_slot[k][7 * slot + 6];
        if (!known(valid))
          report($sformatf("phy%0d_slot[%0d]", k, 7 * slot + 6), valid);
        else if (valid && $isunknown(phy_slot[k][7 * slot +: 6]))
          report($sformatf("phy%0d_slot[%0d:%0d] with its valid", k, 7 * slot + 5, 7 * slot), 1'bx);
      end
      if (!known(phy_fwd_clk[k]))
        report($sformatf("phy%0d_fwd_clk", k), phy_fwd_clk[k]);
      else if (previous_clock[k] === 1'b0 && phy_fwd_clk[k] === 1'b1)
        rising[k]++;
      else if (previous_clock[k] === 1'b1 && phy_fwd_clk[k] === 1'b0)
        falling[k]++;
    end
    previous_clock = phy_fwd_clk;
  endtask

  initial begin
    real release_ns;
    int stopped;

    #0;
    release_ns = host_release > write_release ? host_release : write_release;
    #(release_ns + SETTLE_NS);
    previous_clock = phy_fwd_clk;
    repeat (int'(WATCH_NS / SAMPLE_NS)) begin
      #(SAMPLE_NS);
      sample();
    end

    stopped = 0;
    for (int k = 0; k < 4; k++) begin
      if (rising[k] < MIN_CLOCK_EDGES / 2 || falling[k] < MIN_CLOCK_EDGES / 2) begin
        stopped++;
        $display("phy%0d_fwd_clk made %0d rising and %0d falling edges", k, rising[k], falling[k]);
      end
    end

    if (unknowns == 0 && stopped == 0) begin
      $display("RESET STATE PASS: 0 unknown control outputs in %0d samples, forwarded clocks running, seed %0d",
               samples, seed);
    end else begin
      $display("RESET STATE FAIL: %0d unknown control outputs in %0d samples, %0d forwarded clocks stopped, seed %0d",
               unknowns, samples, stopped, seed);
      $error("unknown or stopped control outputs after reset");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(TIMEOUT_NS);
    $display("RESET STATE FAIL: no verdict after %0.0f ns, seed %0d", TIMEOUT_NS, seed);
    $fatal(1, "watchdog");
  end

endmodule
