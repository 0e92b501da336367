source flow/common.tcl

# The partition's constraints behind the tree, without port drivers, so that
# the top's own buffers are not counted twice.
set ::clock_tree_built 1
set ::timing_view 1
set view $::env(VIEW)
set database [file join $build_dir $::env(VIEW_STAGE).odb]

# ABSTRACT
if {$view eq "lef"} {
  read_libraries slow
  read_db $database
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
} else {

  # TIMING VIEW
  # One corner alone is loaded, so that each view keeps its own corner's delays.
  read_libraries $view
  read_db $database
  read_constraints
  if {$::env(VIEW_STAGE) in {detail_route eco final}} {
    extract_parasitics -for_timing -ext_model_file $extraction_rules
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${level}_$view -cell_name $level $::env(VIEW_FILE)

  # RESET PINS
  # Inside, a raw reset reaches only the reset synchronizers, whose release is
  # a recovery check, but the model states it as setup. A setup check whose
  # data comes unclocked from a port leaves the pin unconstrained at the top,
  # so the raw reset pins get their checks back as recovery and removal.
  set channel [open $::env(VIEW_FILE)]
  set text [read $channel]
  close $channel
  foreach port $raw_reset_ports {
    set start [string first "pin(\"$port\")" $text]
    require {$start >= 0} "no pin $port in the timing view"
    set end [string first "pin(" $text [expr {$start + 1}]]
    set pin_text [string map {setup_rising recovery_rising hold_rising removal_rising} \
      [string range $text $start [expr {$end - 1}]]]
    set text [string replace $text $start [expr {$end - 1}] $pin_text]
  }
  set channel [open $::env(VIEW_FILE) w]
  puts -nonewline $channel $text
  close $channel
}
