source flow/common.tcl
load_stage power_grid

# PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
set hook [file join $level_dir global_place.tcl]
if {[file exists $hook]} {
  source $hook
}

report_design_area > [file join $report_dir global_place_area.rpt]
save_stage global_place

# CHECKS
# Every endpoint must be constrained. Left out are pins that the mode holds
# constant, and an output port that carries a clock, as the forwarded clock
# becomes a generated clock on it once the tree is built.
set report [file join $report_dir global_place_unconstrained.rpt]
check_setup -unconstrained_endpoints -verbose > $report
set channel [open $report]
set unconstrained {}
foreach line [split [read $channel] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "output" && [sta::is_clock [sta::get_port_pin $port]]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  lappend unconstrained $name
}
close $channel
require {[llength $unconstrained] == 0 || !$::env(FLOW_STRICT)} \
  "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4], listed in $report"
