# SOURCE CLOCKS IN SHIFT
# In shift the scan clock reaches the glitch-free mux's own registers through
# the source test muxes, ahead of the trunks and their trees, while the scan
# ports' budgets count from the mean arrival of all registers. Delay cells on
# that branch of the scan clock bring those registers to the mean. The bands
# do not pass this branch.
set block [ord::get_db_block]

# Clock pins of the rising-edge registers behind a net, through the tree
proc clock_sinks {net} {
  set sinks {}
  set waiting [list $net 0]
  while {[llength $waiting] > 0} {
    set waiting [lassign $waiting net inverted]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK" && [$inst findITerm $::scan_output_pin] ne "NULL"} {
        if {!$inverted} {
          lappend sinks [$inst getName]/CLK
        }
        continue
      }
      foreach {pattern input output inverts} $::clock_path_cells {
        if {[string match $pattern $master] && $pin eq $input} {
          lappend waiting [[$inst findITerm $output] getNet] [expr {$inverted ^ $inverts}]
        }
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set source_pins {}
set source_inputs {}
foreach cell $source_clock_cells {
  lappend source_pins {*}[clock_sinks [[[$block findInst $cell] findITerm $root_output_pin] getNet]]
  lappend source_inputs [get_pins $cell/$source_scan_clock_pin]
}
set other_pins {}
foreach {clock root_cell partition_pin sdc_clock} $trunk_clocks {
  lappend other_pins {*}[clock_sinks [[[$block findInst $root_cell] findITerm $root_output_pin] getNet]]
}

proc source_lag {} {
  return [expr {[mean_arrival $::other_pins] - [mean_arrival $::source_pins]}]
}
lassign [close_lag $source_inputs scan_source_delay source_lag] count lag
puts [format "shift: source registers delayed by %d cells, %.3f ns ahead of the mean" $count $lag]
detailed_placement
