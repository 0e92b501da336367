source flow/write_formatter/clock_tree.tcl
