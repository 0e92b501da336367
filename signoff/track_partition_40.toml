include = "signoff/track_partition_40.limits.toml"
name = "track_partition_40"
design = "designs/$design.json"

# The design and layout that are judged. The locked bench runs with design = track_partition_40_locked.
[vars]
design = "track_partition_40"
level = "track_partition_40"

[files]
synth = "build/$level/synth.v"
def = "build/$level/final.def"
gds = "build/$level/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# One SDC for each mode, read from the project's root, at the speed grade of write clock A at 150 MHz
[[mode]]
name = "band_a"
sdc = ["constraints/track_partition_40/band_a.sdc"]
vars = { SPEED_GRADE = "150" }

[[mode]]
name = "band_b"
sdc = ["constraints/track_partition_40/band_b.sdc"]
vars = { SPEED_GRADE = "150" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/track_partition_40/scan_shift.sdc"]
vars = { SPEED_GRADE = "150" }

# Port budgets, derived from the top's register stages and wiring in doc/constraints.rst
[[timing.port]]
name = ["in_valid", "in_track*", "in_data*", "cfg_valid", "cfg_write", "cfg_track*", "cfg_address*", "cfg_wdata*", "in_ready*", "cfg_rdata*"]
input_ns = [-0.35, 2.0]
output_ns = [-0.35, 2.0]

[[timing.port]]
name = ["seq_ratio*", "seq_band", "seq_run", "track_primed*", "track_low*"]
input_ns = [-0.35, 3.0]
output_ns = [-0.35, 3.0]

[[timing.port]]
name = ["phy_slot*"]
output_ns = [-1.0, 1.8]
against = "pin"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["scan_shift"]
input_ns = [0.4, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Crossings, by the synthesized names
[[crossing]]
scheme = "synchroniser"
from = ["g_track*.u_write.write_gray_q", "g_track*.u_read.read_gray_q"]
reason = "FIFO pointers in Gray code, each taken by a two-flop synchronizer on the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_write_reset.stage2_q"]
reason = "release of the write-domain reset, which the host side synchronizes before it accepts beats after a flush"

[[crossing]]
scheme = "static"
from = ["u_registers.g_track*.g_band*.g_entry*.entry_q", "u_registers.g_trim*.trim_q"]
reason = "precompensation tables and trims, written only while the tracks do not use them (the parser refuses other writes and the testbench asserts it)"

[[crossing]]
scheme = "reset"
from = ["host_rst_n", "wclk_rst_n"]
modes = ["band_a", "band_b"]
reason = "raw asynchronous resets, each taken by a reset synchronizer on every clock that it resets"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the scan ports and the flops' scan inputs are joined only in the layout"

# Configuration bus wider than the track registers
[[allow]]
what = "constant_output"
names = ["cfg_rdata[5]", "cfg_rdata[6]", "cfg_rdata[7]", "cfg_rdata[8]", "cfg_rdata[9]", "cfg_rdata[10]", "cfg_rdata[11]", "cfg_rdata[12]", "cfg_rdata[13]", "cfg_rdata[14]", "cfg_rdata[15]", "cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "tables and trims hold 5 bits, so the upper bits of the 32-bit configuration read bus are 0"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "tables and trims hold 5 bits, so the upper bits of the 32-bit configuration write bus are ignored"
