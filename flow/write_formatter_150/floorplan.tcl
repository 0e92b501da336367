source flow/write_formatter/floorplan.tcl
