# SPEED GRADE
# Write clock A runs at 137.5 MHz, or at 150 MHz in the faster grade of release 3.0, whose levels set
# SPEED_GRADE to 150. The bound on crossings stays below one period of the faster clock of each pair.
if {![info exists ::env(SPEED_GRADE)] || $::env(SPEED_GRADE) eq "137"} {
    set wclk_a_period 7.272
    set wclk_a_uncertainty 0.22
    set crossing_bound 7.0
} elseif {$::env(SPEED_GRADE) eq "150"} {
    set wclk_a_period 6.666
    set wclk_a_uncertainty 0.20
    set crossing_bound 6.5
} else {
    error "SPEED_GRADE is $::env(SPEED_GRADE), not 137 or 150"
}
