# STEP OF ZERO ENDS THE INTERVAL
# The released netlist holds the interval compare in both polarities. Its own
# test of a step of zero drives many loads from a slow gate, so the patch
# makes a new one from the step register, four bits a gate:
#   step_zero        = !(!(z0 & z1 & z2) | !(z3 & z4)), each z a NOR of four bits
#   interval_over'   = interval_over | step_zero = !(interval_over_n & (low_n | high_n))
#   interval_over_n' = !(interval_over | step_zero)
set step_bits {}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend step_bits [register_net u_sequencer.step_q $bit]
}
# The cluster is the one nearest to the loads of the compare, whose paths
# count every cycle, while the step register changes only between ramps.
set cluster [cluster_near {interval_over interval_over_n} {nor4_1 5 nand3_1 1 nand2_1 1 nor2_1 2 o21ai_1 1}]

# Loads are taken before the new gates join the old nets.
set over_loads [loads_of interval_over]
set over_n_loads [loads_of interval_over_n]

foreach group {0 1 2 3 4} {
  lassign [lrange $step_bits [expr {4 * $group}] [expr {4 * $group + 3}]] a b c d
  spare_gate $cluster nor4_1 [list A $a B $b C $c D $d] eco_step_zero_$group
}
spare_gate $cluster nand3_1 {A eco_step_zero_0 B eco_step_zero_1 C eco_step_zero_2} eco_step_low_n
spare_gate $cluster nand2_1 {A eco_step_zero_3 B eco_step_zero_4} eco_step_high_n
spare_gate $cluster nor2_1 {A eco_step_low_n B eco_step_high_n} eco_step_zero
spare_gate $cluster nor2_1 {A interval_over B eco_step_zero} eco_interval_over_n
spare_gate $cluster o21ai_1 {A1 eco_step_low_n A2 eco_step_high_n B1 interval_over_n} eco_interval_over
move_loads $over_loads eco_interval_over
move_loads $over_n_loads eco_interval_over_n
