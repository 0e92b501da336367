# STEP OF ZERO ENDS THE INTERVAL
# The interval compare ends in an AOI gate, Y = !((A1 & A2) | B1), whose Y is
# interval_over_n and whose inverse is interval_over. A step of zero is ORed
# into B1, so both polarities follow with no new gate behind the compare. B1
# comes from a NOR2 that drives nothing else, so one OAI gate takes that
# NOR2's inputs in its place:
#   B1' = !(a | b) | step_zero = !((a | b) & step_nonzero)
# The test of a step of zero is made anew from the step register, four bits a
# gate, since the netlist's own drives many loads from a slow gate.
set compare [driver_of interval_over_n]
require {[string match sg13g2_a21oi_* [[$compare getMaster] getName]]} \
  "interval_over_n comes from [[$compare getMaster] getName], not an AOI gate"
require {[[driver_of interval_over] getMaster] ne "NULL" && [pin_net [driver_of interval_over] A] eq [[net_of interval_over_n] getName]} \
  "interval_over is not the inverse of interval_over_n"
set force [pin_net $compare B1]
set force_gate [driver_of $force]
require {[string match sg13g2_nor2_* [[$force_gate getMaster] getName]] && [load_count $force] == 1} \
  "B1 of [$compare getName] is not a NOR2 of one load"
set force_a [pin_net $force_gate A]
set force_b [pin_net $force_gate B]

set step_bits {}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend step_bits [register_net u_sequencer.step_q $bit]
}

# The cluster nearest to the compare, whose paths count every cycle, while the
# step register changes only between ramps
set cluster [cluster_near [list interval_over_n $force $force_a $force_b] \
  {nor4_1 5 nand3_1 1 nand2_1 1 nor2_1 1 inv_1 1 o21ai_1 1}]

foreach group {0 1 2 3 4} {
  lassign [lrange $step_bits [expr {4 * $group}] [expr {4 * $group + 3}]] a b c d
  spare_gate $cluster nor4_1 [list A $a B $b C $c D $d] eco_step_zero_$group
}
spare_gate $cluster nand3_1 {A eco_step_zero_0 B eco_step_zero_1 C eco_step_zero_2} eco_step_low_n
spare_gate $cluster nand2_1 {A eco_step_zero_3 B eco_step_zero_4} eco_step_high_n
spare_gate $cluster nor2_1 {A eco_step_low_n B eco_step_high_n} eco_step_zero
spare_gate $cluster inv_1 {A eco_step_zero} eco_step_nonzero
spare_gate $cluster o21ai_1 [list A1 $force_a A2 $force_b B1 eco_step_nonzero] eco_interval_force
move_loads [list [$compare findITerm B1]] eco_interval_force
