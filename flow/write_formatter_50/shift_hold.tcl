source flow/write_formatter/shift_hold.tcl
