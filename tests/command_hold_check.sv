module command_hold_check (
  input logic        host_clk,
  input logic        host_reset_n,
  input logic        cmd_toggle,
  input logic [19:0] cmd_target,
  input logic [19:0] cmd_step,
  input logic [15:0] cmd_interval,
  input logic [19:0] cmd_switch,
  input logic [19:0] cmd_first,
  input logic        cmd_band
);

  logic [96:0] command;

  assign command = {cmd_target, cmd_step, cmd_interval, cmd_switch, cmd_first, cmd_band};

  // DATA HELD BETWEEN TOGGLES
  // The sequencer takes the data without a synchronizer a few write-clock cycles after it sees the
  // toggle, so the data must stand still from one toggle to the next.
  assert property (@(posedge host_clk) disable iff (!host_reset_n) $changed(command) |-> $changed(cmd_toggle))
    else $error("host registers: command data changed without a toggle, target %05h step %05h interval %04h",
                cmd_target, cmd_step, cmd_interval);

endmodule

bind host_registers command_hold_check u_command_hold_check (.*);
