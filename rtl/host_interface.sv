// Host side of the formatter: ingress parser, global registers and the return stream.
module host_interface (
  input  logic         host_clk,
  input  logic         host_reset_n,
  input  logic         write_clear,
  input  logic         ports_open,
  input  logic [63:0]  s_axis_tdata,
  input  logic [3:0]   s_axis_tdest,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [3:0]   part_in_valid,
  output logic [1:0]   part_in_track,
  output logic [63:0]  part_in_data,
  input  logic [15:0]  part_in_ready,
  output logic [3:0]   part_cfg_valid,
  output logic         part_cfg_write,
  output logic [1:0]   part_cfg_track,
  output logic [7:0]   part_cfg_address,
  output logic [31:0]  part_cfg_wdata,
  input  logic [127:0] part_cfg_rdata,
  output logic         cmd_toggle,
  output logic [1:0]   cmd_op,
  output logic [19:0]  cmd_target,
  output logic [19:0]  cmd_step,
  output logic [15:0]  cmd_interval,
  output logic [19:0]  cmd_switch,
  output logic [19:0]  cmd_first,
  output logic         cmd_band,
  input  logic         seq_band_async,
  input  logic         seq_run_async,
  input  logic [3:0]   event_toggles_async
);

  import wf_pkg::*;

  localparam int BEAT_BITS = 64 + 4 + 2;
  localparam int REPLY_BITS = RATIO_BITS;      // widest register read back
  localparam int VALUE_BITS = OFFSET_BITS;     // track registers read back in [4:0]

  // Reply latency of a track register read: parser register, stage, partition, stage.
  localparam int READ_STAGES = 4;

  // FLUSH AFTER RESET
  // The partitions flush their FIFOs after either reset with in_ready low. Ingress opens once every
  // track has room, so that no beat is taken while a flush is under way.
  logic flushed_q;

  always_ff @(posedge host_clk or negedge host_reset_n) begin
    if (!host_reset_n) begin
      flushed_q <= 1'b0;
    end else if (write_clear) begin
      flushed_q <= 1'b0;
    end else if (&part_in_ready) begin
      flushed_q <= 1'b1;
    end
  end

  // INGRESS SKID
  logic        head_valid;
  logic        spare_valid;
  logic        head_take;
  logic [63:0] head_data;
  logic [3:0]  head_dest;
  logic        head_user;
  logic        head_last;

  skid_buffer #(
    .WIDTH(BEAT_BITS)
  ) u_skid (
    .clk(host_clk),
    .rst_n(host_reset_n),
    .enable(flushed_q && !write_clear),
    .open(ports_open),
    .s_valid(s_axis_tvalid),
    .s_ready(s_axis_tready),
    .s_data({s_axis_tlast, s_axis_tuser, s_axis_tdest, s_axis_tdata}),
    .m_valid(head_valid),
    .m_spare_valid(spare_valid),
    .m_ready(head_take),
    .m_data({head_last, head_user, head_dest, head_data})
  );

  // BEAT DECODE
  logic       is_write;
  logic       is_global;
  logic [7:0] address;
  logic [1:0] head_partition;
  logic [1:0] head_track;

  assign is_write = head_data[CFG_WRITE_BIT];
  assign is_global = head_data[CFG_GLOBAL_BIT];
  assign address = head_data[CFG_ADDRESS_LSB +: 8];
  assign head_partition = head_dest[3:2];
  assign head_track = head_dest[1:0];

  // TRACK WRITE REFUSAL
  logic running;
  logic changing;
  logic stopping;
  logic band_in_use;
  logic table_address;
  logic trim_address;
  logic track_refused;

  assign table_address = !address[7];
  assign trim_address = (address == TRACK_TRIM);
  assign track_refused = is_write
                         && ((running && (trim_address || (table_address && (address[6] == band_in_use))))
                             || (changing && table_address));

  // BEATS HELD THROUGH A RESET
  // A reset of the write domain keeps the beats that the port took before it, in order, and the parser
  // holds them until the flush is over. The configuration writes among them are then carried out, and
  // the data beats, commands and reads are dropped.
  logic [1:0] held_q;
  logic       held;
  logic       kept_beat;
  logic       drop_beat;

  always_ff @(posedge host_clk or negedge host_reset_n) begin
    if (!host_reset_n) begin
      held_q <= '0;
    end else if (write_clear) begin
      held_q <= 2'(head_valid) + 2'(spare_valid);
    end else if (head_take && held) begin
      held_q <= held_q - 1'b1;
    end
  end

  assign held = held_q != '0;
  assign kept_beat = head_user && is_write && !(is_global && (address == REG_COMMAND));
  assign drop_beat = held && !kept_beat;

  // BEAT ACCEPTANCE
  // A data beat waits while a stop drains, until its track has room, and for one cycle after
  // a beat to the same track, because a partition takes one beat per track every second cycle.
  // A command waits until the sequencer has surely seen the previous one.
  logic        return_full;
  logic [3:0]  part_in_valid_q;
  logic [3:0]  part_cfg_valid_q;
  logic [1:0]  track_q;
  logic [63:0] data_q;
  logic        repeat_track;
  logic        data_go;
  logic        send_data;
  logic        send_config;
  logic        global_write;
  logic        read_issue;
  logic        command_settling;
  logic        command_wait;

  assign command_wait = is_global && (address == REG_COMMAND) && command_settling;
  assign repeat_track = part_in_valid_q[head_partition] && (track_q == head_track);
  assign data_go = !stopping && part_in_ready[head_dest] && !repeat_track;
  assign head_take = head_valid && flushed_q && !write_clear
                     && (drop_beat || (head_user ? (is_write ? !command_wait : !return_full) : data_go));

  assign send_data = head_take && !drop_beat && !head_user;
  assign send_config = head_take && !drop_beat && head_user && !is_global && !track_refused;
  assign global_write = head_take && !drop_beat && head_user && is_global && is_write;
  assign read_issue = head_take && !drop_beat && head_user && !is_write;

  // PARTITION BUS
  // A reset of the write domain clears the data beats in flight and lets the configuration writes land.
  always_ff @(posedge host_clk or negedge host_reset_n) begin
    if (!host_reset_n) begin
      part_in_valid_q <= '0;
    end else if (write_clear) begin
      part_in_valid_q <= '0;
    end else begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        part_in_valid_q[partition] <= send_data && (head_partition == 2'(partition));
      end
    end
  end

  always_ff @(posedge host_clk or negedge host_reset_n) begin
    if (!host_reset_n) begin
      part_cfg_valid_q <= '0;
    end else begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        part_cfg_valid_q[partition] <= send_config && (head_partition == 2'(partition));
      end
    end
  end

  always_ff @(posedge host_clk) begin
    track_q <= head_track;
    data_q <= head_data;
  end

  // Configuration fields are fixed slices of the beat and share its register.
  assign part_in_valid = part_in_valid_q;
  assign part_in_track = track_q;
  assign part_in_data = data_q;
  assign part_cfg_valid = part_cfg_valid_q;
  assign part_cfg_write = data_q[CFG_WRITE_BIT];
  assign part_cfg_track = track_q;
  assign part_cfg_address = data_q[CFG_ADDRESS_LSB +: 8];
  assign part_cfg_wdata = data_q[31:0];

  // GLOBAL REGISTERS
  // A global read is decoded one cycle after acceptance from the registered beat. No later
  // beat has taken effect by then, so the reply keeps its place in the stream.
  logic [REPLY_BITS-1:0] global_value;

  host_registers u_registers (
    .host_clk(host_clk),
    .host_reset_n(host_reset_n),
    .write_clear(write_clear),
    .write_valid(global_write),
    .write_address(address),
    .write_data(head_data[31:0]),
    .track_write_refused(head_take && !drop_beat && head_user && !is_global && track_refused),
    .read_address(data_q[CFG_ADDRESS_LSB +: 8]),
    .read_data(global_value),
    .running(running),
    .changing(changing),
    .stopping(stopping),
    .band_in_use(band_in_use),
    .command_settling(command_settling),
    .cmd_toggle(cmd_toggle),
    .cmd_op(cmd_op),
    .cmd_target(cmd_target),
    .cmd_step(cmd_step),
    .cmd_interval(cmd_interval),
    .cmd_switch(cmd_switch),
    .cmd_first(cmd_first),
    .cmd_band(cmd_band),
    .seq_band_async(seq_band_async),
    .event_toggles_async(event_toggles_async)
  );

  // READ PIPELINE
  // Every read reaches the return FIFO READ_STAGES cycles after acceptance, global or not.
  logic [READ_STAGES:1]  read_valid_q;
  logic [READ_STAGES:1]  read_global_q;
  logic [READ_STAGES:1]  read_last_q;
  logic [1:0]            read_partition_q [1:READ_STAGES];
  logic [REPLY_BITS-1:0] read_value_q [2:READ_STAGES];
  logic [VALUE_BITS-1:0] track_value;
  logic [REPLY_BITS-1:0] reply_data;

  always_ff @(posedge host_clk or negedge host_reset_n) begin
    if (!host_reset_n) begin
      read_valid_q <= '0;
    end else if (write_clear) begin
      read_valid_q <= '0;
    end else begin
      read_valid_q <= {read_valid_q[READ_STAGES-1:1], read_issue};
    end
  end

  always_ff @(posedge host_clk) begin
    read_global_q <= {read_global_q[READ_STAGES-1:1], is_global};
    read_last_q <= {read_last_q[READ_STAGES-1:1], head_last};
    read_partition_q[1] <= head_partition;
    read_value_q[2] <= global_value;
    for (int stage = 2; stage <= READ_STAGES; stage++) begin
      read_partition_q[stage] <= read_partition_q[stage-1];
    end
    for (int stage = 3; stage <= READ_STAGES; stage++) begin
      read_value_q[stage] <= read_value_q[stage-1];
    end
  end

  assign track_value = part_cfg_rdata[32*read_partition_q[READ_STAGES] +: VALUE_BITS];
  assign reply_data = read_global_q[READ_STAGES] ? read_value_q[READ_STAGES]
                                                 : REPLY_BITS'(track_value);

  // RETURN STREAM
  logic [REPLY_BITS-1:0] reply_tdata;

  return_fifo #(
    .WIDTH(REPLY_BITS)
  ) u_return (
    .clk(host_clk),
    .rst_n(host_reset_n),
    .clear(write_clear),
    .open(ports_open),
    .reserve(read_issue),
    .full(return_full),
    .push(read_valid_q[READ_STAGES]),
    .push_last(read_last_q[READ_STAGES]),
    .push_data(reply_data),
    .m_axis_tdata(reply_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready)
  );

  assign m_axis_tdata = {{(32 - REPLY_BITS){1'b0}}, reply_tdata};

  // CHECKS
  // The tables and trims cross to the write clock as static values, which rests on this rule.
  no_write_in_use : assert property (@(posedge host_clk) disable iff (!host_reset_n || write_clear)
    (send_config && is_write) |-> !((running && (trim_address || (table_address && (address[6] == band_in_use))))
                                    || (changing && table_address)));

endmodule
