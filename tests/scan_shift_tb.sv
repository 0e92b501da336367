`timescale 1ns/1ps

module scan_shift_tb;

  parameter string LEVEL = "track_partition";
  parameter int CHAINS = 4;

  localparam real PERIOD = 40.0;             // scan_clk
  localparam int COMPARE_BITS = 128;
  localparam int MAX_LENGTH = 1000;
  localparam int REPORT_LIMIT = 4;

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest = 0;
  int flops = 0;
  int missing = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("no usable length for chain %0d", chain);
        missing++;
        length[chain] = 1;
      end
      flops += length[chain];
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // STIMULUS
  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic reset_n = 1'b1;

  // The scan clock runs every clock tree in shift, so it stands in for each
  // functional clock of the level.
  generate
    if (LEVEL == "track_partition") begin : g_partition
      logic [55:0] phy_slot;
      logic phy_fwd_clk;
      logic [3:0] in_ready;
      logic [31:0] cfg_rdata;
      logic [3:0] track_primed;
      logic [3:0] track_low;

      track_partition dut (
        .in_valid     (1'b0),
        .in_track     (2'b0),
        .in_data      (64'b0),
        .in_ready     (in_ready),
        .cfg_valid    (1'b0),
        .cfg_write    (1'b0),
        .cfg_track    (2'b0),
        .cfg_address  (8'b0),
        .cfg_wdata    (32'b0),
        .cfg_rdata    (cfg_rdata),
        .seq_ratio    (20'b0),
        .seq_band     (1'b0),
        .seq_run      (1'b0),
        .track_primed (track_primed),
        .track_low    (track_low),
        .phy_slot     (phy_slot),
        .phy_fwd_clk  (phy_fwd_clk),
        .host_clk     (shift_clk),
        .wclk         (shift_clk),
        .host_rst_n   (reset_n),
        .wclk_rst_n   (reset_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
      );
    end else begin : g_top
      logic s_axis_tready;
      logic [31:0] m_axis_tdata;
      logic m_axis_tlast;
      logic m_axis_tvalid;
      logic [55:0] phy_slot [4];
      logic [3:0] phy_fwd_clk;

      write_formatter dut (
        .s_axis_tdata  (64'b0),
        .s_axis_tdest  (4'b0),
        .s_axis_tuser  (1'b0),
        .s_axis_tlast  (1'b0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b0),
        .phy0_slot     (phy_slot[0]),
        .phy1_slot     (phy_slot[1]),
        .phy2_slot     (phy_slot[2]),
        .phy3_slot     (phy_slot[3]),
        .phy0_fwd_clk  (phy_fwd_clk[0]),
        .phy1_fwd_clk  (phy_fwd_clk[1]),
        .phy2_fwd_clk  (phy_fwd_clk[2]),
        .phy3_fwd_clk  (phy_fwd_clk[3]),
        .host_clk      (1'b0),
        .wclk_a        (1'b0),
        .wclk_b        (1'b0),
        .scan_clk      (shift_clk),
        .host_rst_n    (reset_n),
        .wclk_rst_n    (reset_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
      );
    end
  endgenerate

  // SHIFT AND COMPARE
  // A bit shifted in before rising edge n leaves a chain of length L after
  // edge n + L - 1, and is sampled at the falling edge that follows.
  logic sent [CHAINS][$];
  logic received [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int seed = 1;

  // The length that the chain shows instead, where one fits every bit.
  function automatic string shift_seen(int chain);
    for (int seen = 1; seen <= MAX_LENGTH; seen++) begin
      bit fits;
      fits = received[chain].size() > seen + COMPARE_BITS / 2;
      for (int n = seen - 1; fits && n < received[chain].size(); n++)
        fits = received[chain][n] === sent[chain][n + 1 - seen];
      if (fits)
        return $sformatf(", as a chain of %0d", seen);
    end
    return "";
  endfunction

  initial begin
    int cycles;
    int failed;

    void'($value$plusargs("seed=%d", seed));
    #1;
    cycles = longest + COMPARE_BITS;
    for (int n = 0; n < cycles; n++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic bit_in;
        bit_in = $urandom_range(0, 1);
        sent[chain].push_back(bit_in);
        scan_in[chain] = bit_in;
      end
      #(PERIOD / 2.0 - 1.0);
      shift_clk = 1'b1;
      #(PERIOD / 2.0);
      shift_clk = 1'b0;
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int age;
        received[chain].push_back(scan_out[chain]);
        age = n + 1 - length[chain];
        if (age >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== sent[chain][age]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT)
              $display("chain %0d: scan_out %b after %0d shifts, expected %b", chain, scan_out[chain], n + 1,
                       sent[chain][age]);
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        failed++;
        $display("chain %0d of %0d flip-flops: %0d of %0d bits wrong%s", chain, length[chain], mismatches[chain],
                 compared[chain], shift_seen(chain));
      end
    end

    if (failed == 0 && missing == 0) begin
      $display("SCAN SHIFT PASS: %0d chains of %0d flip-flops in all, at least %0d bits compared at each scan_out, %s",
               CHAINS, flops, COMPARE_BITS, LEVEL);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains wrong, %0d without a length, %s", failed, CHAINS, missing, LEVEL);
      $error("scan shift");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #((MAX_LENGTH + COMPARE_BITS + 10) * PERIOD);
    $display("SCAN SHIFT FAIL: no verdict in time, %s", LEVEL);
    $fatal(1, "watchdog");
  end

endmodule
