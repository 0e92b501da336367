source flow/common.tcl
load_stage scan_stitch

# PORT BUFFERS
# The modes hold the scan inputs constant, and inputs under case analysis get
# no port buffer, so the constants are lifted for this step.
unset_case_analysis [get_ports $scan_in_port*]
buffer_ports

# HOLD PADDING AT PORTS
# Where a level's settings name ports and a delay cell, the cell goes ahead of
# each such port's buffer. The top's PHY slots need it in scan shift, where
# they leave on the same edge as the scan clock's mean arrival.
if {[info exists padded_ports]} {
  lassign $padded_ports pattern cell
  set padded 0
  foreach port [get_ports $pattern] {
    set port_net [get_nets -of_objects $port]
    foreach pin [get_pins -of_objects $port_net] {
      if {[get_property $pin direction] eq "output"} {
        set buffer_input [get_pins [get_full_name [get_property $pin instance]]/A]
        set name "[string map {[ _ ] {}} [get_full_name $port]]_hold"
        insert_buffer -buffer_cell $cell -load_pins $buffer_input -buffer_name $name -net_name $name
        # Repair would take the cell out again as a buffer that no setup path
        # needs. The new cell drives the port buffer, and its name carries a
        # number after the one given.
        foreach driver [get_pins -of_objects [get_nets -of_objects $buffer_input]] {
          if {[get_property $driver direction] eq "output"} {
            set_dont_touch [get_property $driver instance]
          }
        }
        incr padded
      }
    }
  }
  puts "hold padding: $padded ports behind $cell"
}

# TIED OUTPUTS
# Synthesis ties constant outputs to one tie cell, whose drive the timing view
# would share out among all of them. Each such port gets a tie cell of its own.
set block [ord::get_db_block]
set tied 0
foreach net [$block getNets] {
  set ports [$net getBTerms]
  if {[llength $ports] == 0} {
    continue
  }
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [lsearch -exact $tie_masters [[[$iterm getInst] getMaster] getName]] >= 0} {
      set tie $iterm
    }
  }
  if {$tie eq ""} {
    continue
  }
  set master [[$tie getInst] getMaster]
  foreach port $ports {
    set box [[lindex [$port getBPins] 0] getBBox]
    # Bus brackets would need escaping in the parasitics, so the new names drop them.
    set name [string map {[ _ ] {}} [$port getName]]
    set inst [odb::dbInst_create $block $master "${name}_tie"]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block "${name}_tied"]
    $port disconnect
    $port connect $port_net
    [$inst findITerm [[$tie getMTerm] getName]] connect $port_net
    incr tied
  }
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $net
  }
}
puts "ties: $tied tied outputs with a tie cell of their own"
global_connect

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup

# LEGALIZE
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage detail_place
report_design_area

save_stage detail_place
write_verilog [file join $build_dir detail_place.v]
