// Partition of four tracks: elastic FIFOs, track registers and the write pipeline.
module track_partition #(
  parameter int PRECOMP_ENTRIES = 64
) (
  input  logic        in_valid,
  input  logic [1:0]  in_track,
  input  logic [63:0] in_data,
  output logic [3:0]  in_ready,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [1:0]  cfg_track,
  input  logic [7:0]  cfg_address,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  input  logic [19:0] seq_ratio,
  input  logic        seq_band,
  input  logic        seq_run,
  output logic [3:0]  track_primed,
  output logic [3:0]  track_low,
  output logic [55:0] phy_slot,
  output logic        phy_fwd_clk,
  input  logic        host_clk,
  input  logic        wclk,
  input  logic        host_rst_n,
  input  logic        wclk_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [wf_pkg::PARTITION_SCAN_CHAINS-1:0] scan_in,
  output logic [wf_pkg::PARTITION_SCAN_CHAINS-1:0] scan_out
);

  import elastic_fifo_pkg::POINTER_BITS;

  localparam int TRACKS = wf_pkg::LOCAL_TRACKS;

  logic        any_rst_n;
  logic        host_register_rst_n;
  logic        host_fifo_clear;
  logic        write_rst_n;
  logic        flush_done;
  logic [31:0] high_word_q;

  logic [TRACKS*2*PRECOMP_ENTRIES*wf_pkg::OFFSET_BITS-1:0] tables;
  logic [TRACKS*wf_pkg::TRIM_BITS-1:0]                      trims;
  logic [TRACKS*8-1:0]                                      stream_bits;
  logic [TRACKS*2-1:0]                                      stream_take;

  // RESETS
  // Either raw reset flushes the FIFOs. The host side is cleared at once by the host reset, and on its clock
  // until the write side has left reset, so that in_ready, which the top's parser takes on the host clock,
  // never changes between two host edges. Tables and trims see the host reset alone.
  assign any_rst_n = host_rst_n & wclk_rst_n;

  reset_sync u_host_register_reset (
    .clk       (host_clk),
    .rst_n_in  (host_rst_n),
    .test_mode (test_mode),
    .rst_n_out (host_register_rst_n)
  );

  reset_sync u_write_reset (
    .clk       (wclk),
    .rst_n_in  (any_rst_n),
    .test_mode (test_mode),
    .rst_n_out (write_rst_n)
  );

  // The write side waits for the read side to leave reset, so no beat is taken while a flush is under way.
  sync_2ff #(
    .WIDTH (1)
  ) u_flush_sync (
    .clk   (host_clk),
    .rst_n (host_register_rst_n),
    .d     (write_rst_n),
    .q     (flush_done)
  );

  assign host_fifo_clear = !flush_done;

  // INGRESS
  // One register holds the high word for every track, because at most one beat arrives per cycle.
  always_ff @(posedge host_clk) begin
    high_word_q <= in_data[63:32];
  end

  // ELASTIC FIFOS
  for (genvar t = 0; t < TRACKS; t++) begin : g_track
    logic                    write_enable;
    logic [7:0]              write_address;
    logic [31:0]             write_data;
    logic [POINTER_BITS-1:0] write_pointer_gray;
    logic                    read_enable;
    logic [7:0]              read_address;
    logic [31:0]             read_data;
    logic [POINTER_BITS-1:0] read_pointer_gray;

    elastic_fifo_write u_write (
      .clk                (host_clk),
      .rst_n              (host_register_rst_n),
      .clear              (host_fifo_clear),
      .flush_done         (flush_done),
      .beat_valid         (in_valid & (in_track == t)),
      .low_word           (in_data[31:0]),
      .high_word          (high_word_q),
      .read_pointer_gray  (read_pointer_gray),
      .ready              (in_ready[t]),
      .write_enable       (write_enable),
      .write_address      (write_address),
      .write_data         (write_data),
      .write_pointer_gray (write_pointer_gray)
    );

    sram_2p_256x32 u_sram (
      .write_clk     (host_clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .read_clk      (wclk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data)
    );

    elastic_fifo_read u_read (
      .clk                (wclk),
      .rst_n              (write_rst_n),
      .write_pointer_gray (write_pointer_gray),
      .read_pointer_gray  (read_pointer_gray),
      .read_enable        (read_enable),
      .read_address       (read_address),
      .read_data          (read_data),
      .stream_bits        (stream_bits[t*8 +: 8]),
      .stream_take        (stream_take[t*2 +: 2]),
      .primed             (track_primed[t]),
      .low                (track_low[t])
    );
  end

  // TRACK REGISTERS
  track_registers #(
    .PRECOMP_ENTRIES (PRECOMP_ENTRIES)
  ) u_registers (
    .clk         (host_clk),
    .rst_n       (host_register_rst_n),
    .scan_en     (scan_en),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_track   (cfg_track),
    .cfg_address (cfg_address),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .tables      (tables),
    .trims       (trims)
  );

  // WRITE PIPELINE
  write_pipeline #(
    .PRECOMP_ENTRIES (PRECOMP_ENTRIES)
  ) u_pipeline (
    .clk         (wclk),
    .rst_n       (write_rst_n),
    .seq_ratio   (seq_ratio),
    .seq_band    (seq_band),
    .seq_run     (seq_run),
    .stream_bits (stream_bits),
    .stream_take (stream_take),
    .tables      (tables),
    .trims       (trims),
    .phy_slot    (phy_slot)
  );

  // EAST EDGE
  forward_clock u_forward_clock (
    .clk           (wclk),
    .forwarded_clk (phy_fwd_clk)
  );

  // Chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
