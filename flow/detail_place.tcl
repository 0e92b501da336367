source flow/common.tcl
load_stage scan_stitch

# PORT BUFFERS
# The modes hold the scan inputs constant, and inputs under case analysis get
# no port buffer, so the constants are lifted for this step.
unset_case_analysis [get_ports $scan_in_port*]
buffer_ports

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
