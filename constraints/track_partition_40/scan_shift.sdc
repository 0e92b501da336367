source constraints/track_partition/scan_shift.sdc

# The SRAM read keeps its single cycle here. B_DOUT settles well within the 40 ns shift cycle, and while the
# chains shift they, not the read side, set the read enables, so the two-cycle rule of the bands does not hold.

# CLOCK PIN ARRIVALS
# The top brings the scan clock to wclk up to 0.1 ns before or after host_clk, through two test muxes and two
# trunks, so paths between the partition's two trees are timed across that window: host_clk is held at the
# window's middle and wclk may arrive anywhere in it. Paths within one tree keep their common window as
# reconvergence credit.
set_clock_latency -source 0.100 -clock scan_clk [get_ports host_clk]
set_clock_latency -source -early 0.0 -clock scan_clk [get_ports wclk]
set_clock_latency -source -late 0.200 -clock scan_clk [get_ports wclk]
