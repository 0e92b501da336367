source flow/write_formatter_150/clock_tree.tcl
