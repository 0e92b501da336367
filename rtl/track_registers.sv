// Precompensation tables and trims of the partition's four tracks, on the configuration bus.
module track_registers #(
  parameter int PRECOMP_ENTRIES = 32,
  localparam int TRACKS = wf_pkg::LOCAL_TRACKS,
  localparam int TABLE_BITS = TRACKS * 2 * PRECOMP_ENTRIES * wf_pkg::OFFSET_BITS
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 cfg_valid,
  input  logic                                 cfg_write,
  input  logic [1:0]                           cfg_track,
  input  logic [7:0]                           cfg_address,
  input  logic [31:0]                          cfg_wdata,
  output logic [31:0]                          cfg_rdata,
  output logic [TABLE_BITS-1:0]                tables,
  output logic [TRACKS*wf_pkg::TRIM_BITS-1:0]  trims
);

  localparam int VALUE_BITS = wf_pkg::OFFSET_BITS;
  localparam int INDEX_BITS = $clog2(PRECOMP_ENTRIES);

  logic [VALUE_BITS-1:0] read_value_q;

  logic                  entry_present;
  logic                  table_a_hit;
  logic                  table_b_hit;
  logic                  trim_hit;
  logic [5:0]            entry_index;
  logic [INDEX_BITS+2:0] table_offset;          // track, band, entry
  logic [VALUE_BITS-1:0] read_value;

  // ADDRESS DECODE
  assign entry_index = cfg_address[5:0];
  assign entry_present = 7'(entry_index) < 7'(PRECOMP_ENTRIES);
  assign table_a_hit = (cfg_address[7:6] == wf_pkg::TRACK_TABLE_A[7:6]) & entry_present;
  assign table_b_hit = (cfg_address[7:6] == wf_pkg::TRACK_TABLE_B[7:6]) & entry_present;
  assign trim_hit = cfg_address == wf_pkg::TRACK_TRIM;

  // TABLE ENTRIES
  // One clock gate for each track's table of a band; the entry select is a plain enable behind it.
  for (genvar t = 0; t < TRACKS; t++) begin : g_track
    for (genvar b = 0; b < 2; b++) begin : g_band
      logic write_band;
      logic band_clk;

      assign write_band = cfg_valid & cfg_write & (cfg_track == t) & (b ? table_b_hit : table_a_hit);

      clock_gate u_gate (
        .clk       (clk),
        .enable    (write_band),
        .scan_en   (scan_en),
        .gated_clk (band_clk)
      );

      for (genvar i = 0; i < PRECOMP_ENTRIES; i++) begin : g_entry
        logic [VALUE_BITS-1:0] entry_q;

        always_ff @(posedge band_clk or negedge rst_n) begin
          if (!rst_n) begin
            entry_q <= '0;
          end else if (entry_index == i) begin
            entry_q <= cfg_wdata[VALUE_BITS-1:0];
          end
        end

        assign tables[((t*2+b)*PRECOMP_ENTRIES+i)*VALUE_BITS +: VALUE_BITS] = entry_q;
      end
    end
  end

  // TRIMS
  logic write_trim;
  logic trim_clk;

  assign write_trim = cfg_valid & cfg_write & trim_hit;

  clock_gate u_trim_gate (
    .clk       (clk),
    .enable    (write_trim),
    .scan_en   (scan_en),
    .gated_clk (trim_clk)
  );

  for (genvar t = 0; t < TRACKS; t++) begin : g_trim
    logic [VALUE_BITS-1:0] trim_q;

    always_ff @(posedge trim_clk or negedge rst_n) begin
      if (!rst_n) begin
        trim_q <= '0;
      end else if (cfg_track == t) begin
        trim_q <= cfg_wdata[VALUE_BITS-1:0];
      end
    end

    assign trims[t*VALUE_BITS +: VALUE_BITS] = trim_q;
  end

  // READ
  assign table_offset = {cfg_track, table_b_hit, entry_index[INDEX_BITS-1:0]};

  always_comb begin
    read_value = '0;
    if (table_a_hit || table_b_hit) begin
      read_value = tables[table_offset*VALUE_BITS +: VALUE_BITS];
    end else if (trim_hit) begin
      read_value = trims[cfg_track*VALUE_BITS +: VALUE_BITS];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_value_q <= '0;
    end else if (cfg_valid && !cfg_write) begin
      read_value_q <= read_value;
    end
  end

  assign cfg_rdata = {{(32-VALUE_BITS){1'b0}}, read_value_q};

endmodule
