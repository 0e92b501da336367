source flow/write_formatter/global_route.tcl
