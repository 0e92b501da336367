# INPUTS
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set tolerance $::env(TOLERANCE_NS)
set out_file $::env(OUT_FILE)
set session "$level $mode $corner"
file delete -force $out_file
source [file join [file dirname [info script]] port_slacks.tcl]

proc fail {message} {
  puts "HANDOFF REFERENCE FAIL $::session: $message"
  exit 1
}

proc require_file {path} {
  if {$path eq "" || ![file readable $path]} {
    fail "cannot read '$path'"
  }
  return $path
}

if {![string is double -strict $tolerance]} {
  fail "no tolerance given"
}
set signoff_timing $::env(SIGNOFF_TIMING)

# SIGN-OFF VIEWS
# The sign-off run's netlist, parasitics and constraints as its timer held
# them, which it wrote with capacitance in fF.
foreach liberty $::env(LIBERTY) {
  read_liberty [require_file $liberty]
}
read_verilog [require_file $::env(NETLIST)]
link_design $level
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc [require_file [file join $signoff_timing effective.sdc]]
read_spef [require_file $::env(SPEF)]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# AGREEMENT WITH THE SIGN-OFF RUN
# The worst slack at every endpoint must be the sign-off run's, so that the
# port slacks below are the ones that it timed.
set facts [require_file [file join $signoff_timing sta.tsv]]
set theirs {}
set handle [open $facts]
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} {
    continue
  }
  if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
    fail "$facts: cannot read '$line'"
  }
  lassign $fields kind side role is_port slack end start
  if {![dict exists $theirs $side,$end] || $slack < [dict get $theirs $side,$end]} {
    dict set theirs $side,$end $slack
  }
}
close $handle
if {![dict size $theirs]} {
  fail "no path slacks in $facts"
}

set ours {}
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    set key $side,[get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $ours $key] || $slack < [dict get $ours $key]} {
      dict set ours $key $slack
    }
  }
}

set apart 0.0
set worst_at ""
dict for {key slack} $theirs {
  if {![dict exists $ours $key]} {
    fail "no $key path here, which the sign-off run times"
  }
  set difference [expr {abs([dict get $ours $key] - $slack)}]
  if {$difference > $apart} {
    set apart $difference
    set worst_at $key
  }
}
foreach key [dict keys $ours] {
  if {![dict exists $theirs $key]} {
    fail "a $key path here, which the sign-off run does not time"
  }
}
if {$apart > $tolerance} {
  fail "endpoint slacks differ from the sign-off run's by up to [format %.6f $apart] ns, at $worst_at"
}

# PORT SLACKS
set slacks [port_slacks]
set handle [open $out_file w]
dict for {key values} $slacks {
  lassign [split $key ,] port check
  lassign $values direction slack end start
  puts $handle [join [list $port $direction $check [format %.6f $slack] $end $start] \t]
}
close $handle
puts "HANDOFF REFERENCE PASS $session: [dict size $theirs] endpoint slacks within [format %.6f $apart] ns of the sign-off run's, [dict size $slacks] port slacks"
