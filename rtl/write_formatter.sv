// Top level of the write formatter: host side, sequencer, clocks and four partitions.
module write_formatter (
  input  logic [63:0]                     s_axis_tdata,
  input  logic [3:0]                      s_axis_tdest,
  input  logic                            s_axis_tuser,
  input  logic                            s_axis_tlast,
  input  logic                            s_axis_tvalid,
  output logic                            s_axis_tready,
  output logic [31:0]                     m_axis_tdata,
  output logic                            m_axis_tlast,
  output logic                            m_axis_tvalid,
  input  logic                            m_axis_tready,
  output logic [55:0]                     phy0_slot,
  output logic [55:0]                     phy1_slot,
  output logic [55:0]                     phy2_slot,
  output logic [55:0]                     phy3_slot,
  output logic                            phy0_fwd_clk,
  output logic                            phy1_fwd_clk,
  output logic                            phy2_fwd_clk,
  output logic                            phy3_fwd_clk,
  input  logic                            host_clk,
  input  logic                            wclk_a,
  input  logic                            wclk_b,
  input  logic                            scan_clk,
  input  logic                            host_rst_n,
  input  logic                            wclk_rst_n,
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic [wf_pkg::SCAN_CHAINS-1:0]  scan_in,
  output logic [wf_pkg::SCAN_CHAINS-1:0]  scan_out
);

  import wf_pkg::*;

  // CLOCKS
  logic host_clock;
  logic source_a_clock;
  logic source_b_clock;
  logic selected_clock;
  logic write_clock;
  logic select;
  logic clear_a;
  logic clear_b;
  logic reselect_a;
  logic reselect_b;
  logic side_a_on;
  logic side_b_on;
  logic side_a_reset_n;
  logic side_b_reset_n;

  clock_test_mux u_host_clock_mux (
    .clk       (host_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .muxed_clk (host_clock)
  );

  clock_test_mux u_source_a_clock_mux (
    .clk       (wclk_a),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .muxed_clk (source_a_clock)
  );

  clock_test_mux u_source_b_clock_mux (
    .clk       (wclk_b),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .muxed_clk (source_b_clock)
  );

  clock_mux_glitchfree u_clock_mux (
    .clk_a      (source_a_clock),
    .clk_b      (source_b_clock),
    .reset_a_n  (side_a_reset_n),
    .reset_b_n  (side_b_reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .select     (select),
    .clear_a    (clear_a),
    .clear_b    (clear_b),
    .reselect_a (reselect_a),
    .reselect_b (reselect_b),
    .side_a_on  (side_a_on),
    .side_b_on  (side_b_on),
    .clk_out    (selected_clock)
  );

  clock_test_mux u_write_clock_mux (
    .clk       (selected_clock),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .muxed_clk (write_clock)
  );

  // RESETS
  // Either reset clears the write domain and the mux sides. The host side is cleared at once by its own
  // reset alone, and on its clock while the write domain is in reset, so that the registers that the
  // write reset keeps never take data or an enable from one that it clears at an arbitrary time. The
  // watchdog crosses only toward the write domain and keeps the asynchronous clear of both resets.
  logic any_reset_n;
  logic host_reset_n;
  logic host_any_reset_n;
  logic host_write_ready;
  logic host_write_clear;
  logic write_reset_n;

  assign any_reset_n = host_rst_n && wclk_rst_n;

  reset_sync u_host_reset_sync (
    .clk       (host_clock),
    .rst_n_in  (host_rst_n),
    .test_mode (test_mode),
    .rst_n_out (host_reset_n)
  );

  reset_sync u_host_any_reset_sync (
    .clk       (host_clock),
    .rst_n_in  (any_reset_n),
    .test_mode (test_mode),
    .rst_n_out (host_any_reset_n)
  );

  reset_sync u_write_reset_sync (
    .clk       (write_clock),
    .rst_n_in  (any_reset_n),
    .test_mode (test_mode),
    .rst_n_out (write_reset_n)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_host_write_sync (
    .clk   (host_clock),
    .rst_n (host_reset_n),
    .d     (write_reset_n),
    .q     (host_write_ready)
  );

  assign host_write_clear = !host_write_ready;

  reset_sync u_side_a_reset_sync (
    .clk       (source_a_clock),
    .rst_n_in  (any_reset_n),
    .test_mode (test_mode),
    .rst_n_out (side_a_reset_n)
  );

  reset_sync u_side_b_reset_sync (
    .clk       (source_b_clock),
    .rst_n_in  (any_reset_n),
    .test_mode (test_mode),
    .rst_n_out (side_b_reset_n)
  );

  // HOST SIDE
  logic [PARTITIONS-1:0]               part_in_valid;
  logic [1:0]                          part_in_track;
  logic [63:0]                         part_in_data;
  logic [TRACKS-1:0]                   part_in_ready;
  logic [PARTITIONS-1:0]               part_cfg_valid;
  logic [PARTITIONS*32-1:0]            part_cfg_rdata;
  logic                                cmd_toggle;
  logic [1:0]                          cmd_op;
  logic [19:0]                         cmd_target;
  logic [19:0]                         cmd_step;
  logic [15:0]                         cmd_interval;
  logic [19:0]                         cmd_switch;
  logic [19:0]                         cmd_first;
  logic                                cmd_band;
  logic [RATIO_BITS-1:0]               sequencer_ratio;
  logic                                sequencer_band;
  logic                                sequencer_run;
  logic [3:0]                          event_toggles;

  host_interface u_host_interface (
    .host_clk            (host_clock),
    .host_reset_n        (host_reset_n),
    .write_clear         (host_write_clear),
    .ports_open          (any_reset_n),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tdest        (s_axis_tdest),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready),
    .part_in_valid       (part_in_valid),
    .part_in_track       (part_in_track),
    .part_in_data        (part_in_data),
    .part_in_ready       (part_in_ready),
    .part_cfg_valid      (part_cfg_valid),
    .part_cfg_write      (),
    .part_cfg_track      (),
    .part_cfg_address    (),
    .part_cfg_wdata      (),
    .part_cfg_rdata      (part_cfg_rdata),
    .cmd_toggle          (cmd_toggle),
    .cmd_op              (cmd_op),
    .cmd_target          (cmd_target),
    .cmd_step            (cmd_step),
    .cmd_interval        (cmd_interval),
    .cmd_switch          (cmd_switch),
    .cmd_first           (cmd_first),
    .cmd_band            (cmd_band),
    .seq_band_async      (sequencer_band),
    .seq_run_async       (sequencer_run),
    .event_toggles_async (event_toggles)
  );

  // SEQUENCER
  logic [TRACKS-1:0] track_primed;
  logic [TRACKS-1:0] track_low;
  logic              switch_done_toggle;
  logic              switch_failed_toggle;

  sequencer u_sequencer (
    .clk                        (write_clock),
    .rst_n                      (write_reset_n),
    .cmd_toggle_async           (cmd_toggle),
    .cmd_op                     (cmd_op),
    .cmd_target                 (cmd_target),
    .cmd_step                   (cmd_step),
    .cmd_interval               (cmd_interval),
    .cmd_switch                 (cmd_switch),
    .cmd_first                  (cmd_first),
    .cmd_band                   (cmd_band),
    .track_primed               (track_primed),
    .track_low                  (track_low),
    .switch_done_toggle_async   (switch_done_toggle),
    .switch_failed_toggle_async (switch_failed_toggle),
    .mux_select                 (select),
    .seq_ratio                  (sequencer_ratio),
    .seq_band                   (sequencer_band),
    .seq_run                    (sequencer_run),
    .event_toggles              (event_toggles)
  );

  clock_switch_watchdog u_watchdog (
    .clk                  (host_clock),
    .rst_n                (host_any_reset_n),
    .select_async         (select),
    .side_a_on_async      (side_a_on),
    .side_b_on_async      (side_b_on),
    .clear_a              (clear_a),
    .clear_b              (clear_b),
    .reselect_a           (reselect_a),
    .reselect_b           (reselect_b),
    .switch_done_toggle   (switch_done_toggle),
    .switch_failed_toggle (switch_failed_toggle)
  );

  // PARTITION BUSES
  logic [1:0]                  stage_in_track [PARTITIONS];
  logic [63:0]                 stage_in_data [PARTITIONS];
  logic [PARTITIONS-1:0]       stage_in_valid;
  logic [TRACKS-1:0]           stage_in_ready;
  logic [PARTITIONS-1:0]       stage_cfg_valid;
  logic [PARTITIONS-1:0]       stage_cfg_write;
  logic [1:0]                  stage_cfg_track [PARTITIONS];
  logic [7:0]                  stage_cfg_address [PARTITIONS];
  logic [31:0]                 stage_cfg_wdata [PARTITIONS];
  logic [PARTITIONS*32-1:0]    stage_cfg_rdata;
  logic [RATIO_BITS-1:0]       stage_ratio [PARTITIONS];
  logic [PARTITIONS-1:0]       stage_band;
  logic [PARTITIONS-1:0]       stage_run;
  logic [TRACKS-1:0]           stage_primed;
  logic [TRACKS-1:0]           stage_low;
  logic [55:0]                 phy_slot [PARTITIONS];
  logic [PARTITIONS-1:0]       phy_fwd_clk;

  partition_stage u_partition_stage_0 (
    .host_clk         (host_clock),
    .host_reset_n     (host_reset_n),
    .write_clear      (host_write_clear),
    .parser_in_valid  (part_in_valid[0]),
    .parser_in_track  (part_in_track),
    .parser_in_data   (part_in_data),
    .parser_cfg_valid (part_cfg_valid[0]),
    .parser_in_ready  (part_in_ready[3:0]),
    .parser_cfg_rdata (part_cfg_rdata[31:0]),
    .in_valid         (stage_in_valid[0]),
    .in_track         (stage_in_track[0]),
    .in_data          (stage_in_data[0]),
    .cfg_valid        (stage_cfg_valid[0]),
    .cfg_write        (stage_cfg_write[0]),
    .cfg_track        (stage_cfg_track[0]),
    .cfg_address      (stage_cfg_address[0]),
    .cfg_wdata        (stage_cfg_wdata[0]),
    .in_ready         (stage_in_ready[3:0]),
    .cfg_rdata        (stage_cfg_rdata[31:0])
  );

  sequencer_stage u_sequencer_stage_0 (
    .clk              (write_clock),
    .rst_n            (write_reset_n),
    .sequencer_ratio  (sequencer_ratio),
    .sequencer_band   (sequencer_band),
    .sequencer_run    (sequencer_run),
    .sequencer_primed (track_primed[3:0]),
    .sequencer_low    (track_low[3:0]),
    .seq_ratio        (stage_ratio[0]),
    .seq_band         (stage_band[0]),
    .seq_run          (stage_run[0]),
    .track_primed     (stage_primed[3:0]),
    .track_low        (stage_low[3:0])
  );

  track_partition u_partition_0 (
    .in_valid     (stage_in_valid[0]),
    .in_track     (stage_in_track[0]),
    .in_data      (stage_in_data[0]),
    .in_ready     (stage_in_ready[3:0]),
    .cfg_valid    (stage_cfg_valid[0]),
    .cfg_write    (stage_cfg_write[0]),
    .cfg_track    (stage_cfg_track[0]),
    .cfg_address  (stage_cfg_address[0]),
    .cfg_wdata    (stage_cfg_wdata[0]),
    .cfg_rdata    (stage_cfg_rdata[31:0]),
    .seq_ratio    (stage_ratio[0]),
    .seq_band     (stage_band[0]),
    .seq_run      (stage_run[0]),
    .track_primed (stage_primed[3:0]),
    .track_low    (stage_low[3:0]),
    .phy_slot     (phy_slot[0]),
    .phy_fwd_clk  (phy_fwd_clk[0]),
    .host_clk     (host_clock),
    .wclk         (write_clock),
    .host_rst_n   (host_rst_n),
    .wclk_rst_n   (wclk_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out     (scan_out[0*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS])
  );

  partition_stage u_partition_stage_1 (
    .host_clk         (host_clock),
    .host_reset_n     (host_reset_n),
    .write_clear      (host_write_clear),
    .parser_in_valid  (part_in_valid[1]),
    .parser_in_track  (part_in_track),
    .parser_in_data   (part_in_data),
    .parser_cfg_valid (part_cfg_valid[1]),
    .parser_in_ready  (part_in_ready[7:4]),
    .parser_cfg_rdata (part_cfg_rdata[63:32]),
    .in_valid         (stage_in_valid[1]),
    .in_track         (stage_in_track[1]),
    .in_data          (stage_in_data[1]),
    .cfg_valid        (stage_cfg_valid[1]),
    .cfg_write        (stage_cfg_write[1]),
    .cfg_track        (stage_cfg_track[1]),
    .cfg_address      (stage_cfg_address[1]),
    .cfg_wdata        (stage_cfg_wdata[1]),
    .in_ready         (stage_in_ready[7:4]),
    .cfg_rdata        (stage_cfg_rdata[63:32])
  );

  sequencer_stage u_sequencer_stage_1 (
    .clk              (write_clock),
    .rst_n            (write_reset_n),
    .sequencer_ratio  (sequencer_ratio),
    .sequencer_band   (sequencer_band),
    .sequencer_run    (sequencer_run),
    .sequencer_primed (track_primed[7:4]),
    .sequencer_low    (track_low[7:4]),
    .seq_ratio        (stage_ratio[1]),
    .seq_band         (stage_band[1]),
    .seq_run          (stage_run[1]),
    .track_primed     (stage_primed[7:4]),
    .track_low        (stage_low[7:4])
  );

  track_partition u_partition_1 (
    .in_valid     (stage_in_valid[1]),
    .in_track     (stage_in_track[1]),
    .in_data      (stage_in_data[1]),
    .in_ready     (stage_in_ready[7:4]),
    .cfg_valid    (stage_cfg_valid[1]),
    .cfg_write    (stage_cfg_write[1]),
    .cfg_track    (stage_cfg_track[1]),
    .cfg_address  (stage_cfg_address[1]),
    .cfg_wdata    (stage_cfg_wdata[1]),
    .cfg_rdata    (stage_cfg_rdata[63:32]),
    .seq_ratio    (stage_ratio[1]),
    .seq_band     (stage_band[1]),
    .seq_run      (stage_run[1]),
    .track_primed (stage_primed[7:4]),
    .track_low    (stage_low[7:4]),
    .phy_slot     (phy_slot[1]),
    .phy_fwd_clk  (phy_fwd_clk[1]),
    .host_clk     (host_clock),
    .wclk         (write_clock),
    .host_rst_n   (host_rst_n),
    .wclk_rst_n   (wclk_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out     (scan_out[1*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS])
  );

  partition_stage u_partition_stage_2 (
    .host_clk         (host_clock),
    .host_reset_n     (host_reset_n),
    .write_clear      (host_write_clear),
    .parser_in_valid  (part_in_valid[2]),
    .parser_in_track  (part_in_track),
    .parser_in_data   (part_in_data),
    .parser_cfg_valid (part_cfg_valid[2]),
    .parser_in_ready  (part_in_ready[11:8]),
    .parser_cfg_rdata (part_cfg_rdata[95:64]),
    .in_valid         (stage_in_valid[2]),
    .in_track         (stage_in_track[2]),
    .in_data          (stage_in_data[2]),
    .cfg_valid        (stage_cfg_valid[2]),
    .cfg_write        (stage_cfg_write[2]),
    .cfg_track        (stage_cfg_track[2]),
    .cfg_address      (stage_cfg_address[2]),
    .cfg_wdata        (stage_cfg_wdata[2]),
    .in_ready         (stage_in_ready[11:8]),
    .cfg_rdata        (stage_cfg_rdata[95:64])
  );

  sequencer_stage u_sequencer_stage_2 (
    .clk              (write_clock),
    .rst_n            (write_reset_n),
    .sequencer_ratio  (sequencer_ratio),
    .sequencer_band   (sequencer_band),
    .sequencer_run    (sequencer_run),
    .sequencer_primed (track_primed[11:8]),
    .sequencer_low    (track_low[11:8]),
    .seq_ratio        (stage_ratio[2]),
    .seq_band         (stage_band[2]),
    .seq_run          (stage_run[2]),
    .track_primed     (stage_primed[11:8]),
    .track_low        (stage_low[11:8])
  );

  track_partition u_partition_2 (
    .in_valid     (stage_in_valid[2]),
    .in_track     (stage_in_track[2]),
    .in_data      (stage_in_data[2]),
    .in_ready     (stage_in_ready[11:8]),
    .cfg_valid    (stage_cfg_valid[2]),
    .cfg_write    (stage_cfg_write[2]),
    .cfg_track    (stage_cfg_track[2]),
    .cfg_address  (stage_cfg_address[2]),
    .cfg_wdata    (stage_cfg_wdata[2]),
    .cfg_rdata    (stage_cfg_rdata[95:64]),
    .seq_ratio    (stage_ratio[2]),
    .seq_band     (stage_band[2]),
    .seq_run      (stage_run[2]),
    .track_primed (stage_primed[11:8]),
    .track_low    (stage_low[11:8]),
    .phy_slot     (phy_slot[2]),
    .phy_fwd_clk  (phy_fwd_clk[2]),
    .host_clk     (host_clock),
    .wclk         (write_clock),
    .host_rst_n   (host_rst_n),
    .wclk_rst_n   (wclk_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out     (scan_out[2*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS])
  );

  partition_stage u_partition_stage_3 (
    .host_clk         (host_clock),
    .host_reset_n     (host_reset_n),
    .write_clear      (host_write_clear),
    .parser_in_valid  (part_in_valid[3]),
    .parser_in_track  (part_in_track),
    .parser_in_data   (part_in_data),
    .parser_cfg_valid (part_cfg_valid[3]),
    .parser_in_ready  (part_in_ready[15:12]),
    .parser_cfg_rdata (part_cfg_rdata[127:96]),
    .in_valid         (stage_in_valid[3]),
    .in_track         (stage_in_track[3]),
    .in_data          (stage_in_data[3]),
    .cfg_valid        (stage_cfg_valid[3]),
    .cfg_write        (stage_cfg_write[3]),
    .cfg_track        (stage_cfg_track[3]),
    .cfg_address      (stage_cfg_address[3]),
    .cfg_wdata        (stage_cfg_wdata[3]),
    .in_ready         (stage_in_ready[15:12]),
    .cfg_rdata        (stage_cfg_rdata[127:96])
  );

  sequencer_stage u_sequencer_stage_3 (
    .clk              (write_clock),
    .rst_n            (write_reset_n),
    .sequencer_ratio  (sequencer_ratio),
    .sequencer_band   (sequencer_band),
    .sequencer_run    (sequencer_run),
    .sequencer_primed (track_primed[15:12]),
    .sequencer_low    (track_low[15:12]),
    .seq_ratio        (stage_ratio[3]),
    .seq_band         (stage_band[3]),
    .seq_run          (stage_run[3]),
    .track_primed     (stage_primed[15:12]),
    .track_low        (stage_low[15:12])
  );

  track_partition u_partition_3 (
    .in_valid     (stage_in_valid[3]),
    .in_track     (stage_in_track[3]),
    .in_data      (stage_in_data[3]),
    .in_ready     (stage_in_ready[15:12]),
    .cfg_valid    (stage_cfg_valid[3]),
    .cfg_write    (stage_cfg_write[3]),
    .cfg_track    (stage_cfg_track[3]),
    .cfg_address  (stage_cfg_address[3]),
    .cfg_wdata    (stage_cfg_wdata[3]),
    .cfg_rdata    (stage_cfg_rdata[127:96]),
    .seq_ratio    (stage_ratio[3]),
    .seq_band     (stage_band[3]),
    .seq_run      (stage_run[3]),
    .track_primed (stage_primed[15:12]),
    .track_low    (stage_low[15:12]),
    .phy_slot     (phy_slot[3]),
    .phy_fwd_clk  (phy_fwd_clk[3]),
    .host_clk     (host_clock),
    .wclk         (write_clock),
    .host_rst_n   (host_rst_n),
    .wclk_rst_n   (wclk_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out     (scan_out[3*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS])
  );

  // EAST PORTS
  assign phy0_slot = phy_slot[0];
  assign phy1_slot = phy_slot[1];
  assign phy2_slot = phy_slot[2];
  assign phy3_slot = phy_slot[3];
  assign phy0_fwd_clk = phy_fwd_clk[0];
  assign phy1_fwd_clk = phy_fwd_clk[1];
  assign phy2_fwd_clk = phy_fwd_clk[2];
  assign phy3_fwd_clk = phy_fwd_clk[3];

  // SCAN
  // The top's own chains are stitched after synthesis.
  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '0;

endmodule
