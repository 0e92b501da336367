source flow/common.tcl
load_stage global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
  set port [$::block findBTerm $name]
  require {$port ne "NULL"} "no port $name"
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $port connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return [list port [$port getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  return [list none ""]
}

# The clock tree of a flip-flop is named by the port or cell that starts it,
# followed back through buffers, inverters and clock gates, and its polarity.
proc clock_tree {flop} {
  set net [[$flop findITerm CLK] getNet]
  set inverted 0
  while {$net ne "NULL"} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return "$driver/$inverted"
    }
    if {$kind eq "none"} {
      return "[$net getName]/$inverted"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    set input ""
    foreach {pattern pin output inverts} $::clock_path_cells {
      if {[string match $pattern $master_name]} {
        set input $pin
        set inverted [expr {$inverted ^ $inverts}]
        break
      }
    }
    if {$input eq ""} {
      return "[$inst getName]/$inverted"
    }
    set net [[$inst findITerm $input] getNet]
  }
  return "unclocked/$inverted"
}

proc output_net {flop} {
  set q [$flop findITerm $::scan_output_pin]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$flop getName]_scan"]
    $q connect $net
  }
  return $net
}

# The latch is open while the clock of the flip-flop before it is low, so the
# next tree takes the bit half a cycle later whatever its own delay.
proc lockup_latch {previous net} {
  lassign $::scan_lockup_cell master_name data_pin gate_pin output_pin reset_pin
  set name "[$previous getName]_lockup"
  set latch [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $name]
  lassign [$previous getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm $data_pin] connect $net
  [$latch findITerm $gate_pin] connect [[$previous findITerm CLK] getNet]
  lassign $::tie_high_cell tie_master tie_pin
  set tie [odb::dbInst_create $::block [[ord::get_db] findMaster $tie_master] "${name}_tie"]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $::block "${name}_reset"]
  [$tie findITerm $tie_pin] connect $tie_net
  [$latch findITerm $reset_pin] connect $tie_net
  set out [odb::dbNet_create $::block "${name}_q"]
  [$latch findITerm $output_pin] connect $out
  return $out
}

# FLIP-FLOPS BY CLOCK TREE
set trees [dict create]
set location [dict create]
set first_stages {}
foreach inst [$block getInsts] {
  if {[$inst findITerm $scan_data_pin] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  dict lappend trees [clock_tree $inst] $inst
  lassign [$inst getLocation] x y
  dict set location $inst [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {[string match $synchronizer_first_stage [$inst getName]]} {
    lappend first_stages $inst
  }
}

# A synchronizer's first stage is followed in its chain by the flip-flop that
# it feeds, so that it never drives a scan output or any other register.
set follower [dict create]
set followers {}
foreach inst $first_stages {
  set net [[$inst findITerm $scan_output_pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm $scan_data_pin] ne "NULL"} {
      dict set follower $inst [$iterm getInst]
      lappend followers [$iterm getInst]
      break
    }
  }
}

# ORDER BY LOCATION
# Flip-flops are cut into horizontal slabs, and each slab is walked in
# columns, up one and down the next. A synchronizer's first stage brings its
# follower along.
proc walk {tree slab_count} {
  set column_width 40.0
  set flops {}
  foreach inst [dict get $::trees $tree] {
    if {[lsearch -exact $::followers $inst] < 0} {
      lappend flops [list $inst {*}[dict get $::location $inst]]
    }
  }
  set flops [lsort -real -index 2 $flops]
  set per_slab [expr {int(ceil(double([llength [dict get $::trees $tree]]) / $slab_count))}]
  set slabs {}
  set slab {}
  set size 0
  foreach flop $flops {
    lappend slab $flop
    incr size [expr {[dict exists $::follower [lindex $flop 0]] ? 2 : 1}]
    if {$size >= $per_slab && [llength $slabs] < $slab_count - 1} {
      lappend slabs $slab
      set slab {}
      set size 0
    }
  }
  lappend slabs $slab
  set walks {}
  foreach slab $slabs {
    set keyed {}
    foreach flop $slab {
      lassign $flop inst x y
      set column [expr {int($x / $column_width)}]
      lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
    }
    set keyed [lsort -integer -index 1 [lsort -real -index 2 $keyed]]
    set walk {}
    foreach entry $keyed {
      set inst [lindex $entry 0]
      lappend walk $inst
      if {[dict exists $::follower $inst]} {
        lappend walk [dict get $::follower $inst]
      }
    }
    lappend walks $walk
  }
  return $walks
}

set chain_count [llength $scan_chain_bits]
set tree_names [lsort [dict keys $trees]]
foreach tree $tree_names {
  puts "scan: clock tree $tree reaches [llength [dict get $trees $tree]] flip-flops"
}
set chains_needed 0
foreach tree $tree_names {
  incr chains_needed [expr {int(ceil(double([llength [dict get $trees $tree]]) / $scan_chain_limit))}]
}
set chains {}
if {$chains_needed <= $chain_count} {

  # CHAINS PER TREE
  # Every tree gets the chains that its length needs, and the others go to the
  # trees with the longest chains. No chain mixes trees, so none needs a
  # lockup latch.
  set chains_of [dict create]
  foreach tree $tree_names {
    dict set chains_of $tree [expr {int(ceil(double([llength [dict get $trees $tree]]) / $scan_chain_limit))}]
  }
  for {set spare [expr {$chain_count - $chains_needed}]} {$spare > 0} {incr spare -1} {
    set longest ""
    set longest_length 0
    foreach tree $tree_names {
      set length [expr {double([llength [dict get $trees $tree]]) / [dict get $chains_of $tree]}]
      if {$length > $longest_length} {
        set longest $tree
        set longest_length $length
      }
    }
    dict incr chains_of $longest
  }
  foreach tree $tree_names {
    lappend chains {*}[walk $tree [dict get $chains_of $tree]]
  }
} else {

  # CHAINS ACROSS TREES
  # Where the trees need more chains than there are, they follow each other,
  # those clocked on the inverted edge last, and the sequence is cut into equal
  # chains. A lockup latch is put in wherever a chain passes from one tree to
  # the next.
  require {$scan_lockup_cell ne ""} \
    "[llength $tree_names] clock trees ([join $tree_names {, }]) need $chains_needed chains, there are $chain_count"
  set sequence {}
  foreach polarity {0 1} {
    foreach tree $tree_names {
      if {[string match */$polarity $tree]} {
        lappend sequence {*}[lindex [walk $tree 1] 0]
      }
    }
  }
  set per_chain [expr {int(ceil(double([llength $sequence]) / $chain_count))}]
  set chain {}
  foreach inst $sequence {
    lappend chain $inst
    if {[llength $chain] >= $per_chain && ![dict exists $follower $inst] && [llength $chains] < $chain_count - 1} {
      lappend chains $chain
      set chain {}
    }
  }
  lappend chains $chain
}

set ordered {}
foreach chain $chains {
  if {[string match $synchronizer_first_stage [[lindex $chain end] getName]]} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
  }
  lappend ordered $chain
}
set chains $ordered

# STITCH
set report [open [file join $report_dir scan_chains.tsv] w]
puts $report "chain\tclock_tree\tlength\tfirst\tlast"
set lockups 0
foreach chain $chains index $scan_chain_bits {
  require {[llength $chain] <= $scan_chain_limit} "chain $index holds [llength $chain] flip-flops"
  set net [port_net "$scan_in_port\[$index\]"]
  set tree ""
  set chain_trees {}
  set previous ""
  foreach inst $chain {
    set inst_tree [clock_tree $inst]
    if {$previous ne "" && $inst_tree ne $tree} {
      set net [lockup_latch $previous $net]
      incr lockups
    }
    if {$inst_tree ne $tree} {
      lappend chain_trees $inst_tree
      set tree $inst_tree
    }
    set scan_data [$inst findITerm $scan_data_pin]
    $scan_data disconnect
    $scan_data connect $net
    set net [output_net $inst]
    set previous $inst
  }

  # The RTL ties the scan output low, and its tie cell goes once nothing reads it.
  set out_port [$block findBTerm "$scan_out_port\[$index\]"]
  require {$out_port ne "NULL"} "no port $scan_out_port\[$index\]"
  set old_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set readers 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {$readers == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  puts $report "$index\t[join $chain_trees ,]\t[llength $chain]\t[[lindex $chain 0] getName]\t[[lindex $chain end] getName]"
  puts "scan: chain $index on [join $chain_trees {, }] holds [llength $chain] flip-flops"
}
puts "scan: $lockups lockup latches"
close $report

save_stage scan_stitch
