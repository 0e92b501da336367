# INPUTS
set level $::env(LEVEL)
set report_file $::env(REPORT)
set partition_count 4
file mkdir [file dirname $report_file]
file delete -force $report_file

proc fail {message} {
  puts "RESET PATHS FAIL $::level: $message"
  exit 1
}

proc require_file {path} {
  if {$path eq "" || ![file readable $path]} {
    fail "cannot read '$path'"
  }
  return $path
}

proc run {command} {
  if {[catch {uplevel 1 $command} message]} {
    fail "$command: $message"
  }
  return $message
}

set top_netlist [require_file $::env(TOP_NETLIST)]
set partition_netlist [require_file $::env(PARTITION_NETLIST)]

# Each entry is the end of a register name, from a dot on, that at least one
# register kept by a reset of the write domain must have.
set kept_names $::env(KEPT_REGISTERS)
if {[llength $kept_names] == 0} {
  fail "no kept registers named"
}

# DESIGN
run {read_liberty [require_file $::env(SLOW_LIB)]}
run {read_liberty [require_file $::env(SRAM_SLOW_LIB)]}
run {read_verilog $partition_netlist}
run {read_verilog $top_netlist}
run {link_design write_formatter}

for {set k 0} {$k < $partition_count} {incr k} {
  set instance [get_cells -quiet u_partition_$k]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "track_partition"} {
    fail "no instance u_partition_$k of track_partition"
  }
  if {[llength [get_cells -quiet u_partition_$k/*]] == 0} {
    fail "u_partition_$k is empty, the partition netlist did not link"
  }
}

# Every leaf cell must come from a library, or the traces below would stop at it.
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    fail "no library cell for [get_full_name $cell] ([get_property $cell ref_name])"
  }
}

# FUNCTIONAL CLOCKS
# Scan muxes select the functional clock and scan is held off, so the traces
# follow the mission paths alone.
set domain_of_clock {host_clk host wclk_a write wclk_b write}
foreach port {host_clk wclk_a wclk_b} {
  run [list create_clock -name $port -period 10 [get_ports $port]]
}
run {set_case_analysis 0 [get_ports test_mode]}
run {set_case_analysis 0 [get_ports scan_en]}

# REGISTERS
# A register is named after its RTL register, taken from the cell name where
# synthesis kept it: the cell suffix and the bit index are dropped.
proc register_name {instance} {
  set name [string map {/ .} $instance]
  regsub {\$_[A-Za-z0-9_]*$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

proc owner {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

set registers {}
foreach cell [all_registers -cells] {
  lappend registers [get_full_name $cell]
}
# The timer counts clears and presets among the data pins as well.
foreach {kind option} {async -async_pins clock -clock_pins data -data_pins output -output_pins} {
  foreach pin [all_registers $option] {
    set name [get_full_name $pin]
    if {![info exists pin_kind($name)]} {
      lappend pins_of($kind,[owner $pin]) $pin
      set pin_kind($name) $kind
    }
  }
}

proc domain {instance} {
  set domains {}
  if {[info exists ::pins_of(clock,$instance)]} {
    foreach pin $::pins_of(clock,$instance) {
      foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {[dict exists $::domain_of_clock $name]} {
          lappend domains [dict get $::domain_of_clock $name]
        }
      }
    }
  }
  return [lsort -unique $domains]
}

# ASYNCHRONOUS CLEARS
# The raw reset ports behind each register's clear and preset, through the
# reset synchronizers, whose stages assert as their own clear asserts.
proc reset_ports {instance} {
  if {[info exists ::reset_memo($instance)]} {
    return $::reset_memo($instance)
  }
  set ::reset_memo($instance) {}
  set ports {}
  if {[info exists ::pins_of(async,$instance)]} {
    foreach pin $::pins_of(async,$instance) {
      foreach start [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled] {
        set name [get_full_name $start]
        if {[llength [get_ports -quiet $name]] == 1} {
          lappend ports $name
        } elseif {[info exists ::pin_kind($name)] && $::pin_kind($name) eq "clock"} {
          lappend ports {*}[reset_ports [owner $start]]
        }
      }
    }
  }
  set ::reset_memo($instance) [lsort -unique $ports]
  return $::reset_memo($instance)
}

set kept {}
set cleared {}
foreach instance $registers {
  set domain [domain $instance]
  set resets [reset_ports $instance]
  set domain_of($instance) $domain
  if {$domain eq "host" && $resets eq "host_rst_n"} {
    lappend kept $instance
    set is_kept($instance) 1
  } elseif {"wclk_rst_n" in $resets} {
    lappend cleared $instance
  }
}

# GUARD
set kept_registers [lsort -unique [lmap instance $kept {register_name $instance}]]
foreach ending $kept_names {
  if {[llength [lsearch -all -inline -glob $kept_registers "*.$ending"]] == 0} {
    fail "no register *.$ending is cleared by host_rst_n alone"
  }
}

# CLOCK GATES
# A clock gate is a cell other than a register with a clock input. Its other
# inputs count as enables of every register behind it.
set register_cells [dict create]
foreach instance $registers {
  dict set register_cells $instance 1
}
set gated [dict create]
set gate_cells [dict create]
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0"] {
  set instance [get_full_name $cell]
  if {[dict exists $register_cells $instance]} {
    continue
  }
  set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
  set clocked 0
  foreach pin $inputs {
    if {[get_property $pin is_clock]} {
      set clocked 1
    }
  }
  if {!$clocked} {
    continue
  }
  set behind {}
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  foreach pin [get_fanout -from $outputs -flat -trace_arcs enabled] {
    set name [get_full_name $pin]
    if {[info exists pin_kind($name)] && $pin_kind($name) eq "clock"} {
      lappend behind [owner $pin]
    }
  }
  foreach pin $inputs {
    if {![get_property $pin is_clock]} {
      dict set gated [get_full_name $pin] [lsort -unique $behind]
    }
  }
  dict set gate_cells $instance 1
}

# PATHS
# Forward from the output of every host-clock register that the write reset
# clears, through combinational logic only, to the data, clock and clock-gate
# enable pins of registers that it keeps.
proc victims_of {pins} {
  set found {}
  foreach pin [get_fanout -from $pins -flat -trace_arcs enabled] {
    set name [get_full_name $pin]
    if {[info exists ::pin_kind($name)] && $::pin_kind($name) in {data clock}} {
      lappend found [list [owner $pin] $::pin_kind($name)]
    } elseif {[dict exists $::gated $name]} {
      foreach instance [dict get $::gated $name] {
        lappend found [list $instance enable]
      }
    }
  }
  return $found
}

set pairs [dict create]
foreach source $cleared {
  if {$domain_of($source) ne "host" || ![info exists pins_of(output,$source)]} {
    continue
  }
  foreach hit [victims_of $pins_of(output,$source)] {
    lassign $hit victim kind
    if {[info exists is_kept($victim)]} {
      dict set pairs [list [register_name $victim] [register_name $source]] $kind 1
    }
  }
}

# The raw write reset itself, which no synchronizer holds to the host clock.
# A register whose data comes from the port alone is a synchronizer's first
# stage.
set port_pairs [dict create]
foreach hit [victims_of [get_ports wclk_rst_n]] {
  lassign $hit victim kind
  if {![info exists is_kept($victim)]} {
    continue
  }
  if {$kind eq "data"} {
    set starts [get_fanin -to $pins_of(data,$victim) -flat -startpoints_only -trace_arcs enabled]
    if {[lmap start $starts {get_full_name $start}] eq "wclk_rst_n"} {
      set kind synchronizer
    }
  }
  dict set port_pairs [register_name $victim] $kind 1
}

# REPORT
proc folded {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub -all {(u_partition(_stage)?)_[0-9]+} $name {\1_*} name
  return $name
}

set cleared_host {}
foreach instance $cleared {
  if {$domain_of($instance) eq "host"} {
    lappend cleared_host [register_name $instance]
  }
}
set cleared_host [lsort -unique $cleared_host]
set out [open $report_file w]
puts $out "Reset paths of $level"
puts $out ""
puts $out [format "%-52s %8s" "Registers" [llength $registers]]
puts $out [format "%-52s %8s" "On the host clock, cleared by host_rst_n alone" [llength $kept]]
puts $out [format "%-52s %8s" "  as RTL registers" [llength $kept_registers]]
puts $out [format "%-52s %8s" "Cleared by wclk_rst_n" [llength $cleared]]
puts $out [format "%-52s %8s" "  on the host clock, as RTL registers" [llength $cleared_host]]
puts $out [format "%-52s %8s" "Clock gates" [dict size $gate_cells]]

puts $out ""
puts $out "PATHS"
puts $out "kept register (pins reached)\tsource register"
set groups [dict create]
foreach pair [lsort [dict keys $pairs]] {
  lassign $pair victim source
  set kinds [join [lsort [dict keys [dict get $pairs $pair]]] ,]
  puts $out "$victim ($kinds)\t$source"
  dict incr groups "[folded $victim] ($kinds)\t[folded $source]"
}

puts $out ""
puts $out "PATHS WITH INDICES FOLDED"
dict for {group count} $groups {
  puts $out [format "%6d  %s" $count $group]
}

puts $out ""
puts $out "HOST-CLOCK REGISTERS CLEARED BY wclk_rst_n"
foreach name $cleared_host {
  puts $out $name
}

puts $out ""
puts $out "KEPT REGISTERS REACHED FROM THE wclk_rst_n PORT, NOT COUNTED"
foreach victim [lsort [dict keys $port_pairs]] {
  set kinds [dict get $port_pairs $victim]
  puts $out "$victim ([join [lsort [dict keys $kinds]] ,])"
}

set count [dict size $pairs]
if {$count == 0} {
  set verdict "RESET PATHS PASS $level"
} else {
  set verdict "RESET PATHS FAIL $level: $count paths"
}
puts $out ""
puts $out $verdict
close $out
puts $verdict
exit [expr {$count == 0 ? 0 : 1}]
