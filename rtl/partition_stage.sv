// Register stage at the west edge of one partition, one register each way.
module partition_stage (
  input  logic                          host_clk,
  input  logic                          host_reset_n,
  input  logic                          write_clear,
  input  logic                          parser_in_valid,
  input  logic [1:0]                    parser_in_track,
  input  logic [63:0]                   parser_in_data,
  input  logic                          parser_cfg_valid,
  output logic [3:0]                    parser_in_ready,
  output logic [31:0]                   parser_cfg_rdata,
  output logic                          in_valid,
  output logic [1:0]                    in_track,
  output logic [63:0]                   in_data,
  output logic                          cfg_valid,
  output logic                          cfg_write,
  output logic [1:0]                    cfg_track,
  output logic [7:0]                    cfg_address,
  output logic [31:0]                   cfg_wdata,
  input  logic [3:0]                    in_ready,
  input  logic [31:0]                   cfg_rdata
);

  localparam int VALUE_BITS = wf_pkg::OFFSET_BITS;

  logic                  in_valid_q;
  logic                  cfg_valid_q;
  logic [3:0]            in_ready_q;
  logic [1:0]            track_q;
  logic [63:0]           data_q;
  logic [VALUE_BITS-1:0] rdata_q;

  // TOWARD THE PARTITION
  // A reset of the write domain drops the data beat in flight and lets a configuration write land.
  always_ff @(posedge host_clk or negedge host_reset_n) begin
    if (!host_reset_n) begin
      in_valid_q <= 1'b0;
    end else if (write_clear) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= parser_in_valid;
    end
  end

  always_ff @(posedge host_clk or negedge host_reset_n) begin
    if (!host_reset_n) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= parser_cfg_valid;
    end
  end

  always_ff @(posedge host_clk) begin
    track_q <= parser_in_track;
    data_q <= parser_in_data;
  end

  // The configuration fields are fixed slices of the beat, so they share the data register.
  assign in_valid = in_valid_q;
  assign in_track = track_q;
  assign in_data = data_q;
  assign cfg_valid = cfg_valid_q;
  assign cfg_write = data_q[wf_pkg::CFG_WRITE_BIT];
  assign cfg_track = track_q;
  assign cfg_address = data_q[wf_pkg::CFG_ADDRESS_LSB +: 8];
  assign cfg_wdata = data_q[31:0];

  // TOWARD THE PARSER
  // Track registers read back zero above their value bits, so only those are carried.
  always_ff @(posedge host_clk or negedge host_reset_n) begin
    if (!host_reset_n) begin
      in_ready_q <= '0;
    end else if (write_clear) begin
      in_ready_q <= '0;
    end else begin
      in_ready_q <= in_ready;
    end
  end

  always_ff @(posedge host_clk) begin
    rdata_q <= cfg_rdata[VALUE_BITS-1:0];
  end

  assign parser_in_ready = in_ready_q;
  assign parser_cfg_rdata = {{(32 - VALUE_BITS){1'b0}}, rdata_q};

endmodule
