# INPUTS
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set partition_count 4
set session "${mode}_$corner"
file mkdir $out_dir
set summary_file [file join $out_dir $session.tsv]
file delete -force $summary_file [file join $out_dir $session.rpt] [file join $out_dir $session.clocks.tsv]

proc fail {message} {
  puts "FLAT TIMING FAIL $::session: $message"
  exit 1
}

proc require_file {path} {
  if {$path eq "" || ![file readable $path]} {
    fail "cannot read '$path'"
  }
  return $path
}

proc capture {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    fail "$command: $message"
  }
  return $text
}

proc figure {command pattern} {
  set text [capture $command]
  if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
    fail "no figure in the output of '$command': [string trim $text]"
  }
  return $value
}

switch $corner {
  slow {
    set cell_liberty $::env(SLOW_LIB)
    set sram_liberty $::env(SRAM_SLOW_LIB)
  }
  fast {
    set cell_liberty $::env(FAST_LIB)
    set sram_liberty $::env(SRAM_FAST_LIB)
  }
  default {
    fail "unknown corner $corner"
  }
}
set sdc [require_file constraints/write_formatter/$mode.sdc]
set top_netlist [require_file $::env(TOP_NETLIST)]
set partition_netlist [require_file $::env(PARTITION_NETLIST)]
set top_spef [require_file $::env(TOP_SPEF)]
set partition_spef [require_file $::env(PARTITION_SPEF)]

# DESIGN
read_lef [require_file $::env(TECH_LEF)]
read_lef [require_file $::env(CELL_LEF)]
read_lef [require_file $::env(SRAM_LEF)]
read_liberty [require_file $cell_liberty]
read_liberty [require_file $sram_liberty]
read_verilog $partition_netlist
read_verilog $top_netlist
link_design -hier write_formatter

set partitions {}
for {set k 0} {$k < $partition_count} {incr k} {
  set instance [get_cells -quiet u_partition_$k]
  # Linking by hierarchy gives each copy a module of its own, named after it.
  if {[llength $instance] != 1 || ![string match track_partition* [get_property $instance ref_name]]} {
    fail "no instance u_partition_$k of track_partition"
  }
  lappend partitions u_partition_$k
}

# PARASITICS
read_spef $top_spef
foreach partition $partitions {
  read_spef -path $partition $partition_spef
}

# Tie cells and pins that drive nothing carry no parasitics, and are left
# out of the count.
set unannotated 0
foreach line [split [capture {report_parasitic_annotation -report_unannotated}] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] == 0} {
    fail "unannotated driver $name is neither pin nor port"
  }
  if {[string match */L_HI $name] || [string match */L_LO $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    incr unannotated
    if {$unannotated <= 10} {
      puts "no parasitics on the net of $name"
    }
  }
}

# CONSTRAINTS
# The top's constraints create the forwarded clocks once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc

# A partition's own exceptions inside it, such as the two-cycle SRAM read of
# release 4.0, come as MODE:FILE pairs and are read in their modes alone.
if {[info exists ::env(FLAT_EXCEPTIONS)]} {
  foreach pair $::env(FLAT_EXCEPTIONS) {
    lassign [split $pair :] exception_mode exception_file
    if {$exception_mode eq $mode} {
      source [require_file $exception_file]
    }
  }
}
set_propagated_clock [all_clocks]

# SLACK
set setup_wns [figure {report_worst_slack -max -digits 4} {worst slack max (\S+)}]
set setup_tns [figure {report_tns -max -digits 4} {tns max (\S+)}]
set hold_wns [figure {report_worst_slack -min -digits 4} {worst slack min (\S+)}]
set hold_tns [figure {report_tns -min -digits 4} {tns min (\S+)}]
set worst_paths [capture {report_checks -path_delay max -digits 3}]
append worst_paths [capture {report_checks -path_delay min -digits 3}]

# CLOCK EDGES AT THE PINS
# Each clock's latency is counted from its own edge at its source port, so
# that the waveform and any source latency drop out.
proc arrivals {pin} {
  set result {}
  foreach line [split [capture [list report_arrival -digits 4 $pin]] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    # Data arrivals from a port without an input delay carry no clock and
    # are passed over.
    if {![regexp {^(?:\((\S+) ([\^v])\) )?r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge rise_min rise_max fall_min fall_max]} {
      fail "unparsed arrival at [get_full_name $pin]: $line"
    }
    if {$clock ne ""} {
      lappend result [list $clock $edge $rise_max $fall_max]
    }
  }
  return $result
}

set edge_time [dict create]
set clocks {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated] || [get_property $clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    fail "clock $name has [llength $sources] sources"
  }
  foreach entry [arrivals $sources] {
    lassign $entry source edge rise_max fall_max
    if {$source eq $name} {
      dict set edge_time $name $edge [expr {$edge eq "^" ? $rise_max : $fall_max}]
    }
  }
  if {![dict exists $edge_time $name ^] || ![dict exists $edge_time $name v]} {
    fail "no edges of $name at its source"
  }
  lappend clocks $name
}

# CLOCK DOMAINS
# A domain is one clock behind one tree root: the first cell, walking back from
# a sink, that is neither a buffer, an inverter, a delay cell nor a clock gate.
# The glitch-free mux and the test muxes so split the write clock into the
# registers of each mux side and those behind the muxed clock.
set tree_cells {
  sg13g2_buf_* A
  sg13g2_inv_* A
  sg13g2_dlygate* A
  sg13g2_slgcp_* CLK
  sg13g2_lgcp_* CLK
}
set root_of_net [dict create]

proc driver_of {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    if {![get_property $pin is_hierarchical]} {
      return $pin
    }
  }
  return ""
}

proc tree_root {pin} {
  set walked {}
  set net [get_nets -of_objects $pin]
  set root ""
  while {$root eq ""} {
    set name [get_full_name $net]
    if {[dict exists $::root_of_net $name]} {
      set root [dict get $::root_of_net $name]
      break
    }
    lappend walked $name
    if {[llength $walked] > 500} {
      fail "no root behind [get_full_name $pin]"
    }
    set port [get_ports -quiet -of_objects $net]
    if {[llength $port] == 1} {
      set root [get_full_name $port]
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      # Inside a partition a port's net bears the port's name, and the
      # walk goes on with the net outside that port.
      set boundary [get_pins -quiet $name]
      if {[llength $boundary] != 1 || ![get_property $boundary is_hierarchical]} {
        fail "clock net $name has no driver"
      }
      set net [get_nets -of_objects $boundary]
      continue
    }
    set instance [get_property $driver instance]
    set input ""
    foreach {pattern pin_name} $::tree_cells {
      if {[string match $pattern [get_property $instance ref_name]]} {
        set input $pin_name
        break
      }
    }
    if {$input eq ""} {
      set root [get_full_name $instance]
      break
    }
    set net [get_nets -of_objects [get_pins [get_full_name $instance]/$input]]
  }
  foreach name $walked {
    dict set ::root_of_net $name $root
  }
  return $root
}

# LATENCY AT EVERY REGISTER AND SRAM CLOCK PIN
# Every sink in this kit, flip-flop, latch or SRAM, acts on its rising input,
# so that transition gives its latency. A sink that no clock reaches would
# drop out of its domain unseen, and fails. A spare flop's clock is tied off,
# so it belongs to no domain and is counted apart.
set latency [dict create]
set sink_root [dict create]
set sink_cell [dict create]
set sink_count 0
set spare_count 0
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
  set name [get_full_name $pin]
  if {[regexp {(^|/)spare_c[0-9]+_[^/]*/CLK$} $name] && [sta::pin_sim_logic_value $pin] in {0 1}} {
    incr spare_count
    continue
  }
  dict set sink_root $name [tree_root $pin]
  dict set sink_cell $name [get_property [get_property $pin instance] ref_name]
  set clocked 0
  foreach entry [arrivals $pin] {
    lassign $entry clock edge rise_max fall_max
    if {$rise_max eq "---" || ![dict exists $edge_time $clock]} {
      continue
    }
    set value [expr {$rise_max - [dict get $edge_time $clock $edge]}]
    if {![dict exists $latency $clock $name] || $value > [dict get $latency $clock $name]} {
      dict set latency $clock $name $value
    }
    set clocked 1
  }
  if {!$clocked} {
    fail "no clock reaches $name"
  }
  incr sink_count
}
if {$sink_count == 0} {
  fail "no register clock pin in the design"
}

proc spread {values} {
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $earliest $mean $latest]
}

proc block_of {name} {
  foreach partition $::partitions {
    if {[string match $partition/* $name]} {
      return $partition
    }
  }
  return top
}

# DOMAINS
# In the bands a domain is one clock behind one root, over all its sinks. In
# scan shift all registers run on scan_clk, and the domains are the trees that
# the chains keep to: each root at the top, and each root in every partition
# apart, over the scan flops alone (every flop is on a chain).
set scan_cell sg13g2_sdf*
set domains [dict create]
if {$mode eq "scan_shift"} {
  dict for {name cell} $sink_cell {
    if {[string match $scan_cell $cell]} {
      dict set domains [list scan_clk [dict get $sink_root $name] [block_of $name]] $name [dict get $latency scan_clk $name]
    }
  }
  if {[dict size $domains] == 0} {
    fail "no scan flop among the registers"
  }
} else {
  dict for {clock sinks} $latency {
    dict for {name value} $sinks {
      dict set domains [list $clock [dict get $sink_root $name] all] $name $value
    }
  }
}

set report [open [file join $out_dir $session.rpt] w]
puts $report "Flat timing of write_formatter, mode $mode, corner $corner"
puts $report ""
puts $report [format "%-28s %10s %10s" "" "WNS (ns)" "TNS (ns)"]
puts $report [format "%-28s %10.4f %10.4f" setup $setup_wns $setup_tns]
puts $report [format "%-28s %10.4f %10.4f" hold $hold_wns $hold_tns]
puts $report [format "%-28s %10d" "unannotated drivers" $unannotated]
puts $report ""
puts $report $worst_paths
puts $report ""

# INSERTION BY CLOCK
set clock_rows {}
set worst_insertion_clock ""
puts $report [format "%-10s %7s %13s %10s %12s" clock sinks "earliest (ns)" "mean (ns)" "latest (ns)"]
foreach clock [lsort [dict keys $latency]] {
  lassign [spread [dict values [dict get $latency $clock]]] count earliest mean latest
  puts $report [format "%-10s %7d %13.4f %10.4f %12.4f" $clock $count $earliest $mean $latest]
  lappend clock_rows [list insertion $clock - - $count $earliest $mean $latest]
  if {$worst_insertion_clock eq "" || $latest > $worst_insertion} {
    set worst_insertion $latest
    set worst_insertion_clock $clock
  }
}
puts $report ""

# SKEW BY DOMAIN
puts $report [format "%-10s %-28s %-14s %7s %12s %13s %10s  %s" clock root block sinks "latest (ns)" "earliest (ns)" "skew (ns)" "latest sink"]
set worst_skew_domain ""
foreach domain [lsort [dict keys $domains]] {
  lassign $domain clock root block
  set sinks [dict get $domains $domain]
  lassign [spread [dict values $sinks]] count earliest mean latest
  set latest_sink [lindex [lsort -stride 2 -index 1 -real -decreasing $sinks] 0]
  set skew [expr {$latest - $earliest}]
  puts $report [format "%-10s %-28s %-14s %7d %12.4f %13.4f %10.4f  %s" $clock $root $block $count \
    $latest $earliest $skew $latest_sink]
  lappend clock_rows [list domain $clock $root $block $count $earliest $mean $latest]
  if {$worst_skew_domain eq "" || $skew > $worst_skew} {
    set worst_skew $skew
    set worst_skew_domain "$clock behind $root"
    if {$block ne "all"} {
      append worst_skew_domain " in $block"
    }
  }
}

# LATENCY BY BLOCK
# Each domain's sinks grouped by the top-level instance that holds them, so a
# skew shows where it comes from.
puts $report ""
puts $report [format "%-10s %-28s %-24s %7s %12s %13s" clock root block sinks "latest (ns)" "earliest (ns)"]
foreach domain [lsort [dict keys $domains]] {
  lassign $domain clock root
  set groups [dict create]
  dict for {name value} [dict get $domains $domain] {
    # Partitions are instances (u_partition_0/...); the top's own registers
    # keep their module path in the name (u_sequencer.switch_q...).
    dict lappend groups [lindex [split $name /.] 0] $value
  }
  foreach block [lsort [dict keys $groups]] {
    lassign [spread [dict get $groups $block]] count earliest mean latest
    puts $report [format "%-10s %-28s %-24s %7d %12.4f %13.4f" $clock $root $block $count $latest $earliest]
  }
}

# OUTPUT REGISTERS OF THE 16 TRACKS
# They are the registers behind each partition's phy_slot pins, and all must
# be on the mode's write clock, which in scan shift is scan_clk.
set write_clock [dict get {band_a wclk_a band_b wclk_b scan_shift scan_clk} $mode]
set track_values {}
puts $report ""
puts $report [format "%-14s %10s %12s %12s" partition registers "latest (ns)" "earliest (ns)"]
foreach partition $partitions {
  set values {}
  foreach pin [get_fanin -to [get_pins $partition/phy_slot*] -startpoints_only] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set name [get_full_name $pin]
    if {![dict exists $latency $write_clock $name]} {
      fail "$name, behind $partition/phy_slot, is not on $write_clock"
    }
    lappend values [dict get $latency $write_clock $name]
  }
  if {[llength $values] == 0} {
    fail "no register drives $partition/phy_slot"
  }
  lassign [spread $values] count earliest mean latest
  puts $report [format "%-14s %10d %12.4f %12.4f" $partition $count $latest $earliest]
  lappend track_values {*}$values
}
lassign [spread $track_values] track_registers earliest mean latest
set track_skew [expr {$latest - $earliest}]
lappend clock_rows [list tracks $write_clock - - $track_registers $earliest $mean $latest]
puts $report [format "%-14s %10d %12.4f %12.4f   skew %.4f ns" all $track_registers $latest $earliest $track_skew]
close $report

# PARTITION CLOCK PINS IN SHIFT
# Where a partition's constraints time the paths between its two trees across
# a window of scan-clock arrivals at its wclk and host_clk pins, the top must
# keep every copy within it. A pin's arrival is the earliest at the cells that
# it drives inside the partition.
if {$mode eq "scan_shift" && [info exists ::env(SHIFT_PIN_WINDOW)]} {
  set window $::env(SHIFT_PIN_WINDOW)
  if {![string is double -strict $window] || $window <= 0} {
    fail "the pin window '$window' is not a positive number of ns"
  }
  foreach partition $partitions {
    set pin_arrival [dict create]
    foreach port {wclk host_clk} {
      set loads [get_pins -quiet -of_objects [get_nets -quiet $partition/$port] -filter "direction == input"]
      if {[llength $loads] == 0} {
        fail "no cells behind $partition/$port"
      }
      set earliest inf
      foreach load $loads {
        foreach entry [arrivals $load] {
          lassign $entry clock edge rise_max
          if {$clock eq "scan_clk" && $edge eq "^"} {
            set earliest [expr {min($earliest, $rise_max - [dict get $edge_time scan_clk ^])}]
          }
        }
      }
      if {$earliest == inf} {
        fail "no scan clock at $partition/$port"
      }
      dict set pin_arrival $port $earliest
    }
    set difference [expr {[dict get $pin_arrival wclk] - [dict get $pin_arrival host_clk]}]
    puts [format "shift pins %s: wclk %.4f ns, host_clk %.4f ns, wclk later by %.4f ns, window %.3f ns" \
      $partition [dict get $pin_arrival wclk] [dict get $pin_arrival host_clk] $difference $window]
    if {abs($difference) > $window} {
      fail [format "%s: wclk arrives %.4f ns after host_clk, beyond the partition's window of %.3f ns" $partition $difference $window]
    }
  }
}

# SUMMARY
# The summary is written after the rows of the skew report, so that it never
# stands beside a clocks file left incomplete.
set clocks_file [file join $out_dir $session.clocks.tsv]
set table [open $clocks_file.new w]
puts $table [join {kind clock root block sinks earliest mean latest} \t]
foreach row $clock_rows {
  lassign $row kind clock root block count earliest mean latest
  puts $table [join [list $kind $clock $root $block $count [format %.4f $earliest] [format %.4f $mean] [format %.4f $latest]] \t]
}
close $table
file rename -force $clocks_file.new $clocks_file

set summary [open $summary_file.new w]
foreach {key value} [list \
    session $session setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns \
    unannotated $unannotated sinks $sink_count \
    insertion $worst_insertion insertion_clock $worst_insertion_clock \
    skew $worst_skew skew_clock $worst_skew_domain \
    track_skew $track_skew track_registers $track_registers track_clock $write_clock \
    top_netlist [file normalize $top_netlist] partition_netlist [file normalize $partition_netlist] \
    top_spef [file normalize $top_spef] partition_spef [file normalize $partition_spef]] {
  puts $summary "$key\t$value"
}
close $summary
file rename -force $summary_file.new $summary_file
puts [format "flat timing %s: setup WNS %.3f ns, hold WNS %.3f ns, insertion %.3f ns (%s), skew %.3f ns (%s), track skew %.3f ns, %d spare flops with their clocks tied off" \
  $session $setup_wns $hold_wns $worst_insertion $worst_insertion_clock $worst_skew $worst_skew_domain $track_skew $spare_count]
