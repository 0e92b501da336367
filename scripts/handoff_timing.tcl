# INPUTS
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set tolerance $::env(TOLERANCE_NS)
set pessimism $::env(PESSIMISM_NS)
set out_file $::env(OUT_FILE)
set session "$level $mode $corner"
file delete -force $out_file
source [file join [file dirname [info script]] port_slacks.tcl]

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

if {![string is double -strict $tolerance] || ![string is double -strict $pessimism]} {
  fail "no tolerance or bound on the pessimism given"
}

# SIGN-OFF PORT SLACKS
set reference [require_file $::env(REFERENCE)]
set theirs {}
set handle [open $reference]
foreach line [split [string trim [read $handle]] \n] {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 3]]} {
    fail "$reference: cannot read '$line'"
  }
  lassign $fields port direction check slack end start
  dict set theirs $port,$check [list $direction $slack $end $start]
}
close $handle
if {![dict size $theirs]} {
  fail "no port slacks in $reference"
}

# SIGN-OFF ENDPOINT SLACKS
# The worst setup and hold slack of every endpoint inside the level, a
# register's or a macro's pin, from the sign-off run's table
set signoff_facts [require_file [file join $::env(SIGNOFF_TIMING) sta.tsv]]
set signoff_internal {}
set handle [open $signoff_facts]
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} {
    continue
  }
  if {[llength $fields] != 7 || [lindex $fields 3] ni {0 1} || ![string is double -strict [lindex $fields 4]]} {
    fail "$signoff_facts: cannot read '$line'"
  }
  lassign $fields kind side role is_port slack end start
  if {$is_port} {
    continue
  }
  set key $end,[dict get {max setup min hold} $side]
  if {![dict exists $signoff_internal $key] || $slack < [lindex [dict get $signoff_internal $key] 0]} {
    dict set signoff_internal $key [list $slack $start]
  }
}
close $handle
if {![dict size $signoff_internal]} {
  fail "no endpoint slacks inside the level in $signoff_facts"
}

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
# Every port's worst setup and hold slack here is held against the sign-off
# run's. The hand-off may be kinder by TOLERANCE_NS at most and more
# pessimistic by PESSIMISM_NS at most. Ports are grouped by bus for the table.
set ours [port_slacks]
foreach key [dict keys $theirs] {
  if {![dict exists $ours $key]} {
    fail "[string map {, { }} $key] is timed at sign-off and not in the hand-off"
  }
}
foreach key [dict keys $ours] {
  if {![dict exists $theirs $key]} {
    fail "[string map {, { }} $key] is timed in the hand-off and not at sign-off"
  }
}

set groups {}
set kinder {}
set harsher {}
dict for {key values} $ours {
  lassign [split $key ,] port check
  lassign $values direction slack end start
  set signoff_slack [lindex [dict get $theirs $key] 1]
  set difference [expr {$slack - $signoff_slack}]
  set row [format "%s %s %s: %.4f ns here, %.4f ns at sign-off (%+.4f), to %s from %s" \
    $port $direction $check $slack $signoff_slack $difference $end $start]
  if {$difference > $tolerance} {
    lappend kinder [list $difference $row]
  } elseif {-$difference > $pessimism} {
    lappend harsher [list [expr {-$difference}] $row]
  }
  regsub {\[[0-9]+\]$} $port {} group
  set group_key [list $group $direction $check]
  if {![dict exists $groups $group_key]} {
    dict set groups $group_key [list 0 $slack $signoff_slack $difference $difference]
  }
  lassign [dict get $groups $group_key] count worst signoff_worst most least
  dict set groups $group_key [list [incr count] [expr {min($worst, $slack)}] [expr {min($signoff_worst, $signoff_slack)}] \
    [expr {max($most, $difference)}] [expr {min($least, $difference)}]]
}

set port_groups [dict size $groups]

# ENDPOINT SLACKS INSIDE THE LEVEL
# Held to the same bounds against the sign-off run, so that a hand-off file
# that lacks an exception of the sign-off constraints, or adds one, fails
# even where the ports time alike. A register whose worst path starts at a
# port may differ as that port does.
set internal {}
foreach {side check} {max setup min hold} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000] {
    set pin [$end pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set key [get_full_name $pin],$check
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $internal $key] || $slack < [lindex [dict get $internal $key] 0]} {
      dict set internal $key [list $slack [get_full_name [get_property $end startpoint]]]
    }
  }
}
foreach key [dict keys $signoff_internal] {
  if {![dict exists $internal $key]} {
    fail "[string map {, { }} $key] is timed at sign-off and not in the hand-off"
  }
}
foreach key [dict keys $internal] {
  if {![dict exists $signoff_internal $key]} {
    fail "[string map {, { }} $key] is timed in the hand-off and not at sign-off"
  }
}

set internal_kinder {}
set internal_harsher {}
dict for {key values} $internal {
  lassign [split $key ,] end check
  lassign $values slack start
  set signoff_slack [lindex [dict get $signoff_internal $key] 0]
  set difference [expr {$slack - $signoff_slack}]
  set row [format "%s %s: %.4f ns here, %.4f ns at sign-off (%+.4f), from %s" \
    $end $check $slack $signoff_slack $difference $start]
  if {$difference > $tolerance} {
    lappend internal_kinder [list $difference $row]
  } elseif {-$difference > $pessimism} {
    lappend internal_harsher [list [expr {-$difference}] $row]
  }
  set group_key [list internal endpoint $check]
  if {![dict exists $groups $group_key]} {
    dict set groups $group_key [list 0 $slack $signoff_slack $difference $difference]
  }
  lassign [dict get $groups $group_key] count worst signoff_worst most least
  dict set groups $group_key [list [incr count] [expr {min($worst, $slack)}] [expr {min($signoff_worst, $signoff_slack)}] \
    [expr {max($most, $difference)}] [expr {min($least, $difference)}]]
}

set handle [open $out_file w]
foreach group_key [lsort [dict keys $groups]] {
  lassign $group_key group direction check
  lassign [dict get $groups $group_key] count worst signoff_worst most least
  set verdict [expr {$most > $tolerance ? "kinder" : -$least > $pessimism ? "pessimistic" : "ok"}]
  puts $handle [format "%s\t%s\t%s\t%s\t%s\t%s\t%d\t%.4f\t%.4f\t%+.4f\t%.4f\t%s" $level $mode $corner $group $direction $check \
    $count $worst $signoff_worst $most [expr {max(0.0, -$least)}] $verdict]
}
close $handle

# The ten worst of each kind, for the log
foreach list [list $kinder $harsher $internal_kinder $internal_harsher] {
  foreach entry [lrange [lsort -real -decreasing -index 0 $list] 0 9] {
    puts [lindex $entry 1]
  }
}
set verdicts {}
foreach {list words bound checks} [list \
    $kinder "kinder than sign-off" $tolerance "[dict size $ours] port checks" \
    $harsher "more pessimistic than sign-off" $pessimism "[dict size $ours] port checks" \
    $internal_kinder "kinder than sign-off" $tolerance "[dict size $internal] endpoint checks inside the level" \
    $internal_harsher "more pessimistic than sign-off" $pessimism "[dict size $internal] endpoint checks inside the level"] {
  if {[llength $list]} {
    lassign [lindex [lsort -real -decreasing -index 0 $list] 0] most row
    lappend verdicts [format "%s by more than %s ns at %d of %s, the most at %s (%.4f ns)" \
      $words $bound [llength $list] $checks [lindex [split $row :] 0] $most]
  }
}
if {[llength $verdicts]} {
  fail [join $verdicts "; "]
}
puts "HANDOFF TIMING PASS $session: [dict size $ours] port checks in $port_groups groups,\
  [dict size $internal] endpoint checks inside the level"
