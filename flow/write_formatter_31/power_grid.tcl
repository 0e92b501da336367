source flow/write_formatter_150/power_grid.tcl
