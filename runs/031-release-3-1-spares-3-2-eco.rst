Releases 3.1 and 3.2: spare cells, and a metal-only ECO on them
================================================================

Release 3.1 is release 3.0 with clusters of spare cells at both levels, and release 3.2 a metal-only ECO
of the 3.1 top that moves the ratio for a step of 0 in the ramp's first cycle. Four runs decided them.
R56 was the first build of both 3.1 levels. R57 signed off the 3.1 partition. R58 was the search for a
wiring of the 3.2 patch that meets timing, with one sign-off run that found a loop. R59 signed off all
three new levels with ``--record``, and R60 ran the project's checks on releases 3.1 and 3.2.

R56: first build of release 3.1
-------------------------------

At commit ``9de19c4`` the partition built to GDS at once. The spare step found logic in 38 tiles of
200 um and placed 42 clusters, each within 21.7 um of the centre of its tile's logic::

  spares: 42 clusters of 26 cells, 1092 cells in all
  spares: spare_c16 at (768.2, 275.9) um for tile 3 1, 21.7 um from the centre of its logic
  final: wns 0.244 tns 0.000 hold_wns 0.057 cells 27097

The top stopped in detailed placement, because seven spares of blocks that crossed the edge of a placement
region had joined the region while they stood partly outside it::

  [WARNING DPL-0008] Region placement check failed (7).
   spare_c05_a21oi_1_0
  [ERROR DPL-0033] detailed placement checks failed during check placement.

A cluster's block now lies wholly inside a region or wholly outside it. The top then built with 15
clusters for 13 tiles of 300 um (flow's final WNS +0.434 ns, hold +0.136 ns).

R57: sign-off of the 3.1 partition
----------------------------------

Every check passed but the record, since ``runs/signoff.csv`` had no row yet for the new level::

  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for track_partition_31: run once with --record, and commit it

The spares needed no entry in the configuration: equivalence, the RTL check, LVS, DRC and the electrical
checks took them as they are. A first pair of runs with ``--record`` at both 3.1 levels passed, but their
rows were lost from the working tree before they were committed, so R59 made them again.

R58: wiring the 3.2 patch
-------------------------

The nets of the interval compare were found by function in the routed 3.1 netlist::

  interval_over: net _02429_, driven by _05949_ (sg13g2_inv_1)
  interval_over_n: net _02362_, driven by _05882_ (sg13g2_a21oi_2)

Each wiring was built by the ECO stage on the routed 3.1 top and timed by the flow's final stage, at
sign-off's extraction:

.. list-table:: Wirings of the 3.2 patch (run R58)
   :header-rows: 1
   :widths: 46 12 12 30

   * - Wiring
     - Setup (ns)
     - Nets routed
     - Result
   * - netlist's own test of a nonzero step (``_02008_``), an inverter, a NAND2 and a NOR2 behind the two
       compare nets
     - +0.012
     - 9
     - the test's NAND4 takes 1.16 ns with its added loads
   * - new zero test from ``step_q``, cluster nearest to every pin of the 22 nets
     - -0.265
     - 127
     - ``o21ai_1`` 134 um away drives the compare's load
   * - the same, cluster nearest to the compare's loads
     - +0.430
     - 76
     - a loop, which the flow's timing cut (below)
   * - the same without the loop
     - -0.380
     - 71
     - a second gate on the compare's path
   * - step of zero ORed into the compare's AOI input B1 by one OAI gate
     - +0.168
     - 98
     - taken

The third wiring moved every load of ``interval_over_n`` behind the new NOR2, among them the inverter
that makes ``interval_over`` from it, whose output fed that NOR2. Its sign-off run failed on the loop::

  FAIL  structure    6 of 7 items passed, 4 s
        fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (_05949_, spare_c06_nor2_1_1)
  FAIL  equiv        5 of 7 items passed, 50 s
        fail registers: 60 of 1448 registers' next states differ from the synthesised netlist: u_sequencer.ratio_q[0], ...
  SIGNOFF FAIL write_formatter_32 (not signed off): 27 passed; failed: equiv, rtl, structure, constrained

The last wiring leaves both polarities of the compare as they are and forces the compare from its own
input, so the compare's paths gain one OAI gate ahead of the AOI gate and nothing behind it::

  spare_c06_o21ai_1_0 (sg13g2_o21ai_1) drives eco_interval_force from A1=u_sequencer.interval_q\[15\], A2=_02359_, B1=eco_step_nonzero
  nets whose pins changed: 38
  cells added: 0
  cells removed: 0
  cells changed in master, place, orientation or status: 0
  nets rerouted: 98

R59: sign-off of releases 3.1 and 3.2
-------------------------------------

At commit ``43f56a2`` on the working build, each level with ``--record``, one after the other::

  SIGNOFF PASS track_partition_31: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS write_formatter_31: 31 passed; not applicable: rebuilt, faults, record
  SIGNOFF PASS write_formatter_32: 31 passed; not applicable: rebuilt, faults, record

The 3.2 run's frozen check kept all six items against the routed 3.1 top, and its goals passed with
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0 and ``nets_rerouted`` at 98
(at most 100). Equivalence and the RTL check passed on the routed netlist.

.. list-table:: Sign-off figures (run R59, release 3.0 from R54)
   :header-rows: 1

   * - Figure
     - 3.0 partition
     - 3.1 partition
     - 3.0 top
     - 3.1 top
     - 3.2 top
   * - setup slack
     - +0.452 ns
     - +0.297 ns
     - +0.560 ns
     - +0.514 ns
     - +0.262 ns
   * - hold slack
     - +0.056 ns
     - +0.060 ns
     - +0.095 ns
     - +0.104 ns
     - +0.104 ns
   * - power
     - 14.16 mW
     - 14.45 mW
     - 72.16 mW
     - 73.47 mW
     - 73.47 mW
   * - placed cells
     - 25,613
     - 27,097
     - 8,356
     - 8,715
     - 8,715
   * - mutants, all and control
     - 29/30, 20/20
     - 29/30, 20/20
     - 26/30, 17/20
     - 26/30, 17/20
     - 26/30, 17/20

The partition's worst path is the band select's fanout from ``u_pipeline.band_stage[2]`` into
``shifted_early`` of track 1, which lost 0.155 ns to the placement around the spare blocks. The 3.2
top's worst path runs from ``u_sequencer.count_q[2]`` through ``spare_c06_o21ai_1_0`` into
``u_sequencer.seq_ratio_q[2]``.

R60: the project's checks on releases 3.1 and 3.2
-------------------------------------------------

The first runs of ``make spares-checks`` and ``make eco32-checks`` found three checks that did not take a
spare, and the scan check of 3.2 without a chain report::

  FLAT TIMING FAIL band_a_slow: no clock reaches spare_c00_dfrbpq_1_0/CLK
  CELL COUNT FAIL track_partition: instances in no class or in more than one: 798, such as spare_c00_nor4_1_0 (sg13g2_nor4_1) in no class
  SCAN SHIFT FAIL: cannot read build/release_3_2/write_formatter/reports/scan_chains.tsv: No such file or directory

Flat timing now counts a spare flop whose clock is tied off apart from the domains, the cell count has a
class of spares, and release 3.2 keeps the chain report of the 3.1 top. The scan check now also fails
on any plain flip-flop that is not a spare, which it did on a 3.1 netlist with one spare renamed::

  scan lengths: 42 spare flip-flops of track_partition stay out of the chains, their clocks tied off
  SCAN SHIFT FAIL: module track_partition has 1 flip-flops outside the chains that are not spares, such as u_stray_flop

Then every check passed on both releases::

  FLAT TIMING PASS: setup WNS 0.261 ns (band_a_slow), TNS 0.000 ns; hold WNS 0.024 ns (scan_shift_fast), TNS 0.000 ns; 0 loaded nets without parasitics
  CLOCK INSERTION PASS: 3.901 ns on wclk_a (band_a_slow), limit 5.1 ns
  TRACK SKEW PASS: 0.085 ns across 224 output registers on wclk_a (band_a_slow), limit 0.5 ns
  UTILIZATION PASS track_partition floorplan: 53.2% (19740 cells of 350807 um2 and 4 macros of 385067 um2 over a core of 1384336 um2; ...)
  SPARES PASS track_partition_31: 42 clusters against the plan's 42, the mix of the plan in each, spares in use 0, largest distance 198.6 um against 220 um, 2.46% of the cell area
  SPARES PASS write_formatter_32: 15 clusters against the plan's 15, the mix of the plan in each, spares in use 10, largest distance 224.5 um against 250 um, 2.65% of the cell area
  SPARES FAIL track_partition_31: 41 clusters, fewer than the plan's 42

The last line is the spare check's bad input, a partition with cluster ``c00`` removed.

Not checked
-----------

* No bench of the sign-off command makes a step-0 change while the grid runs, so its mutants cannot
  reach the new rule. The extra testbench covers it on the RTL.
* The 3.1 and 3.2 flat hold in scan shift keeps 24 ps at the fast corner, into a partition.
* Metal density, the SRAMs' insides and the antenna figures that the partitions' abstracts lack are
  unchecked, as in release 3.0.
