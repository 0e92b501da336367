include = ["signoff/write_formatter_150.limits.toml", "signoff/write_formatter.power.toml"]
name = "write_formatter_32"
design = "designs/$design.json"

# The design and layout that are judged: the RTL of revision 3.2 and its top, laid out by the flow of the
# 3.1 top with the 3.1 partition. The locked bench runs with design = write_formatter_32_locked.
[vars]
design = "write_formatter_32"
level = "write_formatter_32"
partition = "track_partition_31"

[files]
synth = "build/$level/synth.v"
def = "build/$level/final.def"
gds = "build/$level/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "track_partition"
lef = "build/$partition/track_partition.lef"
gds = "build/$partition/final.gds"
report = "build/signoff/$partition/report.json"
lib = { slow = "build/$partition/track_partition_slow.lib", typical = "build/$partition/track_partition_typ.lib", fast = "build/$partition/track_partition_fast.lib" }

# One SDC for each mode, read from the project's root, at the speed grade of write clock A at 150 MHz
[[mode]]
name = "band_a"
sdc = ["constraints/write_formatter/band_a.sdc"]
vars = { SPEED_GRADE = "150" }

[[mode]]
name = "band_b"
sdc = ["constraints/write_formatter/band_b.sdc"]
vars = { SPEED_GRADE = "150" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/write_formatter/scan_shift.sdc"]
vars = { SPEED_GRADE = "150" }

# Scan shift holds the scan ports, the host streams and the PHY slots to the tester's budget, against the scan clock
[[timing.port]]
name = ["s_axis_*", "m_axis_*", "scan_in*", "scan_out*", "phy*_slot*"]
modes = ["scan_shift"]
input_ns = [0.4, 3.6]
output_ns = [0.0, 3.6]


# Crossings, by the synthesized names

[[crossing]]
scheme = "synchroniser"
from = ["u_underflow_flags.request_q"]
reason = "underflow track flags: the request toggle, taken by a two-flop synchronizer on the host clock"

[[crossing]]
scheme = "qualified"
from = ["u_underflow_flags.flags_q"]
reason = "underflow track flags, held from their request toggle until the acknowledge returns and read only in the host cycle in which the synchronized request first differs from the seen value"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_interface.u_registers.underflow_seen_q"]
reason = "underflow track flags: the acknowledge toggle, taken by a two-flop synchronizer on the write clock"
[[crossing]]
scheme = "synchroniser"
from = ["u_host_interface.u_registers.cmd_toggle"]
reason = "speed-change command toggle, taken by a two-flop synchronizer in the sequencer"

[[crossing]]
scheme = "qualified"
from = ["u_host_interface.u_registers.cmd_op", "u_host_interface.u_registers.cmd_target", "u_host_interface.u_registers.cmd_step", "u_host_interface.u_registers.cmd_interval", "u_host_interface.u_registers.cmd_switch", "u_host_interface.u_registers.cmd_first", "u_host_interface.u_registers.cmd_band"]
reason = "command data, held from its toggle until the next one and read only after the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.event_toggles_q", "u_sequencer.seq_band_q"]
reason = "sequencer events as toggles and the band in use as a level, each taken by a two-flop synchronizer on the host clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_watchdog.done_toggle_q", "u_watchdog.failed_toggle_q"]
reason = "the watchdog's verdict on a switch as toggles, taken by a two-flop synchronizer in the sequencer"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.select_q", "u_clock_mux.enable_a", "u_clock_mux.enable_b"]
to = ["u_watchdog.u_sync.stage1_q"]
reason = "the mux select and the side that is on, taken by the watchdog's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.select_q", "u_watchdog.reselect_q", "u_clock_mux.enable_a", "u_clock_mux.enable_b"]
to = ["u_clock_mux.u_select_sync_a.stage1_q", "u_clock_mux.u_select_sync_b.stage1_q"]
gated_by = ["u_sequencer.select_q", "u_watchdog.reselect_q", "u_clock_mux.enable_a", "u_clock_mux.enable_b"]
reason = "each side's request of the glitch-free mux (the select or the watchdog's reselect, while the other side's enable is low), taken by that side's two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_watchdog.clear_q"]
reason = "the watchdog's clear of a failed side, which resets that side's synchronizer and enable at once and is released only at the next change request"

[[crossing]]
scheme = "other"
from = ["host_rst_n", "wclk_rst_n"]
to = ["u_partition_*.host_rst_n", "u_partition_*.wclk_rst_n"]
modes = ["band_a", "band_b"]
reason = "raw asynchronous resets passed to the partitions, which synchronize them to each of their clocks and are checked so at their own sign-off"

[[crossing]]
scheme = "synchroniser"
from = ["u_write_reset_sync.stage2_q"]
to = ["u_host_write_sync.stage1_q"]
reason = "the write domain's reset, taken by a two-flop synchronizer on the host clock whose output clears the host side on that clock"

[[crossing]]
scheme = "other"
from = ["host_rst_n", "wclk_rst_n"]
to = ["u_host_interface.u_skid.*", "u_host_interface.u_return.*"]
modes = ["band_a", "band_b"]
reason = "raw resets gating the ingress ready and the return valid, so that both ports fall at once with either reset; the registers reached take only whether the beat or reply of that cycle passed the port, as the port showed it"

[[crossing]]
scheme = "reset"
from = ["host_rst_n", "wclk_rst_n"]
modes = ["band_a", "band_b"]
reason = "raw asynchronous resets, each taken by a reset synchronizer on every clock of the top that it resets"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the scan ports and the flops' scan inputs are joined only in the layout"

# Return stream wider than any register
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[20]", "m_axis_tdata[21]", "m_axis_tdata[22]", "m_axis_tdata[23]", "m_axis_tdata[24]", "m_axis_tdata[25]", "m_axis_tdata[26]", "m_axis_tdata[27]", "m_axis_tdata[28]", "m_axis_tdata[29]", "m_axis_tdata[30]", "m_axis_tdata[31]"]
reason = "the widest register that reads back holds 20 bits (the ratios), so the upper bits of the 32-bit return stream are 0"

# PINS OF RELEASE 3.1
# The 3.2 top is laid out by the flow of the 3.1 top and takes its place in
# the chip, so its ports, pins, their order and the outline are those of 3.1.
[frozen]
start = "build/write_formatter_31/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.2 replaces the top of release 3.1 in the chip"
