Runs
====

Each run that decided something has a record. A run at both levels has a row for each level. WNS and
hold are the flow's own figures for a layout run, timed on extracted parasitics with setup at the slow
corner and hold at the slow and fast corners. For a sign-off run they are the sign-off command's worst
slack over all modes and corners. Overflow is the global router's overflow against the real capacity of
the gcell edges, and DRC is the detailed router's count, or the sign-off deck's where the stage says so.
Area is the standard-cell area. "n/r" marks a figure that the run did not record.

.. list-table::
   :header-rows: 1
   :widths: 5 20 10 13 7 5 8 6 7 9 5

   * - Run
     - Name
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R1
     - first synthesis, 64 table entries
     - partition
     - detailed placement, ideal clocks
     - +0.927
     - 0
     - n/r
     - not routed
     - not routed
     - n/r
     - 001
   * - R2
     - first partition route
     - partition
     - GDS
     - +0.969
     - 0
     - +0.047
     - 0
     - 0
     - 441,126
     - 002
   * - R3
     - slack and electrical on R2
     - partition
     - sign-off subset
     - n/r
     - n/r
     - -0.015
     - as R2
     - as R2
     - as R2
     - 003
   * - R4
     - shift_hold stage
     - partition
     - GDS, sign-off subset
     - n/r
     - n/r
     - -0.014
     - n/r
     - n/r
     - 445,477 (R6)
     - 003
   * - R5
     - first top route
     - top
     - GDS
     - +0.741
     - 0
     - +0.148
     - n/r
     - 0
     - 150,833 (R6)
     - 004
   * - R6
     - project checks on R4 and R5
     - flat
     - flat timing, scan, reset, utilization
     - +0.741
     - 0
     - +0.096
     - as R4, R5
     - as R4, R5
     - as R4, R5
     - 005
   * - R7
     - partition reset pins at the top
     - top
     - timing check
     - n/r
     - n/r
     - n/r
     - as R5
     - as R5
     - as R5
     - 006
   * - R8
     - slack and electrical, routed views
     - partition
     - sign-off subset
     - +0.889
     - 0
     - +0.013
     - n/r
     - n/r
     - n/r
     - 007
   * - R8
     - slack and electrical, routed views
     - top
     - sign-off subset
     - +0.595
     - 0
     - +0.134
     - n/r
     - n/r
     - n/r
     - 007
   * - R9
     - tie cells and port buffers
     - partition
     - sign-off subset
     - +0.652
     - 0
     - +0.045
     - n/r
     - n/r
     - n/r
     - 007
   * - R9
     - tie cells and port buffers
     - top
     - sign-off subset
     - +0.811
     - 0
     - +0.137
     - n/r
     - n/r
     - n/r
     - 007, 008
   * - R10
     - scan clock delay, coarse cells
     - top
     - sign-off subset
     - +0.456
     - 0
     - +0.105
     - n/r
     - n/r
     - n/r
     - 008
   * - R11
     - SRAM capture trees
     - partition
     - GDS
     - +0.979
     - 0
     - +0.039
     - n/r
     - 0 (sign-off, R12)
     - n/r
     - 009
   * - R12
     - capture leaves of 4 registers
     - partition
     - GDS, sign-off subset
     - +1.126
     - 0
     - +0.069
     - n/r
     - 0 (sign-off, R13)
     - 444,300 (R14)
     - 009
   * - R13
     - delay cells one at a time
     - top
     - GDS, sign-off subset
     - +1.226
     - 0
     - +0.147
     - n/r
     - n/r
     - n/r
     - 008
   * - R14
     - first whole sign-off of the partition
     - partition
     - whole sign-off, FAIL
     - +1.124
     - 0
     - +0.059
     - as R12
     - 0 (sign-off)
     - 444,300
     - 012
   * - R15
     - table entries as flip-flops, GDS without time stamps
     - partition
     - GDS
     - +0.876
     - 0
     - +0.043
     - n/r
     - 0
     - 462,661
     - 009, 010
   * - R15
     - table entries as flip-flops, GDS without time stamps
     - top
     - GDS
     - +0.884
     - 0
     - +0.137
     - n/r
     - 0
     - 143,726
     - 010
   * - R16
     - subsets on R15
     - partition
     - sign-off subset
     - +0.687
     - 0
     - +0.009
     - as R15
     - 0 (sign-off)
     - as R15
     - 011
   * - R16
     - subsets on R15
     - top
     - sign-off subset, FAIL
     - +0.787
     - 0
     - -0.902
     - as R15
     - 0 (sign-off)
     - as R15
     - 011
   * - R17
     - second whole sign-off of the partition
     - partition
     - whole sign-off, FAIL
     - +0.687
     - 0
     - +0.009
     - as R15
     - 0 (sign-off)
     - as R15
     - 012
   * - R18
     - tie cells without brackets
     - partition
     - GDS, parasitics, power, IR drop
     - +0.876
     - 0
     - +0.043
     - 0
     - 0
     - 462,661
     - 012
   * - R18
     - tie cells without brackets
     - top
     - GDS
     - +0.822
     - 0
     - +0.128
     - 0
     - 0
     - 146,805
     - 011
   * - R19
     - first broad sign-off of the top
     - top
     - sign-off subset, stopped
     - +0.814
     - 0
     - +0.080
     - as R18
     - stopped (partition checked flat)
     - as R18
     - 011
   * - R20
     - power-on with two reset pulses
     - partition
     - whole sign-off, FAIL (record only)
     - +0.687
     - 0
     - +0.009
     - as R18
     - 0 (sign-off)
     - 462,661
     - 013
   * - R21
     - flat timing on R18
     - flat
     - flat timing, FAIL (write-clock skew 1.082 ns)
     - +0.879
     - 0
     - +0.046
     - as R18
     - as R18
     - as R18
     - 014
   * - R22
     - spine lead on both clocks
     - top
     - GDS, flat timing, FAIL (hold)
     - +0.766
     - 0
     - -0.010
     - n/r
     - 0
     - n/r
     - 014
   * - R23
     - spine lead on the write clock
     - top
     - GDS, flat timing
     - +0.977
     - 0
     - +0.046
     - n/r
     - 0
     - n/r
     - 014
   * - R24
     - partition sign-off
     - partition
     - whole sign-off, PASS
     - +0.687
     - 0
     - +0.009
     - as R18
     - 0 (sign-off)
     - 462,661
     - 015
   * - R25
     - first whole sign-off of the top
     - top
     - whole sign-off, FAIL (scan-shift output hold)
     - n/r
     - 0
     - -0.029
     - as R23
     - n/r
     - as R23
     - 016
   * - R26
     - PHY slot padding
     - top
     - GDS, sign-off subset, FAIL (hold)
     - n/r
     - 0
     - -0.009
     - n/r
     - 0
     - n/r
     - 016
   * - R27
     - PHY slot padding held
     - top
     - whole sign-off, PASS
     - +0.649
     - 0
     - +0.079
     - n/r
     - 0 (sign-off)
     - 147,171
     - 016
   * - R28
     - make signoff, clean checkout
     - both
     - whole sign-off of both levels and own checks, PASS
     - +0.649
     - 0
     - +0.009
     - n/r
     - 0 (sign-off)
     - as R24, R27
     - 017
   * - R29
     - capture trees ahead of the tree
     - partition
     - whole sign-off, FAIL on hold
     - +0.931
     - 0
     - -0.030
     - 0
     - 0 (sign-off)
     - 461,807
     - 018
   * - R30
     - top channels and slots before the tree
     - top
     - GDS
     - +1.072
     - 0
     - +0.135
     - 22, then 0
     - 0
     - 147,627
     - 019
   * - R31
     - Metal5 straps in the core
     - partition
     - GDS, sign-off ir, grid, slack
     - +1.064
     - 0
     - +0.057
     - 0
     - 0
     - n/r
     - 020
   * - R32
     - ECO stage
     - both
     - sign-off slack, clocks, electrical
     - +0.893, +0.705
     - 0
     - +0.076, +0.133
     - 0
     - 0
     - 462,977; 149,525
     - 021
   * - R33
     - whole sign-off with --record
     - both
     - whole sign-off, PASS
     - +0.893, +0.705
     - 0
     - +0.076, +0.133
     - n/r
     - 0 (sign-off)
     - 462,977; 149,525
     - 021
   * - R34
     - release 1.0, make signoff, clean checkout
     - both
     - whole sign-off of both levels and own checks, PASS
     - +0.893, +0.705
     - 0
     - +0.076, +0.133
     - n/r
     - 0 (sign-off)
     - 462,977; 149,525
     - 022
   * - R35
     - stricter antenna deck on the top's GDS
     - top
     - antenna deck, no item
     - n/r
     - n/r
     - n/r
     - n/r
     - 0 (antenna deck)
     - n/r
     - 023
   * - R36
     - write spine lead of 0.15 ns, not kept
     - top
     - sign-off slack, clocks, electrical; flat timing FAIL
     - +0.581
     - 0
     - +0.092
     - n/r
     - n/r
     - n/r
     - 024
   * - R37
     - release bars
     - both
     - whole sign-off with --release, PASS
     - +0.893, +0.705
     - 0
     - +0.076, +0.133
     - n/r
     - 0 (sign-off)
     - 462,977; 149,525
     - 022
   * - R38
     - make signoff at the head, clean checkout
     - both
     - whole sign-off of both levels and own checks, PASS
     - +0.893, +0.705
     - 0
     - +0.076, +0.133
     - n/r
     - 0 (sign-off)
     - 462,977; 149,525
     - 022
   * - R39
     - hand-off timing against sign-off, every port
     - both
     - make handoff and check-handoff on the build of R34, PASS
     - +0.893, +0.705
     - 0
     - +0.076, +0.133
     - n/r
     - 0 (sign-off)
     - 462,977; 149,525
     - 025
   * - R40
     - ECO 1, sign-off of the ECO top
     - top (ECO)
     - whole sign-off of the ECO top, PASS
     - +0.269
     - 0
     - +0.091
     - n/r
     - 0 (sign-off)
     - 155,585
     - 026
   * - R41
     - make signoff with ECO 1, clean checkout
     - both, ECO top
     - SIGNOFF PASS at all three, own checks but one bad input (copy of the project lacked eco/)
     - +0.893, +0.705, +0.269
     - 0
     - +0.076, +0.133, +0.091
     - n/r
     - 0 (sign-off)
     - 462,977; 149,525; 155,585
     - 026
   * - R42
     - release 1.1, make signoff with ECO 1, clean checkout
     - both, ECO top
     - SIGNOFF PASS at all three and every own check, in 47 minutes
     - +0.893, +0.705, +0.269
     - 0
     - +0.076, +0.133, +0.091
     - n/r
     - 0 (sign-off)
     - 462,977; 149,525; 155,585
     - 026
   * - R43
     - release 1.1, make signoff in a fresh build folder
     - both, ECO top
     - SIGNOFF PASS at all three and every own check, the same DEF and GDS as R42, 80.26 mW
     - +0.893, +0.705, +0.269
     - 0
     - +0.076, +0.133, +0.091
     - n/r
     - 0 (sign-off)
     - 462,977; 149,525; 155,585
     - 027
   * - R44
     - release 2.0, clock gates, working build, six rounds
     - 2.0 partition, 2.0 top
     - SIGNOFF PASS at both in round 5 (61.95 mW, top skew over), round 6 all but the levels check
       (65.48 mW)
     - +0.251, +0.588
     - 0
     - +0.055, +0.096
     - n/r
     - 0 (sign-off)
     - 459,529; 156,096
     - 027
   * - R45
     - releases 1.0, 1.1 and 2.0, make signoff, clean checkout
     - all five levels
     - SIGNOFF PASS at all five; own checks pass but the hand-off check, whose lanes met in one folder
     - +0.893, +0.705, +0.269, +0.251, +0.588
     - 0
     - +0.076, +0.133, +0.091, +0.055, +0.096
     - n/r
     - 0 (sign-off)
     - 462,977; 149,525; 155,585; 459,529; 156,096
     - 027
   * - R46
     - releases 1.0, 1.1 and 2.0, make signoff, clean clone beside the project
     - all five levels
     - SIGNOFF PASS at all five with lock; own checks pass but the utilization case, whose copy lacked
       ``low_power/``
     - +0.893, +0.705, +0.269, +0.251, +0.588
     - 0
     - +0.076, +0.133, +0.091, +0.055, +0.096
     - n/r
     - 0 (sign-off)
     - 462,977; 149,525; 155,585; 459,529; 156,096
     - 028
   * - R47
     - release 2.0 signed off, make signoff, clean clone beside the project
     - all five levels
     - SIGNOFF PASS at all five with lock, every own check, the DEF and GDS of R46, in 68.5 minutes
     - +0.893, +0.705, +0.269, +0.251, +0.588
     - 0
     - +0.076, +0.133, +0.091, +0.055, +0.096
     - n/r
     - 0 (sign-off)
     - 462,977; 149,525; 155,585; 459,529; 156,096
     - 028
   * - R48
     - release bars of releases 1.0, 1.1 and 2.0
     - all five levels
     - SIGNOFF PASS at all five with ``--release``
     - +0.893, +0.705, +0.269, +0.251, +0.588
     - 0
     - +0.076, +0.133, +0.091, +0.055, +0.096
     - as R47
     - 0 (sign-off)
     - 462,977; 149,525; 155,585; 459,529; 156,096
     - 028
   * - R49
     - release 2.0 at 150 MHz, timing only
     - both 2.0 levels
     - sign-off timing under the 3.0 limits, and flat timing; the partition's re-slot misses
     - -0.335, +0.002
     - -3.943, 0
     - +0.055, +0.096
     - as R47
     - as R47
     - 459,529; 156,096
     - 029
   * - R50
     - first build of release 3.0, synthesis without write clock A
     - both 3.0 levels
     - partition to GDS; top to detailed route, its ECO stage stopped on 196 open nets
     - +0.351 (sign-off), -1.656 (global route)
     - 0, -73.558
     - +0.061, +0.141
     - n/r
     - 0, not finished
     - n/r
     - 029
   * - R51
     - release 3.0 at 150 MHz
     - both 3.0 levels
     - SIGNOFF PASS at both; every own check of release 3.0
     - +0.452, +0.560
     - 0
     - +0.056, +0.095
     - n/r
     - 0 (sign-off)
     - 463,516; 154,271
     - 029
   * - R52
     - releases 1.0 to 3.0, make signoff, clean clone beside the project
     - all seven levels
     - SIGNOFF PASS at all seven with lock; own checks pass but the utilization case, whose copy lacked ``grade_150/``
     - +0.893, +0.705, +0.269, +0.251, +0.588, +0.452, +0.560
     - 0
     - +0.076, +0.133, +0.091, +0.055, +0.096, +0.056, +0.095
     - n/r
     - 0 (sign-off)
     - 462,977; 149,525; 155,585; 459,529; 156,096; 463,516; 154,271
     - 030
   * - R54
     - release 3.0 signed off, make signoff, clean clone beside the project
     - all seven levels
     - SIGNOFF PASS at all seven with lock, every own check, the DEF and GDS of R52, in 84.5 minutes
     - +0.893, +0.705, +0.269, +0.251, +0.588, +0.452, +0.560
     - 0
     - +0.076, +0.133, +0.091, +0.055, +0.096, +0.056, +0.095
     - n/r
     - 0 (sign-off)
     - 462,977; 149,525; 155,585; 459,529; 156,096; 463,516; 154,271
     - 030
   * - R53, R55
     - release bars of release 3.0 on the builds of R52 and R54
     - both 3.0 levels
     - SIGNOFF PASS at both with ``--release``
     - +0.452, +0.560
     - 0
     - +0.056, +0.095
     - n/r
     - 0 (sign-off)
     - 463,516; 154,271
     - 030
   * - R56
     - first build of release 3.1, spare cells at both levels
     - both 3.1 levels
     - GDS; the top first stopped in detailed placement on spares across a region edge
     - +0.244, +0.434
     - 0
     - +0.057, +0.136
     - n/r
     - 0
     - 477,840; 157,891
     - 031
   * - R57
     - sign-off of the 3.1 partition
     - 3.1 partition
     - SIGNOFF FAIL on the record alone, every other check passed
     - +0.297
     - 0
     - +0.060
     - n/r
     - 0 (sign-off)
     - 477,840
     - 031
   * - R58
     - five wirings of the 3.2 patch on the routed 3.1 top, one sign-off run
     - 3.2 top
     - final stage; the third wiring's sign-off failed on a loop
     - +0.012, -0.265, +0.430, -0.380, +0.168
     - 0 to -1.471
     - +0.136
     - n/r
     - 0
     - 157,891
     - 031
   * - R59
     - releases 3.1 and 3.2 signed off with ``--record``
     - 3.1 partition, 3.1 top, 3.2 top
     - SIGNOFF PASS at all three
     - +0.297, +0.514, +0.262
     - 0
     - +0.060, +0.104, +0.104
     - n/r
     - 0 (sign-off)
     - 477,840; 157,891; 157,891
     - 031
   * - R60
     - the project's checks on releases 3.1 and 3.2
     - both releases
     - every check passed after three checks learned to take spares
     - +0.296, +0.261 (flat)
     - 0
     - +0.024, +0.024 (flat)
     - n/r
     - n/r
     - n/r
     - 031
   * - R61
     - CI from a clean clone with an empty HOME, releases 3.1 and 3.2 in it
     - both levels of every release
     - 45 of 45 steps passed in 814 s
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 032
   * - R62
     - releases 1.0 to 3.2, make signoff, clean clone beside the project
     - all ten levels
     - SIGNOFF PASS at nine with lock, every own check on 1.0 to 3.1; the 3.2 top lacked its reference netlist
     - +0.893, +0.705, +0.269, +0.251, +0.588, +0.452, +0.560, +0.297, +0.514, +0.262
     - 0
     - +0.076, +0.133, +0.091, +0.055, +0.096, +0.056, +0.095, +0.060, +0.104, +0.104
     - n/r
     - 0 (sign-off)
     - n/r
     - 032
   * - R63, R64
     - release bars of 3.1 on R62's build; the 3.2 top's sign-off, checks and release bars again
     - 3.1 levels, 3.2 top
     - see record 032
     - +0.297, +0.514, +0.262
     - 0
     - +0.060, +0.104, +0.104
     - n/r
     - 0 (sign-off)
     - 477,840; 157,891; 157,891
     - 032
   * - R65
     - releases 1.0 to 3.2, make signoff, clean clone of a commit before the 4.0 limits
     - all ten levels
     - lock check failed at every level; stopped
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 033
   * - R66
     - the same from a clean clone beside runs of release 4.0
     - all ten levels
     - tool time-outs under a load of about 100; stopped
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 033
   * - R67
     - releases 1.0 to 3.2, make signoff, clean clone on nine cores of its own
     - all ten levels
     - SIGNOFF PASS at all ten with lock, every own check on 1.0 to 3.2, layouts equal to the digests
     - +0.893, +0.705, +0.269, +0.251, +0.588, +0.452, +0.560, +0.297, +0.514, +0.262
     - 0
     - +0.076, +0.133, +0.091, +0.055, +0.096, +0.056, +0.095, +0.060, +0.104, +0.104
     - n/r
     - 0 (sign-off)
     - n/r
     - 033
   * - R68
     - release bars on R67's build
     - 3.1 levels, 3.2 top
     - SIGNOFF PASS at all three with --release
     - +0.297, +0.514, +0.262
     - 0
     - +0.060, +0.104, +0.104
     - n/r
     - 0 (sign-off)
     - 477,840; 157,891; 157,891
     - 033
   * - R69
     - release 4.0, first full pass, sign-off with record
     - partition
     - SIGNOFF PASS
     - +0.373
     - 0
     - +0.062
     - 0
     - 0 (sign-off)
     - 478,252
     - 034
   * - R70
     - release 4.0, first full pass, sign-off with record
     - top
     - SIGNOFF PASS
     - +0.511
     - 0
     - +0.084
     - 0
     - 0 (sign-off)
     - 162,815
     - 034
   * - R71
     - release 4.0, the project's checks
     - both levels
     - every check passes but the top's spare distance (254.2 um against 250 um)
     - +0.373 (flat)
     - 0
     - +0.016 (flat)
     - n/r
     - n/r
     - n/r
     - 034
   * - R72
     - CI with release 4.0, clean clone
     - CI
     - 53 of 53 steps passed in 1,832 s, with other runs beside it
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 034
   * - R73
     - CI before closure, clean clone, quiet
     - CI
     - 18 of 53 steps failed on the lock check alone, 1,051 s
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 035
   * - R74
     - release 4.0 closure builds (outline, spares, clock-pin leaves, scan-shift window)
     - both levels
     - GDS, several builds
     - +0.551 to +0.205, partition
     - 0
     - +0.062, partition
     - 0
     - 0
     - n/r
     - 035
   * - R75
     - release 4.0 closure, sign-off with the window on the ports
     - both levels
     - SIGNOFF FAIL: sdc (partition), top run beside the partition's
     - +0.210
     - 0
     - +0.059
     - 0
     - 0 (sign-off)
     - 477,850; 161,980
     - 035
   * - R76
     - release 4.0 closure, sign-off with record
     - partition
     - SIGNOFF PASS
     - +0.367
     - 0
     - +0.048
     - 0
     - 0 (sign-off)
     - 478,073
     - 035
   * - R77
     - release 4.0 closure, sign-off with record
     - top
     - SIGNOFF PASS
     - +0.476
     - 0
     - +0.105
     - 0
     - 0 (sign-off)
     - 164,390
     - 035
   * - R78
     - release 4.0 closure, the project's checks
     - both levels
     - every check and case passes
     - +0.367 (flat)
     - 0
     - +0.037 (flat)
     - n/r
     - n/r
     - n/r
     - 035
   * - R79
     - make signoff from a clean clone, releases 1.0 to 4.0
     - all twelve levels
     - SIGNOFF PASS at all twelve, every check passes, 8,115 s
     - +0.367, +0.476 (4.0)
     - 0
     - +0.048, +0.105 (4.0)
     - 0
     - 0 (sign-off)
     - 478,073; 164,390 (4.0)
     - 035
   * - R80
     - release 4.0, release bars
     - both 4.0 levels
     - SIGNOFF PASS at both with --release
     - +0.367, +0.476
     - 0
     - +0.048, +0.105
     - 0
     - 0 (sign-off)
     - 478,073; 164,390
     - 035
   * - R81
     - CI with release 4.0, clean clone, quiet
     - CI
     - 53 of 53 steps passed in 1,081 s
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 035
   * - R82
     - release 5.0, first floorplan, row channel of 113.4 um
     - top
     - global route fails (GRT-0116)
     - n/r
     - n/r
     - n/r
     - 541 nets against 363 tracks
     - not routed
     - n/r
     - 036
   * - R83
     - release 5.0, row channel of 151.2 um, soft blockages
     - top
     - sign-off, every group but the record
     - +0.335
     - 0
     - +0.111
     - 0
     - 0 (sign-off)
     - 173,980
     - 036
   * - R84
     - release 5.0, areas ended beyond their pins
     - top
     - SIGNOFF PASS (recorded)
     - +0.099
     - 0
     - +0.115
     - 0
     - 0 (sign-off)
     - 169,820
     - 036
   * - R85
     - release 5.0, drivers at the far PHY pins
     - top
     - SIGNOFF PASS (recorded)
     - +0.363
     - 0
     - +0.110
     - 0
     - 0 (sign-off)
     - 175,290
     - 036
   * - R86
     - release 5.0, near stages east, equal write H
     - top
     - sign-off fails port_buffers (host_rst_n)
     - n/r
     - n/r
     - n/r
     - 0
     - n/r
     - n/r
     - 036
   * - R87
     - release 5.0, raw resets keep their port buffers
     - top
     - SIGNOFF PASS (recorded)
     - +0.516
     - 0
     - +0.103
     - 0
     - 0 (sign-off)
     - 177,390
     - 036
   * - R88
     - release 5.0, the project's checks
     - both levels
     - every check and case passes
     - +0.367 (flat)
     - 0
     - +0.042 (flat)
     - n/r
     - n/r
     - n/r
     - 036
   * - R89
     - CI with release 5.0, clean clone, quiet
     - CI
     - 56 of 56 steps passed in 1,151 s
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 036
   * - R90
     - make signoff from a clean clone, releases 1.0 to 5.0
     - all thirteen levels
     - SIGNOFF PASS at all thirteen, every check passes, 7,267 s
     - +0.367, +0.516 (5.0)
     - 0
     - +0.048, +0.103 (5.0)
     - 0
     - 0 (sign-off)
     - 478,073; 177,387 (5.0)
     - 036
   * - R91
     - release 5.0, release bars
     - 5.0 top
     - SIGNOFF PASS with --release
     - +0.516
     - 0
     - +0.103
     - 0
     - 0 (sign-off)
     - 177,387
     - 036
   * - R92
     - the host-side reset and stop mend in simulation
     - RTL
     - locked bench and new cases pass, reset paths none
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 037
   * - R93
     - host clear from the raw write reset
     - partitions
     - global placement: unconstrained endpoint
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 037
   * - R94
     - functional ECO of 1.1, metal-only ECO of 3.2
     - 1.1 and 3.2 tops
     - both ECOs find nothing to join
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 037
   * - R95
     - make signoff, pins placed by the netlist
     - all
     - stopped: released pins differ
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 037
   * - R96
     - sign-off recorded at each level
     - all thirteen levels
     - SIGNOFF PASS after the port buffer and a rerun
     - +0.104, +0.520 (5.0)
     - 0
     - +0.023, +0.097 (5.0)
     - 0
     - 0 (sign-off)
     - 479,343; 179,234 (5.0)
     - 037
   * - R97
     - 3.0 top without clock-port buffers
     - 3.0 top
     - SIGNOFF PASS (recorded)
     - +0.576
     - 0
     - +0.098
     - 0
     - 0 (sign-off)
     - 155,676
     - 037
   * - R98
     - make signoff on the working build
     - all thirteen levels
     - SIGNOFF PASS at all; flat hold 1.0 and 1.1, hand-off and a count fail
     - +0.104, +0.520 (5.0)
     - 0
     - -0.029 (1.0 flat), +0.036 (5.0 flat)
     - 0
     - 0 (sign-off)
     - 479,343; 179,234 (5.0)
     - 037
   * - R99
     - cell count of 3.0 with port buffers
     - 3.0 levels
     - passes
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 037
   * - R100
     - CI, clean clone, quiet
     - CI
     - 57 of 57 steps passed in 898 s
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 037
   * - R101
     - shift-only delay of the write clock at the 1.0 and 1.1 tops
     - 1.0 and 1.1 tops
     - no cell inserted, taken back
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 037
   * - R102
     - scan-clock window in every partition, sign-off recorded
     - all thirteen levels
     - SIGNOFF PASS at all, after the 3.2 spare stop and the 3.1 ECO margin
     - +0.092 (3.1), +0.520 (5.0)
     - 0
     - +0.023 (4.0), +0.073 (3.1 top)
     - 0
     - 0 (sign-off)
     - 477,559 (3.1); 179,234 (5.0)
     - 038
   * - R103
     - the project's checks on R102's build
     - releases 1.0 to 5.0
     - every check run passes (3.1 and 3.2 lane stopped early); flat hold +0.051 (1.0), +0.048 (1.1)
     - +0.091 (3.1 flat)
     - 0
     - +0.036 (4.0 flat)
     - n/r
     - n/r
     - n/r
     - 038
   * - R104
     - make signoff, clean clone, five sign-off lanes
     - all
     - stopped: the kernel ended the 4.0 partition's run (out of memory)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 038
   * - R105
     - make signoff, clean clone, four sign-off lanes
     - all
     - stopped: a bench of the 1.0 partition's sign-off did not start (Text file busy)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 038
   * - R106
     - make signoff, clean clone, a level run again after that fault
     - all thirteen levels
     - SIGNOFF PASS at all; one project check fails: 3.2 top spare distance
     - +0.092 (3.1), +0.520 (5.0)
     - 0
     - +0.023 (4.0), +0.036 (4.0 flat)
     - 0
     - 0 (sign-off)
     - 477,559 (3.1); 179,234 (5.0)
     - 038
   * - R107
     - CI, clean clone, quiet
     - CI
     - 57 of 57 steps passed in 1,322 s, beside R106's checks
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 038
   * - R108
     - 3.1 and 3.2 tops, stray cells moved to the spine; sign-off recorded; the lane's checks
     - 3.1 and 3.2 tops
     - SIGNOFF PASS at both; spare check 224.5 and 227.3 um; every check of the lane passes
     - +0.525, +0.457
     - 0
     - +0.071, +0.073
     - 0
     - 0 (sign-off)
     - 158,130; 161,861
     - 039
   * - R109
     - make signoff, clean clone
     - all thirteen levels
     - SIGNOFF PASS at all; every project check passes
     - +0.092 (3.1), +0.457 (3.2 top)
     - 0
     - +0.023 (4.0), +0.036 (4.0 flat)
     - 0
     - 0 (sign-off)
     - 477,559 (3.1); 179,234 (5.0)
     - 039
   * - R110
     - release bars on R109's build
     - all thirteen levels
     - SIGNOFF PASS at all thirteen with ``--release``
     - n/r
     - n/r
     - n/r
     - n/r
     - 0 (sign-off)
     - n/r
     - 039
   * - R111
     - CI, clean clone, quiet
     - CI
     - 57 of 57 steps passed in 898 s
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 039

Sources
-------

A run's layout follows the RTL and constraints named below, with the flow as it stood in the working
tree. Flow changes that came out of R2 to R10 landed in ``1857c8e``, and those of R11 to R18 in
``29b313e``.

.. list-table::
   :header-rows: 1

   * - Runs
     - RTL and constraints
   * - R1
     - the RTL of record 001, before ``aeba381``
   * - R2 to R10
     - the working tree before ``1857c8e``
   * - R11 to R13
     - ``1857c8e``
   * - R14
     - between ``1857c8e`` and ``499d385``, before the bench landed
   * - R15
     - ``bf93cdd`` (the partition's RTL is the same up to ``7a111a4``)
   * - R16, R17
     - ``bc3d162`` (R17 ran a bench that was never committed)
   * - R18, R19
     - ``7a111a4`` (constraints of ``26a1dae``)
   * - R20, R24
     - ``372befb`` (partition layout of R18)
   * - R21 to R23
     - ``d50152c``
   * - R25, R26
     - ``c04994a``
   * - R27
     - ``8c2ffe8``
   * - R28
     - ``de221bf``, with the parasitics names of the flat timing mapped
   * - R29
     - ``4827705``
   * - R30
     - ``052fb11``
   * - R31
     - the straps of ``9a377b3`` on the flows of ``b223789`` and ``ca60d34``
   * - R32, R33
     - ``90d7bb9``
   * - R34
     - ``171f7e7``
   * - R35
     - the GDS of R32
   * - R36
     - ``50469b8`` with the write spine lead at 0.15 ns
   * - R37
     - ``171f7e7``, the build of R34
   * - R38
     - ``51f4693``
   * - R39
     - ``cc4b5f1`` on the build of R34
   * - R40
     - ``90e72c4``
   * - R41
     - ``aba7d80``
   * - R42
     - ``8b4ca82``
   * - R43
     - ``e21639e``
   * - R44
     - ``0d4ee1e`` to ``e49162f``, round 6 at the sources of R45
   * - R45
     - ``e49162f``
   * - R46
     - ``de3bfa6``
   * - R47
     - ``1065c90``
   * - R48
     - ``1065c90``, the build of R47
   * - R49
     - ``5e94d53``, on the build of R47
   * - R50
     - ``5e94d53``
   * - R51
     - ``346539f``, its checks with the make rules of ``1e79d86``
   * - R52, R53
     - ``b8308f9``
   * - R54, R55
     - ``cec1987``
   * - R56
     - ``9de19c4``, whose region rule came after the top's first try on the working copy
   * - R57
     - ``9de19c4``
   * - R58
     - the working copy before ``3d5f74a``, then ``3d5f74a`` to ``43f56a2``
   * - R59
     - ``43f56a2``
   * - R60
     - ``6f179ce``, then ``54cf4d5``
   * - R61
     - ``99c745a``
   * - R62, R63
     - ``cb36c18``
   * - R64
     - ``d2eb518`` on the build of R62
   * - R65
     - ``626dd45``
   * - R66
     - ``a9fffcf``
   * - R67, R68
     - ``1efde81``
   * - R69, R70
     - ``89e11d8`` on the working build
   * - R71
     - ``a233afa`` on the working build
   * - R72
     - ``a233afa``
   * - R73
     - ``6453eac``
   * - R74
     - the working copy from ``aad69cd`` to ``1d11d01``
   * - R75
     - the working copy before ``1d11d01``
   * - R76, R77
     - ``1d11d01`` on the working build
   * - R78
     - ``1d11d01``, then ``df56e19`` on the build of R76 and R77
   * - R79, R80
     - ``6d4736e``
   * - R81
     - ``06e2986``
   * - R82 to R86
     - the working copy from ``455cad1`` to ``5fcd1d9``
   * - R87
     - the working copy before ``07157ca``, which commits its scripts
   * - R88
     - ``2ec6413`` on the build of R87
   * - R89, R90, R91
     - ``2ec6413``
   * - R92
     - ``4196a73`` and ``b5efb77``, with the sources of ``aa7150e`` for the failing runs
   * - R93
     - ``1d0f2a1`` on the working build
   * - R94
     - ``28a01d0`` on the working build
   * - R95
     - ``4196a73`` on the working build
   * - R96
     - ``9f9e1d9`` to ``47da49f`` on the working build
   * - R97
     - ``e96a97f`` on the working build
   * - R98, R99
     - ``c0eaf3b`` on the working build, the cell count of R99 with ``afb34ce``
   * - R100
     - ``89cc0c7``
   * - R101
     - the working copy of ``89cc0c7`` with a change to ``flow/write_formatter/shift_hold.tcl``, on the working build
   * - R102
     - ``bb586dc`` to ``637e530`` on the working build, the records in clones of ``0cecdd5`` and ``637e530``
   * - R103
     - ``c7a8cb7`` on the working build
   * - R104
     - ``c7a8cb7``
   * - R105
     - ``24b924f``
   * - R106
     - ``66e2208``
   * - R107
     - ``66e2208``
   * - R108
     - ``c019b77`` on the working build, the records in two clones of it
   * - R109
     - ``b39bea8``
   * - R110
     - ``b39bea8``, on R109's build
   * - R111
     - ``8eb5797``
