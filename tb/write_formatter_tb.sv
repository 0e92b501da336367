`timescale 1ns/1ps

module write_formatter_tb;

  import wf_model::*;
  import wf_bench::*;

  formatter_bench bench;

  // PORTS
  logic host_clk = 0;
  logic wclk_a = 0;
  logic wclk_b = 0;
  logic scan_clk = 0;
  logic host_rst_n = 1;
  logic wclk_rst_n = 1;
  bit wclk_b_enable = 1;
  logic [63:0] s_axis_tdata = '0;
  logic [3:0] s_axis_tdest = '0;
  logic s_axis_tuser = 0;
  logic s_axis_tlast = 0;
  logic s_axis_tvalid = 0;
  logic s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1;
  logic [55:0] phy0_slot;
  logic [55:0] phy1_slot;
  logic [55:0] phy2_slot;
  logic [55:0] phy3_slot;
  logic phy0_fwd_clk;
  logic phy1_fwd_clk;
  logic phy2_fwd_clk;
  logic phy3_fwd_clk;
  logic [wf_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [wf_pkg::SCAN_CHAINS-1:0] scan_out;

  string test_name = "workload";
  int seed = 1;
  real host_period = 8.0;
  bit scan_mode = 0;
  logic scan_clk_port;

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) host_period = value;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    bench = new(test_name, seed, host_period, $test$plusargs("debug"));

    // resets, the second write clock and test mode as the tests set them
    fork
      forever begin
        @(bench.controls);
        host_rst_n = bench.host_reset_n;
        wclk_rst_n = bench.wclk_reset_n;
        wclk_b_enable = bench.wclk_b_on;
        scan_mode = bench.test_mode;
        host_period = bench.host_period;
      end
    join_none
  end

  always @(posedge host_clk) -> bench.host_edge;

  always @(posedge phy0_fwd_clk) if (bench != null) -> bench.fwd_edge;

  // CLOCKS
  // The write clocks start at a phase that depends on the seed.
  initial begin
    #(0.9);
    forever #(host_period / 2.0) host_clk = ~host_clk;
  end

  initial begin
    #(2.3 + 0.37 * (seed % 7));
    forever #(PERIOD_A / 2.0) wclk_a = ~wclk_a;
  end

  initial begin
    #(1.1 + 0.53 * (seed % 5));
    forever begin
      #(PERIOD_B / 2.0);
      wclk_b = wclk_b_enable ? ~wclk_b : 1'b0;
    end
  end

  initial forever #(PERIOD_SCAN / 2.0) scan_clk = ~scan_clk;

  // In test mode the host clock doubles as the scan clock, so that the ingress keeps to its edges.
  assign scan_clk_port = scan_mode ? host_clk : scan_clk;

  // DESIGN
  write_formatter dut (
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .phy0_slot(phy0_slot),
    .phy1_slot(phy1_slot),
    .phy2_slot(phy2_slot),
    .phy3_slot(phy3_slot),
    .phy0_fwd_clk(phy0_fwd_clk),
    .phy1_fwd_clk(phy1_fwd_clk),
    .phy2_fwd_clk(phy2_fwd_clk),
    .phy3_fwd_clk(phy3_fwd_clk),
    .host_clk(host_clk),
    .wclk_a(wclk_a),
    .wclk_b(wclk_b),
    .scan_clk(scan_clk_port),
    .host_rst_n(host_rst_n),
    .wclk_rst_n(wclk_rst_n),
    .test_mode(scan_mode),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // INGRESS
  always @(posedge host_clk) begin
    if (s_axis_tvalid && s_axis_tready && bench.offering) begin
      if (bench.debug) begin
        $display("%0.1f ns: beat taken, track %0d user %0d last %0d data %016h", $realtime, bench.offered.dest,
                 bench.offered.user, bench.offered.last, bench.offered.data);
      end
      bench.beats_taken++;
      bench.offering = 0;
    end
    if (!bench.offering && bench.ingress.size() > 0 && $urandom_range(99) >= bench.gap_percent) begin
      bench.offered = bench.ingress.pop_front();
      bench.offering = 1;
    end
    s_axis_tvalid <= bench.offering;
    s_axis_tdata <= bench.offering ? bench.offered.data : '0;
    s_axis_tdest <= bench.offering ? bench.offered.dest : '0;
    s_axis_tuser <= bench.offering ? bench.offered.user : 1'b0;
    s_axis_tlast <= bench.offering ? bench.offered.last : 1'b0;
  end

  // FEEDER
  // A paced feed averages one beat per pace_ns.
  always @(posedge host_clk) begin
    beat_t beat;
    int track;
    if (bench.feed_credit < bench.pace_ns) bench.feed_credit += bench.host_period;
    if (bench.plan_track.size() > 0 && bench.ingress.size() < 2 && bench.feed_credit >= bench.pace_ns) begin
      bench.feed_credit -= bench.pace_ns;
      track = bench.plan_track.pop_front();
      beat.data = bench.feeding.beats[track][bench.plan_beat.pop_front()];
      beat.dest = track[3:0];
      beat.user = 0;
      beat.last = 0;
      bench.ingress.push_back(beat);
    end
  end

  // RETURN STREAM
  bit return_valid_q = 0;
  bit return_ready_q = 0;
  bit [32:0] return_word_q;
  bit reset_seen = 1;

  always @(posedge host_clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      bench.returned.push_back({m_axis_tlast, m_axis_tdata});
      if (bench.debug) $display("%0.1f ns: answer %08h last %0d", $realtime, m_axis_tdata, m_axis_tlast);
    end

    // a word offered and not taken stays
    if (bench.observing && !reset_seen && return_valid_q && !return_ready_q) begin
      if (!m_axis_tvalid) bench.fail("m_axis_tvalid fell before the word was taken");
      else if ({m_axis_tlast, m_axis_tdata} != return_word_q) bench.fail("m_axis word changed while held");
    end
    return_valid_q <= m_axis_tvalid;
    return_ready_q <= m_axis_tready;
    return_word_q <= {m_axis_tlast, m_axis_tdata};
    reset_seen <= !host_rst_n || !wclk_rst_n;

    case (bench.ready_mode)
      0: m_axis_tready <= 1;
      1: m_axis_tready <= 1'($urandom_range(1));
      default: m_axis_tready <= 0;
    endcase
  end

  // PORTS DURING RESET
  // Sampled just after the edge, so that a reset falling at the edge itself has taken effect. Nothing is
  // judged before the power-on reset has acted.
  always @(posedge host_clk) begin
    #(0.1);
    if (bench.observing && (!host_rst_n || !wclk_rst_n)) begin
      string kind;
      kind = !host_rst_n && !wclk_rst_n ? "both resets" : !host_rst_n ? "host reset" : "write-clock reset";
      if (s_axis_tready) bench.fail($sformatf("s_axis_tready high during a %s", kind));
      if (m_axis_tvalid) bench.fail($sformatf("m_axis_tvalid high during a %s", kind));
    end
  end

  // EAST PINS
  always @(posedge phy0_fwd_clk) begin
    if (bench != null && bench.observing) bench.model.observe({phy3_slot, phy2_slot, phy1_slot, phy0_slot}, $realtime);
  end

  // The four forwarded clocks come from one mux and rise together. No slot is valid during a reset.
  always @(posedge phy0_fwd_clk) begin
    #(0.01);
    if (bench != null && bench.observing) begin
      if (phy1_fwd_clk !== 1'b1 || phy2_fwd_clk !== 1'b1 || phy3_fwd_clk !== 1'b1) begin
        bench.fail("forwarded clocks of the partitions differ");
      end
      if ((!host_rst_n || !wclk_rst_n) && {phy3_slot, phy2_slot, phy1_slot, phy0_slot} != '0) begin
        bench.fail("a slot is valid during a reset");
      end
    end
  end

  // RUN
  initial begin
    #(0.1);
    bench.run();
    bench.finish_run();
    $finish;
  end

  // WATCHDOG
  initial begin
    #(5.0e5);
    bench.fail($sformatf("watchdog: test %s still running after 500 us", test_name));
    bench.finish_run();
    $finish;
  end

endmodule
