# INPUTS
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc $::env(SDC)
set helper [file normalize $::env(SDC_HELPER)]
set out_file $::env(HANDOFF_SDC)
set session "$level $mode $corner"
file delete -force $out_file

proc fail {message} {
  puts "HANDOFF SDC FAIL $::session: $message"
  exit 1
}

proc require_file {path} {
  if {$path eq "" || ![file readable $path]} {
    fail "cannot read '$path'"
  }
  return $path
}

# DESIGN
set libraries [lmap liberty $::env(LIBERTY) { require_file $liberty }]
foreach liberty $libraries {
  read_liberty $liberty
}
read_db [require_file $::env(DATABASE)]
set spef [require_file $::env(SPEF)]
read_spef $spef
set ::clock_tree_built 1

# RECORDING
# The committed SDC runs in an interpreter of its own, in which every
# constraint and query is passed on to this session and noted with the file
# and line that gave it. Queries are noted by their text, so that the hand-off
# file names objects as the committed one does.
set constraint_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_sense set_sense set_timing_derate set_case_analysis
  set_logic_zero set_logic_one set_logic_dc set_driving_cell set_drive set_input_transition set_load
  set_fanout_load set_max_transition set_max_capacitance set_max_fanout set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing set_data_check
  set_min_pulse_width set_max_time_borrow set_ideal_network group_path
}
set query_commands {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
}
set queries [dict create]
set records {}

proc query {command args} {
  if {[catch {uplevel #0 [list $command {*}$args]} result]} {
    fail "$command $args: $result"
  }
  if {$result eq ""} {
    fail "$command $args matches nothing"
  }
  dict set ::queries $result "\[[list $command {*}$args]\]"
  return $result
}

proc constrain {frame command args} {
  set site "[dict get $frame file]:[dict get $frame line]"
  if {[catch {uplevel #0 [list $command {*}$args]} message]} {
    fail "$site: $message"
  }
  lappend ::records [list [dict get $frame file] [dict get $frame line] $command $args]
}

# The helper's procs stay in this session, where the layout is.
proc source_constraints {file} {
  if {[file normalize $file] eq $::helper} {
    if {[info commands ::at_mean_arrival] eq ""} {
      uplevel #0 [list source $::helper]
    }
    $::reader alias at_mean_arrival ::at_mean_arrival
    $::reader alias mean_clock_arrival ::mean_clock_arrival
    return
  }
  $::reader eval [list real_source $file]
}

set reader [interp create]
$reader eval { set ::clock_tree_built 1 }
$reader eval { rename source real_source }
$reader alias source ::source_constraints
$reader alias constrain ::constrain
$reader alias query ::query
foreach command $constraint_commands {
  $reader eval [list proc $command args "constrain \[info frame -1\] $command {*}\$args"]
}
foreach command $query_commands {
  $reader eval [list proc $command args "query $command {*}\$args"]
}
if {[catch {$reader eval [list source [require_file $sdc]]} message]} {
  fail "$sdc: $message"
}

# ARRIVALS AT THE REFERENCE PINS
# As the sign-off timer does: propagated clocks, and the parasitics read again
# because the helper's arrivals leave each net's reduced model behind, which a
# later set_load does not reach.
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
read_spef $spef

# {early late} of the clock's rising edge at the pin, in ns
proc edge_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    fail "no arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

# OUTPUT
# A budget that the committed SDC counts from a reference pin is written
# from the clock pin, as the budget plus the clock's mean arrival at its
# registers for an input, and less it for an output.
proc resolve {command words} {
  set keys {}
  set flags {}
  set positional {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {-clock -reference_pin}} {
      dict set keys $word [lindex $words [incr index]]
    } elseif {[regexp {^-[a-z]} $word]} {
      lappend flags $word
    } else {
      lappend positional $word
    }
  }
  if {![dict exists $keys -reference_pin]} {
    return [list $words ""]
  }
  if {[llength $positional] != 2 || "-clock_fall" in $flags} {
    fail "$command $words: only a rising-edge delay with one value is resolved"
  }
  lassign $positional budget objects
  set clock [dict get $keys -clock]
  if {![dict exists $::references $clock]} {
    set pin [dict get $keys -reference_pin]
    set mean [mean_clock_arrival $clock]
    dict set ::references $clock [list $mean [get_full_name $pin] {*}[edge_arrival $clock $pin]]
  }
  set mean [lindex [dict get $::references $clock] 0]
  set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
  set value [format %.4f [expr "$budget $sign $mean"]]
  return [list [list -clock $clock {*}$flags $value $objects] "$budget $sign [format %.4f $mean]"]
}

proc written {argument} {
  if {[dict exists $::queries $argument]} {
    return [dict get $::queries $argument]
  }
  if {[regexp {_[0-9a-f]+_p_[A-Za-z]+} $argument]} {
    fail "an object that no query of the SDC names: $argument"
  }
  return [list $argument]
}

set references [dict create]
set text {}
set read_to [dict create]
foreach record $records {
  lassign $record file line command words

  # Comments between the last line written and this one, a blank line ahead
  # of each group
  if {![dict exists $read_to $file]} {
    set handle [open $file]
    dict set source_lines $file [split [read $handle] \n]
    close $handle
    dict set read_to $file 0
  }
  set group {}
  for {set number [expr {[dict get $read_to $file] + 1}]} {$number < $line} {incr number} {
    set content [string trim [lindex [dict get $source_lines $file] $number-1]]
    if {[string match #* $content]} {
      lappend group $content
    } elseif {[llength $group]} {
      lappend text "" {*}$group
      set group {}
    }
  }
  if {[llength $group]} {
    lappend text "" {*}$group
  }
  if {$line > [dict get $read_to $file]} {
    dict set read_to $file $line
  }

  set note ""
  if {$command in {set_input_delay set_output_delay}} {
    lassign [resolve $command $words] words note
  }
  set line_text [join [concat $command [lmap argument $words { written $argument }]]]
  if {$note ne ""} {
    append line_text " ;# $note"
  }
  lappend text $line_text
}

set header [list \
  "# $level, mode $mode, $corner corner ([file rootname [file tail [lindex $libraries 0]]])" \
  "# Times in ns. Read with the netlist and the parasitics of this corner."]
if {[dict size $references]} {
  lappend header \
    "# Port budgets that count from a clock's mean arrival at its registers are given from the clock pin," \
    "# with the mean at this corner added to an input's and taken from an output's:"
}
dict for {clock reference} $references {
  lassign $reference mean pin early late
  lappend header [format "#   %s: %.4f mean (%.4f early and %.4f late at %s, the clock pin nearest the mean)" \
    $clock $mean $early $late $pin]
}
lappend text "" "# PROPAGATED CLOCKS" "# The clock trees are built." "set_propagated_clock \[all_clocks\]"

set output [join [concat $header $text] \n]\n
foreach word [list [pwd] /opt/ signoff sdc.tcl at_mean_arrival clock_tree_built timing_view constraints/ build/] {
  if {[string first $word $output] >= 0} {
    fail "the hand-off SDC would name '$word'"
  }
}
if {[regexp -line {^\s*source\s} $output]} {
  fail "the hand-off SDC would source a file"
}
set handle [open $out_file w]
puts -nonewline $handle $output
close $handle
puts "HANDOFF SDC PASS $session: [llength $records] constraints, [dict size $references] clocks resolved, in $out_file"
