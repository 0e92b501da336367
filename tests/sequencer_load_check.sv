module sequencer_load_check (
  input logic        clk,
  input logic        rst_n,
  input logic        cmd_accept,
  input logic [19:0] cmd_target,
  input logic [19:0] cmd_step,
  input logic [15:0] cmd_interval,
  input logic [19:0] cmd_switch,
  input logic [19:0] cmd_first,
  input logic        cmd_band,
  input logic [19:0] target_q,
  input logic [19:0] step_q,
  input logic [15:0] interval_q,
  input logic [19:0] switch_q,
  input logic [19:0] first_q,
  input logic        band_target_q
);

  logic [96:0] command;
  logic [96:0] held;
  int loads = 0;

  assign command = {cmd_target, cmd_step, cmd_interval, cmd_switch, cmd_first, cmd_band};
  assign held = {target_q, step_q, interval_q, switch_q, first_q, band_target_q};

  function automatic string fields(logic [96:0] value);
    return $sformatf("target %05h step %05h interval %04h switch %05h first %05h band %0d", value[96:77],
                     value[76:57], value[56:41], value[40:21], value[20:1], value[0]);
  endfunction

  // LOAD IN THE ACCEPTING CYCLE ALONE
  assert property (@(posedge clk) disable iff (!rst_n) cmd_accept |=> held == $past(command))
    else $error("sequencer: held command (%s) differs from the accepted one (%s)", fields(held), fields($past(command)));

  assert property (@(posedge clk) disable iff (!rst_n) !cmd_accept |=> held == $past(held))
    else $error("sequencer: held command changed outside an accepting cycle, from (%s) to (%s)", fields($past(held)),
                fields(held));

  always @(posedge clk) if (rst_n && cmd_accept) loads++;

  final begin
    $display("sequencer: %0d commands accepted", loads);
    if (loads == 0) $error("sequencer: no command was accepted, so the held command went unchecked");
  end

endmodule

bind sequencer sequencer_load_check u_load_check (.*);
