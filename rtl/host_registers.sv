// Global registers, run flags and the host ends of the sequencer crossings.
module host_registers (
  input  logic                          host_clk,
  input  logic                          host_reset_n,
  input  logic                          write_clear,        // reset of the write domain, on this clock
  input  logic                          write_valid,
  input  logic [7:0]                    write_address,
  input  logic [31:0]                   write_data,
  input  logic                          track_write_refused,
  input  logic [7:0]                    read_address,
  output logic [wf_pkg::RATIO_BITS-1:0] read_data,
  output logic                          running,
  output logic                          changing,
  output logic                          stopping,
  output logic                          band_in_use,
  output logic                          command_settling,
  output logic                          cmd_toggle,
  output logic [1:0]                    cmd_op,
  output logic [19:0]                   cmd_target,
  output logic [19:0]                   cmd_step,
  output logic [15:0]                   cmd_interval,
  output logic [19:0]                   cmd_switch,
  output logic [19:0]                   cmd_first,
  output logic                          cmd_band,
  input  logic                          seq_band_async,
  input  logic [3:0]                    event_toggles_async
);

  import wf_pkg::*;

  // A start reports no completion, so the parser holds a command for this many cycles after
  // the previous toggle. The sequencer then has seen the toggle and its data even at 100 MHz.
  localparam int SETTLE_CYCLES = 8;
  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES);

  localparam logic [19:0] STEP_RESET = 20'h00100;
  localparam logic [15:0] INTERVAL_RESET = 16'd1;

  // EVENTS FROM THE SEQUENCER
  // A reset of the write domain empties the toggles there at any time in the host cycle. Each event is
  // therefore taken one cycle after its edge and only outside the write clear, which comes through a
  // synchronizer of the same reset at most one cycle behind the edge.
  logic [3:0] event_level;
  logic [3:0] event_seen_q;
  logic [3:0] event_edge_q;
  logic [3:0] event_pulse;
  logic       stop_done;
  logic       change_done;
  logic       change_failed;
  logic       underflow;

  sync_2ff #(
    .WIDTH(4)
  ) u_event_sync (
    .clk(host_clk),
    .rst_n(host_reset_n),
    .d(event_toggles_async),
    .q(event_level)
  );

  always_ff @(posedge host_clk or negedge host_reset_n) begin
    if (!host_reset_n) begin
      event_seen_q <= '0;
      event_edge_q <= '0;
    end else begin
      event_seen_q <= event_level;
      event_edge_q <= event_level ^ event_seen_q;
    end
  end

  assign event_pulse = write_clear ? '0 : event_edge_q;
  assign stop_done = event_pulse[0];
  assign change_done = event_pulse[1];
  assign change_failed = event_pulse[2];
  assign underflow = event_pulse[3];

  sync_2ff #(
    .WIDTH(1)
  ) u_band_sync (
    .clk(host_clk),
    .rst_n(host_reset_n),
    .d(seq_band_async),
    .q(band_in_use)
  );

  // CHANGE REGISTERS
  logic [19:0] target_q;
  logic [19:0] step_q;
  logic [15:0] interval_q;
  logic [19:0] switch_q;
  logic [19:0] first_q;
  logic        band_q;
  logic        change_address;
  logic        change_write;
  logic        change_refused;

  assign change_address = (write_address >= REG_CHANGE_TARGET) && (write_address <= REG_CHANGE_BAND);
  assign change_write = write_valid && change_address && !changing;
  assign change_refused = write_valid && change_address && changing;

  always_ff @(posedge host_clk or negedge host_reset_n) begin
    if (!host_reset_n) begin
      target_q <= RATIO_HALF;
      step_q <= STEP_RESET;
      interval_q <= INTERVAL_RESET;
      switch_q <= RATIO_HALF;
      first_q <= RATIO_HALF;
      band_q <= 1'b0;
    end else if (change_write) begin
      case (write_address)
        REG_CHANGE_TARGET: target_q <= write_data[19:0];
        REG_CHANGE_STEP: step_q <= write_data[19:0];
        REG_CHANGE_INTERVAL: interval_q <= write_data[15:0];
        REG_CHANGE_SWITCH: switch_q <= write_data[19:0];
        REG_CHANGE_FIRST: first_q <= write_data[19:0];
        REG_CHANGE_BAND: band_q <= write_data[0];
        default: ;
      endcase
    end
  end

  // COMMANDS
  logic [1:0]             op;
  logic                   command_write;
  logic                   busy;
  logic                   ratios_valid;
  logic                   start_ok;
  logic                   stop_ok;
  logic                   change_ok;
  logic                   accept;
  logic                   command_refused;
  logic [SETTLE_BITS-1:0] settle_q;

  assign op = write_data[1:0];
  assign command_write = write_valid && (write_address == REG_COMMAND);
  assign busy = changing || stopping || command_settling;
  assign command_settling = settle_q != '0;
  assign ratios_valid = (target_q >= RATIO_HALF) && (switch_q >= RATIO_HALF) && (first_q >= RATIO_HALF);
  assign start_ok = (op == COMMAND_START) && !running && !busy;
  // A stop is taken during a change, and the sequencer carries it out once the ratio is at its goal.
  assign stop_ok = (op == COMMAND_STOP) && running && !stopping && !command_settling;
  assign change_ok = (op == COMMAND_CHANGE) && !busy && ratios_valid;
  assign accept = command_write && (start_ok || stop_ok || change_ok);
  assign command_refused = command_write && (op != 2'd0) && !(start_ok || stop_ok || change_ok);

  // RUN FLAGS
  always_ff @(posedge host_clk or negedge host_reset_n) begin
    if (!host_reset_n) begin
      running <= 1'b0;
      stopping <= 1'b0;
      changing <= 1'b0;
      settle_q <= '0;
    end else if (write_clear) begin
      running <= 1'b0;
      stopping <= 1'b0;
      changing <= 1'b0;
      settle_q <= '0;
    end else begin
      if (accept && start_ok) begin
        running <= 1'b1;
      end else if (stop_done) begin
        running <= 1'b0;
      end
      if (accept && stop_ok) begin
        stopping <= 1'b1;
      end else if (stop_done) begin
        stopping <= 1'b0;
      end
      if (accept && change_ok) begin
        changing <= 1'b1;
      end else if (change_done || change_failed) begin
        changing <= 1'b0;
      end
      if (accept) begin
        settle_q <= SETTLE_BITS'(SETTLE_CYCLES - 1);
      end else if (settle_q != '0) begin
        settle_q <= settle_q - 1'b1;
      end
    end
  end

  // COMMAND TO THE SEQUENCER
  // The change parameters are copied when a change is accepted, so register writes after it
  // never move data that the sequencer may still be sampling.
  always_ff @(posedge host_clk or negedge host_reset_n) begin
    if (!host_reset_n) begin
      cmd_toggle <= 1'b0;
    end else if (write_clear) begin
      cmd_toggle <= 1'b0;
    end else if (accept) begin
      cmd_toggle <= !cmd_toggle;
    end
  end

  always_ff @(posedge host_clk or negedge host_reset_n) begin
    if (!host_reset_n) begin
      cmd_op <= 2'd0;
    end else if (accept) begin
      cmd_op <= op;
    end
  end

  always_ff @(posedge host_clk or negedge host_reset_n) begin
    if (!host_reset_n) begin
      cmd_target <= RATIO_HALF;
      cmd_step <= STEP_RESET;
      cmd_interval <= INTERVAL_RESET;
      cmd_switch <= RATIO_HALF;
      cmd_first <= RATIO_HALF;
      cmd_band <= 1'b0;
    end else if (accept && change_ok) begin
      cmd_target <= target_q;
      cmd_step <= step_q;
      cmd_interval <= interval_q;
      cmd_switch <= switch_q;
      cmd_first <= first_q;
      cmd_band <= band_q;
    end
  end

  // STICKY STATUS
  // An event in the cycle of a clearing write stays set.
  logic [13:8] sticky_q;
  logic [13:8] sticky_set;
  logic [13:8] sticky_clear;

  assign sticky_set[8] = track_write_refused || change_refused;
  assign sticky_set[9] = change_failed;
  assign sticky_set[10] = underflow;
  assign sticky_set[11] = command_refused;
  assign sticky_set[12] = stop_done;
  assign sticky_set[13] = change_done;
  assign sticky_clear = (write_valid && (write_address == REG_STATUS)) ? write_data[13:8] : '0;

  always_ff @(posedge host_clk or negedge host_reset_n) begin
    if (!host_reset_n) begin
      sticky_q <= '0;
    end else begin
      sticky_q <= (sticky_q & ~sticky_clear) | sticky_set;
    end
  end

  // READ
  always_comb begin
    read_data = '0;
    case (read_address)
      REG_STATUS: read_data[13:0] = {sticky_q, 4'b0000, stopping, band_in_use, changing, running};
      REG_CHANGE_TARGET: read_data = target_q;
      REG_CHANGE_STEP: read_data = step_q;
      REG_CHANGE_INTERVAL: read_data[15:0] = interval_q;
      REG_CHANGE_SWITCH: read_data = switch_q;
      REG_CHANGE_FIRST: read_data = first_q;
      REG_CHANGE_BAND: read_data[0] = band_q;
      default: read_data = '0;
    endcase
  end

endmodule
