# INPUTS
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set tolerance $::env(TOLERANCE_NS)
set out_file $::env(OUT_FILE)
set session "$level $mode $corner"
file delete -force $out_file

proc fail {message} {
  puts "HANDOFF TIMING FAIL $::session: $message"
  exit 1
}

proc require_file {path} {
  if {$path eq "" || ![file readable $path]} {
    fail "cannot read '$path'"
  }
  return $path
}

# The sign-off run names its folders by the kit's corner, such as slow_1p08V_125C.
set signoff_dirs [glob -nocomplain -types d [file join $::env(SIGNOFF_DIR) $level timing $mode ${corner}_*]]
if {[llength $signoff_dirs] != 1} {
  fail "no single sign-off timing folder for $corner under [file join $::env(SIGNOFF_DIR) $level timing $mode]"
}
set signoff_facts [require_file [file join [lindex $signoff_dirs 0] sta.tsv]]

# HAND-OFF VIEWS
foreach liberty $::env(LIBERTY) {
  read_liberty [require_file $liberty]
}
read_verilog [require_file $::env(NETLIST)]
link_design $level

# The file must stand alone and read without a single warning.
set sdc [require_file $::env(HANDOFF_SDC)]
set handle [open $sdc]
set sdc_text [read $handle]
close $handle
if {[regexp -line {^\s*(source|read_sdc|include)\s} $sdc_text command]} {
  fail "$sdc reads another file: $command"
}
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set report [string trim [sta::redirect_string_end]]
if {$status} {
  fail "$sdc: $message"
}
if {$report ne ""} {
  fail "$sdc does not read cleanly:\n$report"
}
read_spef [require_file $::env(SPEF)]

# Timer settings of the sign-off run
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# PORT SLACKS
# The sign-off run lists the worst path to each endpoint. Its worst port
# slacks come from that list, a path counting for an input when it starts at a
# port and for an output when it ends at one. Ports are the only start points
# without a pin divider. Each of those paths is timed again here and compared.
# Where no endpoint's worst path starts at an input, the list only bounds the
# input paths from below, by the worst slack at their endpoints: then the
# worst input path here is held to the bound at its endpoint.
set figures {input_setup input_hold output_setup output_hold}

proc worst_path {args} {
  set worst {}
  foreach end [find_timing_paths {*}$args -group_path_count 10000000] {
    set slack [expr {[$end slack] * 1e9}]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
    }
  }
  return $worst
}

proc terminal {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

proc keep_lower {table key slack args} {
  upvar 1 $table values
  if {![dict exists $values $key] || $slack < [lindex [dict get $values $key] 0]} {
    dict set values $key [list $slack {*}$args]
  }
}

set signoff {}
set signoff_ends {}
set handle [open $signoff_facts]
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} {
    continue
  }
  if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
    fail "$signoff_facts: cannot read '$line'"
  }
  lassign $fields kind side role is_port slack end_name start
  set check [dict get {max setup min hold} $side]
  keep_lower signoff_ends $check,$end_name $slack
  if {[string first / $start] < 0} {
    keep_lower signoff input_$check $slack $end_name $start
  }
  if {$is_port} {
    keep_lower signoff output_$check $slack $end_name $start
  }
}
close $handle
if {![dict size $signoff_ends]} {
  fail "no path slacks in $signoff_facts"
}

# The hand-off counts the budgets from the mean clock arrival, where the
# sign-off timer counts them from the late or early arrival at one register,
# with common path pessimism removed between that register and the launching
# one. Each moves a port slack by at most half the spread between the late and
# the early arrival, which the file gives for each clock. The rest of the
# allowance is for the parasitics, which may come from another extraction than
# the sign-off run's.
set spread 0.0
foreach line [split $sdc_text \n] {
  if {[regexp {^#\s+\S+: [-0-9.]+ mean \(([-0-9.]+) early and ([-0-9.]+) late} $line -> early late]} {
    set spread [expr {max($spread, $late - $early)}]
  }
}
set allowed [expr {$spread / 2 + $tolerance}]

# COMPARISON
set failed 0
set handle [open $out_file w]
foreach figure $figures {
  lassign [split $figure _] direction check
  set side [dict get {setup max hold min} $check]
  set ports [expr {$direction eq "input" ? [list -from [all_inputs]] : [list -to [all_outputs]]}]
  set ours [worst_path -path_delay $side {*}$ports]
  if {![llength $ours]} {
    fail "no $direction port path for $check in the hand-off timing"
  }
  if {[dict exists $signoff $figure]} {
    set kind path
    lassign [dict get $signoff $figure] theirs end_name start
    if {$direction eq "input"} {
      set again [worst_path -path_delay $side -from [terminal $start] -to [terminal $end_name]]
    } else {
      set again [worst_path -path_delay $side -to [terminal $end_name]]
    }
    if {![llength $again]} {
      fail "the sign-off run's worst $direction $check path, to $end_name from $start, is not timed here"
    }
    set difference [expr {[lindex $again 0] - $theirs}]
    set verdict [expr {abs($difference) <= $allowed ? "ok" : "off"}]
  } elseif {$direction eq "input"} {
    set kind bound
    lassign $ours slack end_name start
    if {![dict exists $signoff_ends $check,$end_name]} {
      fail "no $check slack at $end_name in $signoff_facts"
    }
    set theirs [lindex [dict get $signoff_ends $check,$end_name] 0]
    set again $ours
    set difference [expr {$slack - $theirs}]
    set verdict [expr {$difference >= -$allowed ? "ok" : "off"}]
  } else {
    fail "no $direction port path for $check in $signoff_facts"
  }
  if {$verdict ne "ok"} {
    set failed 1
  }
  set row [format "%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%+.4f\t%.4f\t%s\t%s" $level $mode $corner $figure \
    [lindex $ours 0] $theirs [lindex $again 0] $difference $allowed $kind $verdict]
  puts $handle $row
  puts "$row\n  hand-off worst: [lindex $ours 1] from [lindex $ours 2]\n  sign-off $kind: $end_name from $start"
}
close $handle

if {$failed} {
  fail "port slacks differ from the sign-off run's by more than [format %.4f $allowed] ns"
}
puts "HANDOFF TIMING PASS $session"
