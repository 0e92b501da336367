source flow/write_formatter/power_grid.tcl
