source constraints/track_partition/scan_shift.sdc

# The SRAM read keeps its single cycle here. B_DOUT settles well within the 40 ns shift cycle, and while the
# chains shift they, not the read side, set the read enables, so the two-cycle rule of the bands does not hold.

# CLOCK PIN ARRIVALS
# The top brings the scan clock to wclk up to 0.1 ns before or after host_clk, through two test muxes and two
# trunks. The window is the clock's source latency, so paths between the partition's two trees are timed with
# either port up to 0.1 ns late, while paths within one tree keep it as reconvergence credit.
set_clock_latency -source -early 0.0 [get_clocks scan_clk]
set_clock_latency -source -late 0.100 [get_clocks scan_clk]
