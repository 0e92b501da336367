source flow/track_partition/floorplan.tcl
source flow/released_pins.tcl
