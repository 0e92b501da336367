source constraints/track_partition/scan_shift.sdc

# The SRAM read keeps its single cycle here. B_DOUT settles well within the 40 ns shift cycle, and while the
# chains shift they, not the read side, set the read enables, so the two-cycle rule of the bands does not hold.
