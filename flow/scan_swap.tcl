source flow/common.tcl
load_stage floorplan

# SCAN ENABLE
set db [ord::get_db]
set block [ord::get_db_block]
set enable_port [$block findBTerm $scan_enable_port]
require {$enable_port ne "NULL"} "no port $scan_enable_port"
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# A flip-flop held by dont_touch with its clock tied off is a spare, which
# never shifts and stays out of the chains.
proc tied_off {inst} {
  if {![$inst isDoNotTouch]} {
    return 0
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [lsearch -exact $::tie_masters [[[$iterm getInst] getMaster] getName]] >= 0} {
      return 1
    }
  }
  return 0
}

# SWAP
set flops {}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name] || [tied_off $inst]} {
    continue
  }
  lappend flops $inst
}

# A scan flip-flop has more pins than its plain twin, so each flip-flop is
# made anew under its own name and given the old connections and region.
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set region [$inst getRegion]
  set group [$inst getGroup]
  if {$region ne "NULL"} {
    $region removeInst $inst
  }
  if {$group ne "NULL"} {
    $group removeInst $inst
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  [$scan_flop findITerm $scan_enable_pin] connect $enable_net
  incr swapped
}

# Until the chains are stitched each scan input reads its own flip-flop, so
# that no endpoint is left without a clock.
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm $scan_data_pin]
  if {$scan_data eq "NULL" || [$scan_data getNet] ne "NULL"} {
    continue
  }
  set q [$inst findITerm $scan_output_pin]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $q connect $net
  }
  $scan_data connect $net
}
puts "scan: $swapped flip-flops swapped for scan flip-flops"

# Every flip-flop must now be a scan flip-flop.
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" && [$master findMTerm $scan_enable_pin] eq "NULL"
      && ![tied_off $inst]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
require {[llength $plain] == 0} "flip-flops without a scan twin: [lrange $plain 0 9]"

save_stage scan_swap
