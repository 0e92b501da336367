// Register stage between the sequencer and one partition, one register each way.
module sequencer_stage (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [wf_pkg::RATIO_BITS-1:0]     sequencer_ratio,
  input  logic                              sequencer_band,
  input  logic                              sequencer_run,
  output logic [wf_pkg::LOCAL_TRACKS-1:0]   sequencer_primed,
  output logic [wf_pkg::LOCAL_TRACKS-1:0]   sequencer_low,
  output logic [wf_pkg::RATIO_BITS-1:0]     seq_ratio,
  output logic                              seq_band,
  output logic                              seq_run,
  input  logic [wf_pkg::LOCAL_TRACKS-1:0]   track_primed,
  input  logic [wf_pkg::LOCAL_TRACKS-1:0]   track_low
);

  logic [wf_pkg::RATIO_BITS-1:0]   ratio_q;
  logic                            band_q;
  logic                            run_q;
  logic [wf_pkg::LOCAL_TRACKS-1:0] primed_q;
  logic [wf_pkg::LOCAL_TRACKS-1:0] low_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_q <= wf_pkg::RATIO_PHASE_RESET;
      band_q <= 1'b0;
      run_q <= 1'b0;
      primed_q <= '0;
      low_q <= '0;
    end else begin
      ratio_q <= sequencer_ratio;
      band_q <= sequencer_band;
      run_q <= sequencer_run;
      primed_q <= track_primed;
      low_q <= track_low;
    end
  end

  assign seq_ratio = ratio_q;
  assign seq_band = band_q;
  assign seq_run = run_q;
  assign sequencer_primed = primed_q;
  assign sequencer_low = low_q;

endmodule
