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
# followed back through buffers, inverters and clock gates. The second element
# is 1 for a flip-flop that takes the falling edge.
proc clock_tree {flop} {
  set net [[$flop findITerm CLK] getNet]
  set inverted 0
  while {$net ne "NULL"} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return [list $driver $inverted]
    }
    if {$kind eq "none"} {
      return [list [$net getName] $inverted]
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
      return [list [$inst getName] $inverted]
    }
    set net [[$inst findITerm $input] getNet]
  }
  return [list unclocked $inverted]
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

# FLIP-FLOPS BY CLOCK TREE
set trees [dict create]
set falling [dict create]
set location [dict create]
set first_stages {}
foreach inst [$block getInsts] {
  if {[$inst findITerm $scan_data_pin] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  lassign [clock_tree $inst] tree inverted
  dict lappend trees $tree $inst
  dict set falling $inst $inverted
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
# follower along. Flip-flops on the falling edge head the tree's first chain:
# each takes its bit half a cycle ahead of the rising edge that shifts it on,
# so the chain needs no lockup latch and keeps its length in shift cycles.
proc walk {tree slab_count} {
  set column_width 40.0
  set flops {}
  set falling_flops {}
  foreach inst [dict get $::trees $tree] {
    if {[dict get $::falling $inst]} {
      lappend falling_flops $inst
    } elseif {[lsearch -exact $::followers $inst] < 0} {
      lappend flops [list $inst {*}[dict get $::location $inst]]
    }
  }
  set rising_count [expr {[llength [dict get $::trees $tree]] - [llength $falling_flops]}]
  set flops [lsort -real -index 2 $flops]
  set per_slab [expr {int(ceil(double($rising_count) / $slab_count))}]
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
      if {[dict exists $::follower $inst] && ![dict get $::falling [dict get $::follower $inst]]} {
        lappend walk [dict get $::follower $inst]
      }
    }
    lappend walks $walk
  }
  lset walks 0 [concat $falling_flops [lindex $walks 0]]
  return $walks
}

# CHAINS PER TREE
# Every tree gets the chains that its length needs, and the others go to the
# trees with the longest chains. No chain mixes trees.
set chain_count [llength $scan_chain_bits]
set tree_names [lsort [dict keys $trees]]
set chains_of [dict create]
set chains_needed 0
foreach tree $tree_names {
  set length [llength [dict get $trees $tree]]
  set needed [expr {int(ceil(double($length) / $scan_chain_limit))}]
  dict set chains_of $tree $needed
  incr chains_needed $needed
  puts "scan: clock tree $tree reaches $length flip-flops"
}
require {$chains_needed <= $chain_count} \
  "[llength $tree_names] clock trees ([join $tree_names {, }]) need $chains_needed chains, there are $chain_count"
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
set chains {}
set chain_trees {}
foreach tree $tree_names {
  foreach walk [walk $tree [dict get $chains_of $tree]] {
    lappend chains $walk
    lappend chain_trees $tree
  }
}

# A chain that would end on a synchronizer's first stage takes it in right
# behind its falling-edge head.
set ordered {}
foreach chain $chains {
  set last [lindex $chain end]
  if {[string match $synchronizer_first_stage [$last getName]]} {
    require {![dict get $falling $last]} "the falling-edge synchronizer stage [$last getName] would end a chain"
    set head 0
    while {[dict get $falling [lindex $chain $head]]} {
      incr head
    }
    set chain [linsert [lrange $chain 0 end-1] $head $last]
  }
  lappend ordered $chain
}
set chains $ordered

# STITCH
set report [open [file join $report_dir scan_chains.tsv] w]
puts $report "chain\tclock_tree\tlength\tfalling_edge\tfirst\tlast"
foreach chain $chains index $scan_chain_bits tree $chain_trees {
  require {[llength $chain] <= $scan_chain_limit} "chain $index holds [llength $chain] flip-flops"
  set net [port_net "$scan_in_port\[$index\]"]
  set falling_count 0
  foreach inst $chain {
    incr falling_count [dict get $falling $inst]
    set scan_data [$inst findITerm $scan_data_pin]
    $scan_data disconnect
    $scan_data connect $net
    set net [output_net $inst]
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
  puts $report "$index\t$tree\t[llength $chain]\t$falling_count\t[[lindex $chain 0] getName]\t[[lindex $chain end] getName]"
  puts "scan: chain $index on $tree holds [llength $chain] flip-flops, $falling_count on the falling edge"
}
close $report

save_stage scan_stitch
