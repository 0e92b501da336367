source flow/write_formatter/floorplan.tcl
source flow/released_pins.tcl
