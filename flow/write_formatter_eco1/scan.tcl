# CHAINS OF THE NEW FLIP-FLOPS
# Each group of new flip-flops joins one of the chains of its clock tree.
set chains {}
set channel [open $::env(ECO_SCAN_REPORT)]
gets $channel header
while {[gets $channel line] >= 0} {
  lassign [split $line \t] chain tree length falling first last
  dict set chains $chain [list $tree $length $falling $first $last]
}
close $channel

proc q_net {inst} {
  set q [$inst findITerm $::scan_output_pin]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $q connect $net
  }
  return $net
}

set scan_touched {}
set enable_taps {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm $scan_enable_pin]
  if {$enable ne "NULL" && [$enable getNet] ne "NULL" && [lsearch -exact $new_flops $inst] < 0} {
    lappend enable_taps [$inst getName] $scan_enable_pin
  }
}
set joined {}
foreach {pattern allowed} $eco_scan_groups {
  set group [lmap inst $new_flops {if {![string match $pattern [$inst getName]]} continue; set inst}]
  if {$group eq ""} {
    continue
  }
  foreach inst $group {
    require {[lsearch -exact $joined $inst] < 0} "[$inst getName] is in two scan groups"
    lappend joined $inst
    [$inst findITerm $scan_enable_pin] connect [resolve [list port $scan_enable_port $enable_taps] [centre $inst] SCE]
  }

  # The chain whose head lies nearest the group's mean place
  set group_place [mean_place [lmap inst $group {centre $inst}]]
  set best ""
  foreach chain $allowed {
    lassign [dict get $chains $chain] tree length falling first last
    require {!$falling} "chain $chain starts on the falling edge"
    set head [$block findInst $first]
    require {$head ne "NULL"} "no head $first of chain $chain"
    set gap [distance [centre $head] $group_place]
    if {$best eq "" || $gap < $best_gap} {
      set best $chain
      set best_gap $gap
    }
  }
  lassign [dict get $chains $best] tree length falling first last
  set head [$block findInst $first]
  set head_input [$head findITerm $scan_data_pin]
  set chain_input [$head_input getNet]
  require {$chain_input ne "NULL"} "the head of chain $best has no scan input"

  # Nearest neighbour from the chain's input towards its head, with each
  # synchronizer's first stage followed by its second
  set followers {}
  foreach inst $group {
    if {[string match $synchronizer_first_stage [$inst getName]]} {
      set partner [string map {stage1_q stage2_q} [$inst getName]]
      set second [$block findInst $partner]
      require {$second ne "NULL" && [lsearch -exact $group $second] >= 0} "no second stage beside [$inst getName]"
      dict set followers $inst $second
    }
  }
  set seconds [dict values $followers]
  set left [lmap inst $group {if {$inst in $seconds} continue; set inst}]
  set order {}
  set here [net_place $chain_input]
  while {[llength $left] > 0} {
    set next [lindex $left 0]
    foreach inst $left {
      if {[distance [centre $inst] $here] < [distance [centre $next] $here]} {
        set next $inst
      }
    }
    set left [lsearch -all -inline -not -exact $left $next]
    lappend order $next
    if {[dict exists $followers $next]} {
      lappend order [dict get $followers $next]
    }
    set here [centre [lindex $order end]]
  }

  # Splice: chain input, the new flip-flops, then the old head
  set previous $chain_input
  foreach inst $order {
    [$inst findITerm $scan_data_pin] connect $previous
    set previous [q_net $inst]
  }
  $head_input disconnect
  $head_input connect $previous
  lappend scan_touched [$chain_input getName] [$previous getName]
  set length [expr {$length + [llength $order]}]
  require {$length <= $scan_chain_limit} "chain $best would hold $length flip-flops"
  dict set chains $best [list $tree $length $falling [[lindex $order 0] getName] $last]
  note "scan: [llength $order] flip-flops at the head of chain $best, now $length long"
}
require {[llength $joined] == [llength $new_flops]} "[expr {[llength $new_flops] - [llength $joined]}] new flip-flops are in no scan group"

set channel [open [file join $report_dir scan_chains.tsv] w]
puts $channel $header
dict for {chain fields} $chains {
  puts $channel [join [list $chain {*}$fields] \t]
}
close $channel
