source flow/write_formatter_150/shift_hold.tcl
