source flow/write_formatter/settings.tcl
