# INPUTS
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc $::env(SDC)
set helper [file normalize $::env(SDC_HELPER)]
set out_file $::env(HANDOFF_SDC)
set anchor $::env(TOLERANCE_NS)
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
read_verilog [require_file $::env(NETLIST)]
link_design $level
set spef [require_file $::env(SPEF)]
read_spef $spef
set ::clock_tree_built 1

# REFERENCE REGISTERS OF THE SIGN-OFF RUN
# The sign-off timer chose each clock's reference register with the layout's
# macros known, which a netlist session cannot tell apart, so its choice is
# taken from its own table. The arrival there is found again below.
set signoff_facts [require_file [file join $::env(SIGNOFF_TIMING) sta.tsv]]
set signoff_references [dict create]
set handle [open $signoff_facts]
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "reference"} {
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
      fail "$signoff_facts: cannot read '$line'"
    }
    dict set signoff_references [lindex $fields 1] [lrange $fields 2 3]
  }
}
close $handle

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
  all_inputs all_outputs all_clocks all_registers get_fanin get_fanout
}
set queries [dict create]
set records {}

# A query that takes the objects of another, or a fanout, is written as the
# names of what it found. Object handles mean nothing in another session, and
# a fanout is no SDC query.
set handle_pattern {_[0-9a-f]+_p_[A-Za-z]+}
set name_queries {Pin get_pins Port get_ports Instance get_cells Net get_nets Clock get_clocks}

proc query {command words} {
  set call [list $command {*}$words]
  if {[catch {uplevel #0 $call} result]} {
    fail "$command $words: $result"
  }
  if {$result eq ""} {
    fail "$command $words matches nothing"
  }
  if {[regexp $::handle_pattern $call]} {
    dict set ::queries $result [object_names $result]
  } else {
    dict set ::queries $result "\[$call\]"
  }
  return $result
}

proc object_names {objects} {
  set names [dict create]
  foreach object $objects {
    if {![regexp {_p_([A-Za-z]+)$} $object -> type] || ![dict exists $::name_queries $type]} {
      fail "cannot name the object $object"
    }
    set command [dict get $::name_queries $type]
    if {$type eq "Pin" && [$object is_top_level_port]} {
      set command get_ports
    }
    dict lappend names $command [expr {$type eq "Clock" ? [get_name $object] : [get_full_name $object]}]
  }
  set parts [lmap {command list} $names { string cat "\[$command " [list [lsort -dictionary $list]] "\]" }]
  if {[llength $parts] == 1} {
    return [lindex $parts 0]
  }
  return "\[concat [join $parts]\]"
}

# The timer reads the command of each frame above it as a list, to find the
# SDC line, so the calls that lead to it are kept free of {*}.
proc constrain {frame command words} {
  set site "[dict get $frame file]:[dict get $frame line]"
  set call [list $command {*}$words]
  if {[catch {uplevel #0 $call} message]} {
    fail "$site: $message"
  }
  lappend ::records [list [dict get $frame file] [dict get $frame line] $command $words]
}

# The helper's procs stay in this session, where the design is.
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
  lappend ::records [list [file normalize $file] end {} {}]
}

set reader [interp create]
$reader eval { set ::clock_tree_built 1 }
$reader eval { rename source real_source }
$reader alias source ::source_constraints
$reader alias constrain ::constrain
$reader alias query ::query
foreach command $constraint_commands {
  $reader eval [list proc $command args "constrain \[info frame -1\] $command \$args"]
}
foreach command $query_commands {
  $reader eval [list proc $command args "query $command \$args"]
}
if {[catch {$reader eval [list source [require_file $sdc]]} message]} {
  fail "$sdc: $message"
}

# ARRIVALS AT THE REFERENCE PINS
# As the sign-off timer does: propagated clocks, on-chip variation, and the
# parasitics read again because the helper's arrivals leave each net's reduced
# model behind, which a later set_load does not reach.
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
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
# A budget that the committed SDC counts from a reference pin is written from
# the clock pin. The sign-off timer launches or captures such a port at the
# reference register's late arrival on a setup path and at its early arrival
# on a hold path, with no pessimism removed, so a -max budget takes the late
# arrival and a -min budget the early one, added to an input's and taken from
# an output's. Each sum is rounded away from the kind side.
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
  if {[llength $positional] != 2 || "-clock_fall" in $flags || ("-max" in $flags) == ("-min" in $flags)} {
    fail "$command $words: only a rising-edge delay with one value and one of -max or -min is resolved"
  }
  lassign $positional budget objects
  set clock [dict get $keys -clock]
  if {![dict exists $::references $clock]} {
    if {![dict exists $::signoff_references $clock]} {
      fail "the sign-off run names no reference register of $clock"
    }
    lassign [dict get $::signoff_references $clock] name signoff_middle
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
      fail "the sign-off run's reference register of $clock, $name, is not in the netlist"
    }
    lassign [edge_arrival $clock $pins] early late
    if {abs(($early + $late) / 2 - $signoff_middle) > $::anchor} {
      fail "$clock arrives at $name at [format %.6f $early]:[format %.6f $late] here, whose middle is not the sign-off run's [format %.6f $signoff_middle]"
    }
    dict set ::references $clock [list $name $early $late]
  }
  lassign [dict get $::references $clock] name early late

  # A clock with a source latency already launches and captures the port at
  # that latency, so the budget takes the arrival behind the clock's source.
  # Every source of a clock carries the same latency.
  set sources [get_property [get_clocks $clock] sources]
  if {[llength $sources] == 0} {
    fail "$clock has no source"
  }
  lassign [edge_arrival $clock [lindex $sources 0]] source_early source_late
  set late_side [expr {"-max" in $flags}]
  set arrival [expr {$late_side ? $late - $source_late : $early - $source_early}]
  set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
  set exact [expr "$budget $sign $arrival"]
  if {$command eq "set_output_delay" && $late_side} {
    dict set ::late_outputs $objects $arrival
  }
  if {$late_side} {
    set value [format %.4f [expr {ceil($exact * 1e4 - 1e-6) / 1e4}]]
  } else {
    set value [format %.4f [expr {floor($exact * 1e4 + 1e-6) / 1e4}]]
  }
  return [list [list -clock $clock {*}$flags $value $objects] "$budget $sign [format %.4f $arrival]"]
}

# BOUNDS TO OUTPUTS WITH RESOLVED BUDGETS
# A set_max_delay -ignore_clock_latency leaves out every clock latency, so the
# sign-off timer holds a path under it that ends at an output, such as a raw
# reset's gating of a handshake output, to the bound less the output's budget
# as the committed SDC gives it, from the reference register. The hand-off
# gives that budget from the clock pin, less the register's late arrival, so
# for each output that such a path reaches, the same bound from the same
# start is written less the same arrival, which keeps the time that the path
# is given. Rounded down, away from the kind side.
set late_outputs [dict create]
proc bounds_to_resolved_outputs {words} {
  set ignore 0
  set from ""
  set others 0
  set values {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word eq "-ignore_clock_latency"} {
      set ignore 1
    } elseif {$word eq "-from"} {
      set from [lindex $words [incr index]]
    } elseif {[regexp {^-[a-z]} $word]} {
      set others 1
    } else {
      lappend values $word
    }
  }
  if {!$ignore || $from eq "" || $others} {
    return {}
  }
  if {[llength $values] != 1 || ![string is double -strict [lindex $values 0]]} {
    fail "set_max_delay $words: no single bound"
  }
  set bound [lindex $values 0]
  set lines {}
  dict for {objects arrival} $::late_outputs {
    # The search times paths between clocks with no common period, of which
    # the timer warns; any other message fails.
    sta::redirect_string_begin
    set status [catch {find_timing_paths -from $from -to $objects -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1} ends]
    set report [sta::redirect_string_end]
    if {$status} {
      fail "paths under set_max_delay $words: $ends"
    }
    foreach message [split [string trim $report] \n] {
      if {$message ne "" && ![regexp {^Warning 1010: No common period was found between clocks } $message]} {
        fail "paths under set_max_delay $words: $message"
      }
    }
    set reached {}
    foreach end $ends {
      if {[$end is_path_delay]} {
        lappend reached [get_full_name [$end pin]]
      }
    }
    if {[llength $reached]} {
      set value [format %.4f [expr {floor(($bound - $arrival) * 1e4 + 1e-6) / 1e4}]]
      lappend lines [format "set_max_delay %s -ignore_clock_latency -from %s -to \[get_ports %s\] ;# %s - %.4f" \
        $value [written $from] [list [lsort -dictionary -unique $reached]] $bound $arrival]
    }
  }
  return $lines
}

proc written {argument} {
  if {[dict exists $::queries $argument]} {
    return [dict get $::queries $argument]
  }
  if {[regexp $::handle_pattern $argument]} {
    fail "an object that no query of the SDC names: $argument"
  }
  return [list $argument]
}

# The comments of lines FIRST to LAST, a blank line ahead of each group
proc comments {lines first last} {
  set text {}
  set group {}
  for {set number $first} {$number <= $last} {incr number} {
    set content [string trim [lindex $lines $number-1]]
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
  return $text
}

set references [dict create]
foreach record $records {
  lassign $record file line command words
  if {$command eq "set_output_delay"} {
    resolve $command $words
  }
}
set text {}
set read_to [dict create]
foreach record $records {
  lassign $record file line command words
  if {![dict exists $read_to $file]} {
    set handle [open $file]
    dict set source_lines $file [split [read $handle] \n]
    close $handle
    dict set read_to $file 0
  }
  set lines [dict get $source_lines $file]

  # A file that sources others keeps the comments below its last source or
  # constraint, such as the reason why a mode has no exception.
  if {$line eq "end"} {
    set sources [lsearch -all -regexp $lines {^\s*source\s}]
    if {[llength $sources]} {
      set last [expr {max([dict get $read_to $file], [lindex $sources end] + 1)}]
      lappend text {*}[comments $lines [expr {$last + 1}] [llength $lines]]
    }
    continue
  }

  lappend text {*}[comments $lines [expr {[dict get $read_to $file] + 1}] [expr {$line - 1}]]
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
  if {$command eq "set_max_delay"} {
    set bounds [bounds_to_resolved_outputs $words]
    if {[llength $bounds]} {
      lappend text \
        "# The bound above leaves out clock latency, so it meets an output's budget as given from the reference" \
        "# register. That budget stands here from the clock pin, so the bound to each output that it reaches is" \
        "# given less the same arrival:" \
        {*}$bounds
    }
  }
}

set header [list \
  "# $level, mode $mode, $corner corner ([file rootname [file tail [lindex $libraries 0]]])" \
  "# Times in ns. Read with the netlist and the parasitics of this corner."]
if {[dict size $references]} {
  lappend header \
    "# Port budgets that count from a reference register are given from the clock pin. A -max budget takes" \
    "# the late arrival at that register's clock pin and a -min budget the early one, added to an input's" \
    "# and taken from an output's:"
}
dict for {clock reference} $references {
  lassign $reference pin early late
  lappend header [format "#   %s: %.4f early and %.4f late at %s" $clock $early $late $pin]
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
puts "HANDOFF SDC PASS $session: [llength [lsearch -all -exact -not -index 1 $records end]] constraints, [dict size $references] clocks resolved, in $out_file"
