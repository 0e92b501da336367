# Nets of the released top that the patch joins, found by their function of the registers
interval_over true ((reg("u_sequencer.count_q") + 1) & 0xffff) >= reg("u_sequencer.interval_q")
interval_over_n inverted ((reg("u_sequencer.count_q") + 1) & 0xffff) >= reg("u_sequencer.interval_q")
