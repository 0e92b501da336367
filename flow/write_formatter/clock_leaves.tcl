# LEAVES AND SPINE DELAY
# Below the trunks: the mux's source clocks, the clock gates' own trees, the
# leaf trees and the delay that brings the spine to the stages.
# The source clocks of the glitch-free mux reach only its own registers.
foreach cell $source_clock_cells {
  lappend tree_nets [[[[$block findInst $cell] findITerm $root_output_pin] getNet] getName]
}

# Registers behind a clock gate get a tree of their own from the gate.
foreach inst [$block getInsts] {
  if {![string match $clock_gate_cells [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm $clock_gate_output_pin] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend tree_nets [$net getName]
      break
    }
  }
}
detailed_placement

# LEAVES
# The branch trees allow for the partition's own insertion delay at its pin.
clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree_buffers -root_buf $tree_root_buffer \
  -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter \
  -max_skew $tree_max_skew -apply_ndr none

# SPINE DELAY
# The branch trees match each partition's stage to the partition's own
# insertion delay, which the spine's shorter tree falls short of. Delay cells
# ahead of the spine's tree bring its registers to the mean arrival of the
# stages, less a lead for each clock, so that each domain keeps its skew
# across both levels. The write clock's lead allows for the delay cells'
# routed wires, which placement's estimate leaves out: its spine came 0.44 ns
# behind the stages when the target was the stages' mean itself.
set ::clock_tree_built 1
proc spine_lag {clock lead} {
  set spine {}
  set stages {}
  dict for {pin latency} [dict get [::clock_arrival::sinks $clock] slow] {
    if {[string match stage_* [region_of [$::block findInst [get_full_name [$pin instance]]]]]} {
      lappend stages $latency
    } else {
      lappend spine $latency
    }
  }
  return [expr {[tcl::mathop::+ {*}$stages] / [llength $stages] - [tcl::mathop::+ {*}$spine] / [llength $spine] - $lead}]
}

estimate_parasitics -placement
foreach {clock root_cell partition_pin sdc_clock} $trunk_clocks {
  lassign [close_lag [get_pins ${clock}_trunk_spine/A] ${clock}_spine_delay [list spine_lag $sdc_clock [dict get $spine_lead $clock]]] count lag
  puts [format "trunk: %s spine delayed by %d cells, %.3f ns ahead of the partitions' stages" $clock $count $lag]
}
detailed_placement
