=============
Release notes
=============

Host-side reset and stop during a change, every release
=======================================================

Every release from 1.0 to 5.0 is built again from sources in which two faults are mended. Pins, pin order,
outlines, clocks, modes and every other rule are those of the release as it was, but every layout and
every view is new. The mend is made in the 1.0 sources and carried into each later release's patch.

* A reset of the write domain alone cleared the host side's skid buffer, partition bus and stage registers
  at once, so configuration writes that the port had taken were lost, and it cleared the registers that
  write the tables, trims, change registers, sticky bits and ``UNDERFLOW_TRACKS`` at an arbitrary time in
  the host cycle, so those could take a wrong value. The host side is now cleared asynchronously by the
  host reset alone, and on the host clock, from a synchronizer of the write domain's own reset, while the
  write domain is in reset. The parser holds the beats that the port took before the reset and carries out
  the configuration writes among them after the flush, and drops the data beats, commands and reads.
* A change that ended at 0.5 near the end of a record could never end, because steering moves the phase
  only with cells and the grid had stalled on the last words, and a stop was refused while changing. A
  stop is now accepted during a change. The sequencer holds it until the ramp is at its goal, and a change
  that still steers goes on steering through the stop's drain, so ``change_done`` comes before
  ``stop_done`` and every cell of the record is written.

Two levels are laid out differently. The 1.1 top is laid out from its own netlist by the flow of the 1.0
top, because the functional ECO that made it on the routed 1.0 top no longer finds a gate that it joins.
The 3.2 top is laid out from its own netlist by the flow of the 3.1 top, because no net of the new 3.1
netlist carries the interval compare alone, so release 3.2 is no longer a metal-only change of 3.1. The
scripts and patches of both ECOs stay in the tree, outside the build and CI, and run at ``aa7150e``. The
1.0 levels, the 1.1 top and the 4.0 and 5.0 tops now take the pins of their released layouts from files,
because their pin placer had moved the west pins with the new netlists.

Every partition of releases 1.0 to 3.2 is laid out again with the scan clock's window of 0 to 0.1 ns
between its two clock pins in scan shift, which release 4.0 had, so that flat hold between a partition's
two trees holds at every top. The hand-off constraints of every top bound the raw resets' paths to
``s_axis_tready`` and ``m_axis_tvalid`` apart, as sign-off times them (record 038). The 4.0 and 5.0
layouts are unchanged.

At the 3.1 and 3.2 tops, every cell that global placement leaves over the partition column is moved to the
spine's east edge at its own height before legalization, so that none is legalized into the port buffer
strip beyond the spare clusters' reach (record 039). The spare check finds 224.5 um at the 3.1 top and
227.3 um at the 3.2 top, against the plan's 250 um. Pins, outlines and partitions of both tops are
unchanged, but both layouts are new.

Run R109, ``make signoff`` from a clean clone of ``b39bea8`` (record 039), passed the sign-off command at
all thirteen levels in every mode, with the lock check and the figures recorded in runs R102 and R108, and
every project check on releases 1.0 to 5.0, flat timing, the hand-off check and the spare check included.
The release bars passed at all thirteen levels on its build (run R110). CI passed 57 of 57 steps in 898 s
from a clean clone of ``8eb5797`` (run R111).

.. list-table:: Sign-off of the mended levels, worst over modes and corners (run R109)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - Setup (ns)
     - Hold (ns)
     - Power, typical (mW)
   * - 1.0 partition, top
     - +0.351, +0.853
     - +0.039, +0.115
     - 16.22, 79.48
   * - 1.1 top
     - +0.643
     - +0.099
     - 80.07
   * - 2.0 partition, top
     - +0.621, +1.086
     - +0.056, +0.101
     - 12.43, 64.83
   * - 3.0 partition, top
     - +0.103, +0.613
     - +0.063, +0.085
     - 14.33, 72.67
   * - 3.1 partition, top
     - +0.092, +0.525
     - +0.048, +0.071
     - 14.06, 71.87
   * - 3.2 top
     - +0.457
     - +0.073
     - 72.26
   * - 4.0 partition, top
     - +0.104, +0.538
     - +0.023, +0.122
     - 14.70, 74.71
   * - 5.0 top
     - +0.520
     - +0.097
     - 75.98

Known weaknesses of the mend:

* The drain's wait for steering to end never binds in the tests, since steering needs at most about 62
  cycles and the drain about 64, and a copy of the RTL without the wait passes them.
* The model of the locked bench keeps stopped grid histories once a record's last transitions have passed,
  so the steered phase of a change reported during a stop is checked only through the record's last cells
  and the bench's own steering rules.
* The raw resets gate ``s_axis_tready`` and ``m_axis_tvalid``, so a beat or reply offered at the instant a
  reset falls is taken or not as the port shows it, and the registers behind decide it at that edge. The
  reset-path check lists these paths apart, since no register lies between.
* ``reset_keeps_writes`` holds none of its writes at the ingress, since all five land before the clear; the
  held writes are tested by ``reset_drops_held`` alone, which relies on the commands' settling of 8 host
  cycles to hold a beat.
* The reset checker's bound of four host edges is judged only where a write reset lasts to that edge, one
  or two times a seed.
* The scan clock's window raises the hold requirement of a partition's input ports in shift, so shift
  hold repair pads ``cfg_address``, and the configuration read from it loses setup in the bands: the 1.0
  partition keeps +0.351 ns (+0.883 ns before) and the 4.0 partition +0.104 ns. The 3.0 and 3.1
  partitions keep +0.103 ns and +0.092 ns on precompensation paths.
* Flat timing holds each partition's two clock pins to the window by their late arrivals, which leaves
  out the top's own derating of its two trunks; flat hold is the check that binds.
* The 3.1 and 3.2 tops keep +0.525 ns and +0.457 ns of setup, about 0.2 ns less than their layouts of run
  R106. The 3.2 top binds on the sequencer's ratio path, most of whose cells global placement leaves over
  the partition column and the flow packs at the spine's east edge; the 3.1 top binds on the write reset's
  release to partition 0's stage registers, through about 40 repair buffers up the spine.

Version 5.0
===========

Release 5.0 is release 4.0 on a new outline, for a chip whose floorplan leaves the formatter a region at
most 3,100 um tall (the plan, Revision 5.0). Pin names, function, testbench and constraints are those of
release 4.0, and the RTL is still frozen at ``1efde81`` with the patches in ``deep_fifo/``. The partition is
the released ``track_partition_40``, unchanged, and its layout is equal to its digest in
``runs/layout_digests.txt``. The one new level is the top, ``write_formatter_50``, which places that
partition four times in two rows of two, every copy in R0, so that each keeps the pin order and the clock
pins of release 4.0.

Release 5.0 is not a drop-in for 4.0:

* Floorplan: the top is 2,835.84 x 3,046.68 um (8,639,897 um2), against 1,453.92 x 5,900.58 um
  (8,579,077 um2) with the partitions in one column. Partitions 0 and 1 form the north row and 2 and 3 the
  south row. Partitions 0 and 3 stand in the east column beside the PHY pins, 1 and 2 in the west column
  beside the spine, with a column channel of 120 um and a row channel of 151.2 um between them.
* Pins: the 165 host-side ports stand on the west edge from 1,223.46 to 1,823.22 um, on Metal3 (113) and
  Metal5 (52). The PHY groups keep the order of 4.0, track 0 northmost. Groups 0 and 3 stand level with
  their partitions at the pitch of 7.56 um, as in 4.0, and groups 1 and 2 side by side at the east end of
  the row channel at 2.52 um.
* Far PHY drivers: every PHY pin of partitions 1 and 2 drives an ``sg13g2_buf_8`` placed beside it and kept
  from repair, 114 in all, so that a far group's slots and its forwarded clock start from equal drive on
  their way across the block.
* Grid feed: 50 ``VDD`` and 51 ``VSS`` straps of TopMetal2 run across the whole die from west to east, and
  the chip grid feeds them at both ends alone, 100 points on ``VDD`` and 102 on ``VSS`` (198 and 197 in
  4.0), listed in ``signoff/write_formatter_50.power.toml``.
* Clock trunk: the host and the write clock each reach the four copies through an H. A repeater at the
  middle of the row channel drives a tap at the spine's east side and one in the column channel, and each
  tap drives a branch at the clock pins of the two copies in its column. The write clock's H stands 12 um
  west of the host clock's.
* Spares: 27 clusters of 26 cells lie along the spine, the column channel, both halves of the row channel
  and the east strip, against 22 in the spine and strip of 4.0.

Release 5.0 is signed off by run R90, ``make signoff`` from a clean clone of ``2ec6413`` (record 036), which
passed the sign-off command at all thirteen levels and every project check on releases 1.0 to 5.0, with the
layouts of 1.0 to 4.0 equal to their digests. The release bars passed at the 5.0 top in run R91. The figures
are those of runs R87 and R88 on the working build, whose layout R90 rebuilt byte for byte.

Figures
-------

.. list-table:: Top of release 5.0 (runs R87 and R88), with release 4.0 (run R79) in parentheses
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Top
   * - setup and hold slack, every mode and corner
     - +0.516 ns, +0.103 ns (+0.476 ns, +0.105 ns)
   * - PHY window, worst setup in band A at the slow corner
     - +0.578 ns in the near groups, +0.599 ns in the far groups (+0.569 ns)
   * - static IR drop, worst rail (estimate)
     - 0.389% (0.175%)
   * - power on the sustained workload, typical corner (estimate)
     - 75.19 mW in all (73.46 mW)
   * - placed cells of the top, fill and partitions left out
     - 9,852 (9,034)
   * - scan chains of the top
     - 530, 530, 5, 5 and 376 flops (the same)
   * - spare cells
     - 27 clusters, 4.25% of the top's cell area, every placed cell within 242.6 um (22, 3.74%, 236.5 um)
   * - flat setup and hold across both levels
     - +0.367 ns, +0.042 ns (+0.367 ns, +0.037 ns)
   * - insertion, skew within each domain, track skew
     - 3.83 ns, 0.635 ns, 0.101 ns (3.77 ns, 0.33 ns, 0.079 ns)
   * - DRC and LVS
     - clean
   * - throughput
     - 32.0 cells a cycle (the same)
   * - die area
     - 8,639,897 um2 (8,579,077 um2)

The partition is that of release 4.0, with its figures. The top's worst setup path is the sequencer's
ratio step (band A, slow corner), and its worst hold path runs from the underflow flags into
``UNDERFLOW_TRACKS`` in scan shift at the fast corner. In scan shift every copy's ``wclk`` pin stands
within -28 to +27 ps of its ``host_clk`` pin, inside the partition's window of 0.1 ns. The
far groups' slots and forwarded clocks reach the pins 0.46 to 0.56 ns after the near groups' at the slow
corner and 0.23 to 0.28 ns after at the fast corner, and every group keeps the same window against its own
forwarded clock (the integration notes). The worst IR drop lies at the far PHY drivers, which stand in one
column in the column channel, near the middle of the straps.

Builds and checks
-----------------

``two_rows/two_rows.mk`` holds the make rules of release 5.0 and ``two_rows/checks.mk`` those of its checks.
``flow/write_formatter_50`` holds the top's floorplan, clock trunk and spare settings, and shares the spine
regions, the trunk buffers, the leaf trees and the grid with the earlier tops in ``flow/write_formatter``.
The top is built from the 4.0 sources by the rules of release 4.0 and reads the partition through its
released views. ``make signoff`` signs it off as the thirteenth level, in the lane of both 4.0 levels and
after them, because its sign-off reads the 4.0 partition's report, and runs its checks in a sixth lane.
The targets ::

    make two-rows two-rows-power two-rows-checks two-rows-pin-window-case
    make two-rows-check-spares two-rows-spares-case two-rows-floorplan-check two-rows-floorplan-case

build the top to GDS with its views, hold its feed points to ``signoff/write_formatter_50.power.toml``, run
the project's checks on release 5.0 with flat timing across both levels, the pin window's failing case, the
spare check with its bad input, and the floorplan check with its bad inputs. The floorplan check holds the
outline, the pin sides and order, the partitions' orientations and the routing layers, and must fail on a
copy mirrored with one PHY port moved west, and on one TopMetal1 wire moved to TopMetal2. ``make
handoff-5.0`` collects the hand-off in ``build/handoff_5_0/``, and ``make doc-picture-50`` draws
``doc/layout_50.png``. CI runs the new top's synthesis and early checks, and its floorplan on views of the
placed 4.0 partition with the floorplan check.

Known weaknesses
----------------

* The top's spares take 4.25% of its cell area, beyond the spare plan's 1 to 3%. The share follows the
  length of the areas to be reached within 250 um, which needs 27 clusters of the mix of release 3.1
  (design review, T2).
* The write domain's skew is 0.635 ns against 0.7 ns. The spine's lead of 0.45 ns, set in release 4.0 for
  delay cells whose routed wires came out longer than placement estimated, is reached in full on this
  outline. A lead of 0.2 ns was tried on a trial build and not signed off.
* One tie-high cell in the east strip drives 713 reset pins through 129 repair buffers and about 41 mm of
  wire, across the row channel five times. Nothing in the flow keeps a tie cell near its loads.
* The row channel of 151.2 um was kept from the first floorplan. Its wires use 42% of its tracks, and a
  narrower channel with the soft blockages was not built.
* A stage's content stamp names the build folder, and make's ``-o`` does not hold a prerequisite under
  ``.SECONDARY``, so a second build folder over the same levels rebuilds them (with equal layouts).
* The top's IR drop is 0.389%, more than twice the 0.175% of release 4.0, because the straps are twice as
  long and are fed at their ends alone. It stays within the top's share of 1.5%.
* Each far forwarded clock runs about 2,140 um on one wire from its driver to its port buffer, while its
  slots pass 4 to 8 cells over 1,630 to 3,210 um. The window holds at the slow and fast corners, but data
  and clock are not built alike, so the match rests on the timing at those corners.
* The far groups come 0.23 to 0.56 ns after the near ones, depending on the corner, which the PHY must take
  group by group.
* No latency is left in reserve, and the top keeps no clock gate of its own, as in release 4.0.
* Metal density and the SRAMs' insides are not checked, and power and IR drop rest on the SRAM's typical
  view.

Version 4.0
===========

Release 4.0 is release 3.2 with each track's FIFO a two-port 512x32 SRAM (``RM_IHPSG13_2P_512x32_c2_bm_bist``),
so that a track holds 512 words instead of 256 (the plan, Revision 4.0). The SRAM read takes two
write-clock cycles, with its address held and a qualified capture. Function, speed grade (write clock A at
150 MHz), ports, registers and commands are those of release 3.2, the step-0 rule included.

Release 4.0 is not a drop-in for 3.2:

* Outlines: the partition is 1,261.92 x 1,443.96 um (1,822,164 um2) and the top 1,453.92 x 5,900.58 um
  (8,579,077 um2), against 1,259.52 x 1,115.10 um and 1,443.36 x 4,585.14 um. The top's PHY pins stand in
  one group of 57 for each partition, centred on its forwarded clock, and its feed points are 198 on
  ``VDD`` and 197 on ``VSS`` at the die's edge.
* Chains: each partition holds 40 flip-flops more, in five chains of at most 931, so the tester's patterns
  must be made again.
* Host: a track at the full level covers the grid at ratio 0.5 for 53.75 us in band A and 80.64 us in
  band B before it stalls it (26.45 and 39.68 us in 3.2). ``LEAD_LIMIT`` is 246 beats and no track may get
  more than 253 beats before a start.
* Hand-off constraints: the partition's files of both bands carry the two-cycle read as a multicycle path
  on the 128 read-data endpoints, with its reason, and those of scan shift say why the read keeps one cycle
  there and give the scan clock's window between the partition's two clock pins.

The RTL is frozen at ``1efde81``. Closure changed only the flow's scripts and the partition's scan-shift
constraints (the plan, Revision 4.0, Closure).

Release 4.0 is signed off by run R79, ``make signoff`` from a clean clone of ``6d4736e`` (record 035),
with its release bars at both 4.0 levels in run R80. R79 signs off every earlier release with it, and
took 135 minutes with nothing else running. It gave SIGNOFF PASS at all twelve levels in every mode, with
the lock check and the 4.0 die goals passing. Every project check passed on releases 1.0 to 4.0, every
bad input failed as it must, and the layouts of releases 1.0 to 3.2 were equal to
``runs/layout_digests.txt``. The figures of 4.0 are in the README and in the plan's Closure of Revision
4.0.

Closure
-------

Closure took release 4.0 from its first full pass to release:

* Flat hold in scan shift between a partition's two trees went from +16 to +37 ps. Every partition clock
  pin's leaf is one cell, and the partition's own constraints give a window of 0.1 ns between its two
  clock pins (design review, Z1).
* The hand-off constraints carry the two-cycle read, and the hand-off check fails without it (Z2).
* The partition starts at 53.0% (Z3).
* The east strip is 32 um (Z4).
* The shares of the write-clock skew count the SRAMs' read clocks and add up to the flat figure (Z6).
* The feed points are the strap ends at the die's edge, from which the top's IR drop is 0.175% (Z8).
* Every placed cell of the top lies within 236.5 um of a spare cluster (Z12).

Builds and checks
-----------------

``deep_fifo/`` holds the RTL and testbench patches of revision 4.0 and the make include of its levels.
``make signoff`` builds both 4.0 levels from the 3.2 sources patched with it, runs the locked testbench's
function checks on 4.0 as on 3.0 and 3.2, and collects the hand-off of 4.0 in ``build/handoff_4_0/``
(``make handoff-4.0``). The targets ::

    make deep-fifo-signoff deep-fifo-checks deep-fifo-check-spares deep-fifo-pin-window-case
    make check-extra-40 check-extra-mutants-40 check-locked-bench-40

build both levels of release 4.0 alone, run the sign-off command on them, then the project's checks with
their bad inputs, the spare check of both levels, and the extra and locked testbenches on the 4.0 RTL and
netlists. ``make doc-picture-40`` draws ``doc/layout_40.png`` from the layouts of run R79: the routed top
of release 4.0 with its four partitions on the left, one routed partition on the right, and each cluster
of spare cells marked in red.

CI runs the sign-off command's source, bench, coverage and mutant checks at the 4.0 partition, the top's
synthesis, early checks and bench, and the partition through detailed placement with its equivalence,
floorplan and scan check and early checks. With release 4.0 in it, 53 steps passed in 1,081 s from a
clean clone of ``06e2986`` with an empty HOME and nothing else running (run R81, record 035), within the
20 minutes aimed at. Before release 4.0, 45 steps took 814 s (run R61). The four tops' function checks,
mostly mutants, take 741 to 837 s each on three cores and set the longest lanes.

Known weaknesses
----------------

* The top's spares take 3.74% of its cell area, beyond the spare plan's 1 to 3%. Covering every row of
  the spine within 250 um takes 18 clusters and the PHY groups four more, so the share and the distance
  cannot both be met at this outline, and the distance was kept.
* The partition's worst path keeps +0.367 ns. One build on the way left +0.210 ns there, with its
  placement driving the table read through weaker cells.
* The partition is signed off in scan shift with its two clock pins up to 0.1 ns apart, so its worst hold
  is now in scan shift, +0.048 ns against +0.066 ns in the bands, and shift repair added 115 hold buffers.
  The top keeps the pins within 22 ps. A shift-only delay that would centre them was dropped, because
  placement misjudged it.
* No latency is left in reserve, and the top keeps no clock gate of its own, as in release 3.0.
* Metal density and the SRAMs' insides are not checked, and power and IR drop rest on the SRAM's typical
  view.

Version 3.2
===========

Release 3.2 changes one rule of the speed-change sequencer, as a metal-only ECO on the routed top of
release 3.1. A change with ``CHANGE_STEP`` of 0 moves the ratio to its goal in the first write-clock cycle
of each ramp, without waiting for ``CHANGE_INTERVAL`` cycles: ``seq_ratio`` carries the goal from the
third cycle after the sequencer accepts the change, where release 3.1 waited until cycle
max(``CHANGE_INTERVAL``, 1) + 2 (the plan, Revision 3.2). In a band change both ramps follow the rule.
Everything else is as in release 3.1, and the partition is the 3.1 partition. A review of the revision
found two serious faults in the text, the interface's old rule and an undefined cycle, and both were fixed
(design review, Y1 to Y12). The extra testbench holds the rule to its cycle, and fails on the 3.1 RTL and
on each of its mutants.

The ECO takes ten spare cells of cluster ``spare_c06`` in the spine and changes only wires and vias:
no cell is added, removed, resized or moved, the fill and the clock tree stay, and pins, pin order and
outline are those of 3.1, which the sign-off command's frozen check confirms against the routed 3.1 top
(``base_layers``, ``clock_tree``, ``ports``, ``pins``, ``pin_order``, ``outline``). Equivalence proves the
routed netlist equal to the synthesized patched RTL. The patch is ``eco/step_zero/rtl.patch``, and the
stage is ``flow/spare_eco.tcl`` with ``eco/step_zero/spare_patch.tcl``.

Release 3.2 was first signed off by run R59 (``--record``) on the working build at commit ``43f56a2``:
SIGNOFF PASS in ``band_a``, ``band_b`` and ``scan_shift`` (record 031). The clean release run R67, ``make
signoff`` from a clean clone of ``1efde81``, signs it off with every other level of releases 1.0 to 3.2.
It gave SIGNOFF PASS at all ten levels in every mode, with the lock check passing. Every project check
passed on releases 1.0 to 3.2, every bad input failed as it must, and the layouts of every level were
equal to ``runs/layout_digests.txt``. The release bars (``--release``) passed at the 3.1 partition, the 3.1
top and the 3.2 top in R68 (record 033).

Layers and spares
-----------------

From the ECO stage's report (``build/write_formatter_32/reports/spare_eco_changes.rpt``), shapes added or
removed by layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Metal1
     - Via1
     - Metal2
     - Via2
     - Metal3
     - Via3
     - Metal4
     - Via4
     - Metal5
   * - shapes
     - 140
     - 140
     - 1,467
     - 508
     - 866
     - 245
     - 438
     - 136
     - 112

TopVia1, TopMetal1 and TopMetal2 keep their shapes, and so do the supply wiring and every base layer.
The masks that change are Metal1 to Metal5 and Via1 to Via4. 38 nets changed pins and 98 nets were routed
again, 60 of them neighbours that the router moved, one a host clock net of the spine's tree. The spares
used and left:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Used
     - Left
   * - ``spare_c06``
     - 5 ``nor4_1``, ``nand3_1``, ``nand2_1``, ``nor2_1``, ``inv_1``, ``o21ai_1`` (10)
     - ``nand2_1``, ``nor2_1``, ``inv_1``, ``mux2_1``, ``xor2_1``, ``a21oi_1``, ``dfrbpq_1``,
       ``dlygate4sd3_1``, ``buf_2`` (9)
   * - the top's other 14 clusters
     - none
     - 19 each, 266 in all
   * - each partition's 42 clusters
     - none
     - 798

Figures
-------

.. list-table:: Release 3.2 (run R59), with release 3.1 in parentheses
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Top
   * - setup slack, worst of three modes and three corners
     - +0.262 ns (+0.514 ns)
   * - hold slack
     - +0.104 ns (+0.104 ns)
   * - flat setup and hold across the hierarchy
     - +0.261 ns, +0.024 ns (+0.296 ns, +0.024 ns)
   * - nets routed again, cells changed
     - 98 (goal at most 100), 0
   * - power on the sustained workload, typical corner (estimate)
     - 73.47 mW in all (73.47 mW)
   * - mutants caught, all modules and control logic
     - 26 of 30 and 17 of 20, the survivors of 3.0
   * - clock insertion, skew within a domain, skew across the tracks
     - 3.90 ns write clock, 0.28 ns host clock, 0.085 ns (the same)
   * - static IR drop, worst rail (estimate)
     - 0.190% (0.190%)
   * - placed cells
     - 8,715, 117,103 in all (the same)
   * - DRC and LVS
     - clean
   * - latency from the bit buffer to the pins
     - 7 cycles (the same)
   * - every crossing and asynchronous input bounded to 6.5 ns
     - met
   * - scan chains
     - 5 in each partition, the longest of 925, and 25 in all (the same)
   * - throughput
     - 32.0 cells a cycle (the same)
   * - band switch under sustained load
     - passes on RTL and netlists
   * - die area
     - 6,618,008 um2 (the same)

The partition is that of release 3.1, with its figures and its die of 1,404,491 um2.

The worst setup path now runs through the new OAI gate from the interval counter into
``u_sequencer.seq_ratio_q``.

Known weaknesses
----------------

* Neither bench that the sign-off command runs makes a step-0 change while the grid runs, so no mutant
  of the draw can be caught in the new term. The extra testbench holds the rule to its cycle on the RTL,
  and catches four mutants of it (the testbench notes). On netlists the model accepts a step-0 jump in
  any cycle, so the netlist is tied to the rule by equivalence alone.
* 98 nets were routed again against a goal of 100. The router moved 60 neighbours, among them one clock
  net, whose timing sign-off read again.
* The NOR2 that fed the compare's B1 is left in place without a load.
* The spares in use join the logic that scan tests, so the chip's test patterns must be generated again.
* The top keeps three feed points at strap ends inside the die, as do the tops of releases 1.0 to 3.1,
  and the chip grid cannot reach them. Their layouts and sign-off stay as released, and release 4.0
  feeds the top at the die's edge.

Builds and checks
-----------------

``eco/step_zero/`` holds the RTL patch, the net list and the spare-cell patch of revision 3.2, and
``eco/`` the make include of its metal-only ECO. ``make signoff`` makes the ECO on the routed 3.1 top,
runs the locked testbench's function checks on 3.2, and collects the hand-off of 3.1 and 3.2 in
``build/handoff_3_1/`` and ``build/handoff_3_2/`` (``make handoff-3.1 handoff-3.2``). The targets ::

    make spares eco32 check-spares check-spares-case
    make check-extra-32 check-extra-mutants-32 check-locked-bench-32

build both levels of release 3.1 with their spare cells and the 3.2 ECO on the routed 3.1 top, check each
level's spares against the plan, and the check against a partition with a cluster removed. The second
line runs the extra testbench in ``tests/`` on the sources and synthesized netlists of release 3.2,
requires it to fail on each mutant in ``tests/mutants/`` (the testbench notes), and runs the locked
testbench on the 3.2 RTL and netlists, in about two minutes.

CI runs the top's synthesis and early checks of release 3.2, the sign-off command's source and bench
checks, and the extra and locked testbenches on its RTL and netlists. For release 3.1 it runs the
partition through detailed placement with its spares against the spare plan, and the spare check's bad
input. Three checks of releases 3.1 and 3.2 are left to ``make signoff``, which runs them all:

* The sign-off command's mutants of the 3.2 top would be a fifth top's draw of about 800 s on three cores,
  in a lane that is already full, and would take CI past 20 minutes.
* The 3.1 levels' function checks are those of release 3.0, whose RTL and bench they keep, and CI runs
  them once, for 3.0.
* The spare check on the routed 3.1 and 3.2 levels needs their full layouts.

Version 3.1
===========

Release 3.1 is release 3.0 with spare cells designed into both levels, so that a later fix can be made in
the metal layers alone (the plan, Revision 3.1). RTL, netlists, floorplans, pins, pin order, outlines,
feed points and flow settings are those of release 3.0, which the sign-off command's frozen check confirms
against the 3.0 layouts, so the chip takes it in place of 3.0. Both levels are new layouts,
``track_partition_31`` and ``write_formatter_31``, which ``make signoff`` builds from the 3.0 netlists
with their spares. ``spares/`` holds the make include of release 3.1, whose spare cells
``flow/spare_cells.tcl`` makes and places.

Each cluster holds 19 spare cells for the kinds of change that the plan lists (a 20-bit compare with
zero, gates and a mux into a next state, a toggle, a flop with reset, a hold or wire buffer) and seven
tie cells, 279.4 um2. The partition has 42 clusters, 2.46% of its cell area, and the top 15, 2.65%.
Every synthesized cell lies within 198.6 um of a cluster in the partition (plan 220 um) and 224.5 um at
the top (plan 250 um). The spares are ``FIXED`` with ``dont_touch``, their inputs are tied low, and the
spare flops keep their clocks tied off and stay out of the scan chains.

Release 3.1 is signed off by run R59 (``--record``) on the working build at commit ``43f56a2``: SIGNOFF
PASS at both levels in ``band_a``, ``band_b`` and ``scan_shift`` (record 031). The project's checks pass
on it, and the spare-cell check (``make check-spares``) fails as it must on a partition with one cluster
removed. The clean release run R67 at ``1efde81`` signs off both levels again with every other level, with
the same layouts, and the release bars passed at both in R68 (record 033). ``make doc-picture`` draws the
routed top and partition of release 3.1 in ``doc/layout.png``, now from the layouts of run R109.

.. list-table:: Release 3.1 (run R59), with release 3.0 (run R54) in parentheses
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition
     - Top
   * - setup slack, worst of three modes and three corners
     - +0.297 ns (+0.452 ns)
     - +0.514 ns (+0.560 ns)
   * - hold slack
     - +0.060 ns (+0.056 ns)
     - +0.104 ns (+0.095 ns)
   * - flat setup and hold across the hierarchy
     -
     - +0.296 ns, +0.024 ns (+0.451 ns, +0.052 ns)
   * - clock insertion, skew within a domain, skew across the tracks
     -
     - 3.90 ns write clock, 0.282 ns host clock, 0.085 ns (3.73 ns write clock, 0.335 ns host clock,
       0.056 ns)
   * - power on the sustained workload, typical corner (estimate)
     - 14.45 mW (14.16 mW)
     - 73.47 mW in all (72.16 mW)
   * - placed cells
     - 27,097 (25,613)
     - 8,715 (8,356), 117,103 in all (110,808)
   * - starting utilization
     - 53.2% (52.3%)
     -
   * - static IR drop, worst rail (estimate)
     - 0.087% (0.081%)
     - 0.190% (0.185%)
   * - mutants caught, all modules and control logic
     - 29 of 30 and 20 of 20
     - 26 of 30 and 17 of 20
   * - scan chains
     - 5, the longest of 925 (the same)
     - 25 in all (the same)
   * - DRC and LVS
     - clean
     - clean
   * - latency from the bit buffer to the pins
     - 7 cycles (the same)
     - 7 cycles (the same)
   * - every crossing and asynchronous input bounded to 6.5 ns
     - met
     - met
   * - throughput
     - 32.0 cells a cycle (the same)
     - 32.0 cells a cycle (the same)
   * - band switch under sustained load
     - passes on RTL and netlists
     - passes on RTL and netlists
   * - die area
     - 1,404,491 um2 (the same)
     - 6,618,008 um2 (the same)

Known weaknesses
----------------

* The partition's setup slack fell from +0.452 to +0.297 ns. The worst path is the band select's fanout
  into the precompensation registers, which the legalizer placed around the spare blocks.
* Flat hold in scan shift keeps 24 ps at the fast corner (52 ps in 3.0).
* The top's PHY slot buffers along the east edge lie 1.3 mm from the nearest cluster. They are port
  buffers, which the distance of the plan leaves out.
* The weaknesses of release 3.0 stand.


Version 3.0
===========

Release 3.0 does the job of release 2.0 with write clock A at 150 MHz (6.666 ns) instead of 137.5 MHz,
so the block carries 4.8 Gb/s at two cells per track and cycle. Write clock B stays at 100 MHz, the host
clock at 125 MHz and the scan clock at 25 MHz. The setup uncertainty on write clock A is 0.20 ns, and
every crossing and asynchronous input is bounded to 6.5 ns. Pins, pin order, outlines and feed points are
those of release 2.0, which the sign-off command's frozen check confirms against the 2.0 layouts, so the
chip takes it in the same place. Both levels are new layouts, ``track_partition_150`` and
``write_formatter_150``, built from the 2.0 sources with ``grade_150/rtl.patch`` and keeping the module
names ``track_partition`` and ``write_formatter``. Release 3.0 meets every target at 150 MHz.

Timing the 2.0 layouts under the new constraints (run R49) showed one failing class of paths, the
partition's table read, add and re-slot in one cycle (-0.335 ns). The re-slot now takes both of its cycles
from registers, one added stage of 18 registers a track and 288 over the block. This spends the cycle of
latency that the plan kept in reserve, and both levels closed at the first build with the flow of release
2.0 (record 029, and the plan's Revision 3.0). A review of the revision found no serious fault (design
review, X1 to X5). Two figures that the chip sees change with it:

* The latency from the bit buffer to the pins is 7 write-clock cycles, the specification's limit and
  equal on all tracks, instead of 6.
* A band switch leaves a gap of 167.7 to 230.3 ns from band A to band B and 131.0 to 183.7 ns from band B
  to band A, against 159.2 to 222.5 ns and 131.9 to 187.0 ns in release 2.0. The sequencer's drain before
  a switch and its flush after a stop wait b + 8 = 10 cycles instead of 9, where b = 2 counts the
  broadcast registers between the sequencer and the grid.

The chip's head-skew calibration and software must take the new latency and gap bounds (the integration
notes).

A ``CHANGE_STEP`` of 0 moves the ratio to its goal in one step at the end of the first interval. Every
release does so. The plan and the interface used to say "at once", and now state what the logic does
(design review, X5).

Release 3.0 is signed off by run R54, the clean release run from commit ``cec1987``: ``make signoff`` from
a clean clone, which rebuilds every level of releases 1.0 to 3.0 and runs the sign-off command and the
project's checks on each (record 030). Its layouts and figures came first from run R51 on the working
build, at commit ``346539f``, and R54's figures equal them. R51 gave SIGNOFF PASS at both 3.0 levels in
``band_a``, ``band_b`` and ``scan_shift``, and every project check of release 3.0 passed. The hand-off
check of release 3.0 matched sign-off at every port of both levels, in each mode and corner (18 of 18).
Run R50 before it had synthesized both levels with write clock A unconstrained, because synthesis did not
read the speed grade's constraint file.

Contents
--------

* The patch of revision 3.0 in ``grade_150/rtl.patch``, applied by make to a copy of the 2.0 sources,
  and the flow settings of both levels in ``flow/track_partition_150`` and ``flow/write_formatter_150``,
  which are those of release 2.0. The sources and layouts of releases 1.0 to 2.0 stay as they are.
* Constraints by speed grade. The band files of both levels read ``constraints/speed_grade.sdc``, which
  sets the period and uncertainty of write clock A and the crossing bound from ``SPEED_GRADE``. Without
  the variable they give release 2.0's figures.
* Sign-off configurations ``signoff/track_partition_150.toml`` and ``signoff/write_formatter_150.toml``,
  with a ``[frozen]`` check of pins, pin order and outline against the layouts of release 2.0.
* The bench of release 3.0, written from the locked bench by ``scripts/grade_bench.py`` with write clock
  A at 6.666 ns and the gap bounds of 3.0, which the sign-off command runs at 150 MHz. The locked bench
  also runs unchanged on the 3.0 RTL and netlists (``make grade-150-locked-bench`` and ``make
  check-locked-bench-150``).
* The extra testbench on the 3.0 sources and netlists (``make check-extra-150
  check-extra-mutants-150``), with a latency checker that holds every track at 7 cycles and a checker of
  the step-0 jump on a running grid, both also run on release 2.0. It must fail on each mutant in
  ``tests/mutants/``. ``make check-extra-150 check-extra-mutants-150 check-locked-bench-150`` takes about
  two minutes. ``make signoff`` runs the locked testbench's function checks on 3.0.
* CI runs the sign-off command's source, bench, coverage and mutant checks at both 3.0 levels, the
  partition through detailed placement with its equivalence, the floorplan and scan check, the top's
  synthesis and early sign-off checks, the extra testbench on the 3.0 sources and netlists with its
  mutants, and the locked testbench on the 3.0 RTL and netlists.
* Hand-off views of release 3.0 (``make handoff-3.0``) in ``build/handoff_3_0/``. ``make handoff`` still
  collects release 2.0.

Figures
-------

All figures are from run R51. Release 2.0's (run R47) follow in parentheses where they differ.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition
     - Top
   * - write clock A
     - 6.666 ns (7.272 ns)
     - 6.666 ns (7.272 ns)
   * - setup slack, worst of three modes and three corners
     - +0.452 ns (+0.251 ns)
     - +0.560 ns (+0.588 ns)
   * - hold slack
     - +0.056 ns (+0.055 ns)
     - +0.095 ns (+0.096 ns)
   * - flat setup and hold across the hierarchy
     -
     - +0.451 ns, +0.052 ns (+0.251 ns, +0.054 ns)
   * - clock insertion
     -
     - 3.73 ns, write clock (3.92 ns)
   * - skew within each domain
     -
     - 0.335 ns host clock, 0.264 ns write clock (0.44 ns, write clock)
   * - skew across the 16 tracks' output registers
     -
     - 0.056 ns (0.081 ns)
   * - latency from the bit buffer to the pins
     - 7 cycles (6)
     - 7 cycles (6)
   * - power on the sustained workload, typical corner (estimate)
     - 14.16 mW (12.56 mW)
     - 72.16 mW with the four partitions at 150 MHz (65.48 mW at 137.5 MHz)
   * - throughput
     - 32 cells a cycle
     - 32 cells a cycle, 4.8 Gb/s (4.4 Gb/s)
   * - placed cells
     - 25,613 (25,616)
     - 8,356 (8,567), 110,808 in all (111,031)
   * - starting utilization
     - 52.3% (52.1%)
     -
   * - static IR drop, worst rail (estimate)
     - 0.081% (0.071%)
     - 0.185% (0.196%)
   * - mutants caught, all modules and control logic
     - 29 of 30 and 20 of 20
     - 26 of 30 and 17 of 20
   * - DRC and LVS
     - clean
     - clean
   * - scan chains
     - 5, the longest of 925
     - 25 in all
   * - every crossing and asynchronous input bounded to 6.5 ns
     - met
     - met
   * - band switch under sustained load
     - passes on RTL and netlists
     - passes on RTL and netlists
   * - die area
     - 1,404,491 um2
     - 6,618,008 um2
   * - spare cells
     - none
     - none

Power rose by 10.2% for 9.1% more write-clock edges, and the partitions carry the 288 registers of the
re-slot stage.

Known weaknesses
----------------

* No latency is left in reserve. The pipeline uses the specification's 7 cycles, so any later stage in the
  write path would break the limit.
* The locked bench runs unchanged on release 3.0, with write clock A at 7.272 ns and the gap bounds of
  release 2.0, which count six stages. A legal 3.0 switch can leave those bounds, and they held at seed 1
  only (design review, X4). The bench of release 3.0 carries its own bounds.
* The top keeps no clock gate of its own, as in release 2.0.
* Flat hold in scan shift keeps 52 ps at the fast corner, into a partition's write-pointer synchronizer.
* In releases 2.0 and 3.0 a partition holds about 25,600 placed cells against the planned 18,000, and the
  whole design about 111,000 against the specification's estimate of about 83,000, which its synthesized
  logic meets. Repair, hold, tie, clock and port cells make the difference. Nothing was added or removed
  to reach a size.
* The survivors of the mutant draw are those of release 2.0, with no new one. Four survive at the top
  over all modules and three in control logic, and one at the partition. The extra testbench catches two
  of the top's, both in control logic (the testbench notes).
* Metal density and the SRAMs' insides are not checked, and power and IR rest on the SRAM's typical view,
  which carries 1.74 mW of the 3.0 figure.

Version 2.0
===========

Release 2.0 does the job of release 1.1 with 18.4% less power: 65.48 mW on the sustained workload at the
typical corner, against 80.26 mW, and under the goal of 68.2 mW. Function (specification revision 1.1),
pins, pin order, outlines, the partition column, the power straps and the feed points are those of
release 1.1, so the chip takes it in the same place. Both levels are new layouts, built from the 1.1
sources with the patch of revision 2.0: clock gates in front of the partition's registers that load
rarely, the table write value masked outside configuration writes, and an enable that holds the host's
beat register between beats.

Release 2.0 is signed off by run R47, ``make signoff`` from a clean clone of commit ``1065c90``. It gave
SIGNOFF PASS at all five levels of releases 1.0, 1.1 and 2.0 in every mode, with the lock check passing,
and every project check passed on each release, the hand-off timing check included (record 028). The
release bars (``--release``) passed at all five levels on the same build (run R48). The
hand-off files of release 2.0 come from that run. The first layouts and figures of 2.0 came from run R44
on the working build, and R47's are the same. The clean runs before it, R45 and R46, failed on two
faults of ``make signoff`` itself, with the same layouts and sign-off verdicts. In R45 the hand-off checks
of two lanes wrote one folder (record 027). In R46, and in R45 with it, the utilization check's bad input
ran in a copy of the project without ``low_power/`` (record 028).

Contents
--------

* The patch of revision 2.0 in ``low_power/rtl.patch``, applied by make to a copy of the 1.1 sources, with
  the released pin lists and the make include of release 2.0 beside it, and the flow settings of both
  levels in ``flow/track_partition_low_power`` and ``flow/write_formatter_low_power``. The 1.0 and 1.1
  sources and layouts stay, and ``make signoff`` rebuilds them byte for byte.
* Sign-off configurations ``signoff/track_partition_low_power.toml`` and
  ``signoff/write_formatter_low_power.toml``, with a ``[frozen]`` check of pins, pin order and outline
  against the layouts that they replace, and the top's goal ``power_mw`` of at most 68.2.
* The equivalence of the 2.0 partition's netlist with release 1.1's (``make low-power-equivalence``), and
  the power breakdown (``scripts/power_breakdown.py``) that the plan's tables come from.
* Hand-off views of release 2.0 (``make handoff``) in ``build/handoff/``. Release 1.1's are ``make
  handoff-1.1``, in ``build/handoff_1_1/``. ``make signoff`` checks the 2.0 pin lists against the released
  layouts.
* An extra testbench in ``tests/`` with directed cases and checkers bound to the sequencer and the host
  registers, run on the 2.0 sources and netlists, and the mutants in ``tests/mutants`` that it must catch
  (``make check-extra check-extra-mutants``, about two minutes).
* CI runs the sign-off command's source, bench, coverage and mutant checks at both 2.0 levels, the
  partition through detailed placement with its equivalence, also against release 1.1, the floorplan and
  scan check, the top's synthesis and early sign-off checks, and the extra testbench on the 2.0 sources
  and netlists with its mutants.
* ``runs/layout_digests.txt``, the digests of R47's final DEF and GDS at all five levels, which ``make
  layout-digests`` compares with a build.

Figures
-------

All figures are from run R47, and equal those of R44. Release 1.1's (run R42, equal in R47) are in
parentheses where they differ.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition
     - Top
   * - power on the sustained workload, typical corner (estimate)
     - 12.56 mW (16.26 mW)
     - 65.48 mW with the four partitions (80.26 mW), 15.24 mW own (15.22 mW)
   * - setup slack, worst of three modes and three corners
     - +0.251 ns (+0.893 ns)
     - +0.588 ns (+0.269 ns)
   * - hold slack
     - +0.055 ns (+0.076 ns)
     - +0.096 ns (+0.091 ns)
   * - flat setup and hold across the hierarchy
     -
     - +0.251 ns, +0.054 ns (+0.268 ns, +0.008 ns)
   * - clock insertion, and skew within each domain
     -
     - 3.92 ns, 0.44 ns (3.62 ns, 0.43 ns)
   * - skew across the 16 tracks' output registers
     -
     - 0.081 ns (0.079 ns)
   * - registers behind a clock gate
     - 3,160 of 3,942 (2,580)
     - none of 1,446
   * - placed cells
     - 25,616 (26,839)
     - 8,567 (8,481), 111,031 in all (115,837)
   * - static IR drop, worst rail (estimate)
     - 0.071% (0.085%)
     - 0.196% (0.198%)
   * - DRC and LVS
     - clean
     - clean

Known weaknesses
----------------

* The partition's setup slack fell from +0.893 to +0.251 ns at the slow corner, on the table read and add
  that revision 2.0 leaves as they were. It keeps more than the +0.2 ns that the power work may spend.
* The top keeps no clock gate of its own, because the tree builder does not balance the trees behind a
  gate against the others (record 027). Its gates cost about 1 ns of clock arrival, which broke the port
  skew, the domain skew or setup in four rounds, so the top draws what it drew in 1.1. The spine's beat
  registers gated would have saved another 0.9 mW in each partition.
* A survivor of the mutant draw on the 2.0 RTL, bit 9 of the shadow grid's phase held at 1, is not
  caught by the sign-off testbench. The extra testbench (``make check-extra-mutants``) catches it, with
  the new top survivor and one of release 1.1 (the testbench notes). The sign-off command's mutant figures
  stay those of the locked testbench.
* The locked model cannot follow a ramp step of 0, which moves the ratio to its goal in one step at the
  end of the first interval, while the grid runs. No bench checks that jump on a running grid.
* Flat hold in scan shift keeps 54 ps at the fast corner, into a partition's write-pointer synchronizer.
* The open items of release 1.1 still hold: the flat scan-shift hold at a PHY slot port, the surviving
  mutants, metal density and the SRAMs' insides unchecked, and power and IR resting on the SRAM's typical
  view, which carries 1.62 mW of the 2.0 figure.

Version 1.1
===========

Release 1.1 adds the global register ``UNDERFLOW_TRACKS`` at ``0x08`` (specification revision 1.1): one
sticky bit per track, set for each track that was low as a running grid stalled, write-one-to-clear, reset
on ``host_rst_n`` only. ``STATUS`` and every other register and pin are unchanged. The change was made as
an ECO on the routed top of release 1.0, so the partitions, the floorplan, the pins and every released
cell but 86 stay as they were signed off. It is signed off by run R42: ``make signoff`` from a clean
checkout of commit ``8b4ca82``, which rebuilt release 1.0 as before and then the ECO, and gave SIGNOFF PASS for the partition,
the 1.0 top and the ECO top in ``band_a``, ``band_b`` and ``scan_shift``, with every project check passing
on the ECO's layout. Runs R43 and R47 signed it off again.

Contents
--------

* The RTL and testbench patches of revision 1.1 in ``eco/underflow_tracks``, applied by make to a copy of
  the 1.0 sources, which stay as they are, and the make include of its ECO in ``eco/``.
* The functional ECO: the patch found between the released and the patched netlists
  (``scripts/eco_patch.py``), its layout stage (``flow/functional_eco.tcl``), and the sign-off
  configuration of the ECO top with a ``[frozen]`` table and goals on the ECO's size.
* Hand-off views of release 1.1 (``make handoff``): the 1.0 partition with the ECO top. The hand-off now
  ships the sign-off run's own parasitics, and its stand-alone constraints time every port exactly as
  sign-off did, where 1.0's timed the top's inputs up to 0.174 ns kinder (record 025).

Figures
-------

All figures are from run R42. Where a figure of the top differs from release 1.0, the 1.0 figure follows
in parentheses. The partition is release 1.0's.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Top
   * - setup slack, worst of three modes and three corners
     - +0.269 ns (+0.705 ns)
   * - hold slack, worst of three modes and three corners
     - +0.091 ns (+0.133 ns)
   * - flat setup and hold across the hierarchy
     - +0.268 ns, +0.008 ns (+0.705 ns, +0.011 ns)
   * - clock insertion, and skew within the write-clock domain, slow corner
     - 3.62 ns and 0.43 ns (3.60 ns and 0.44 ns)
   * - skew across the 16 tracks' output registers
     - 0.079 ns (0.073 ns)
   * - ECO size against the released top
     - 421 cells added, 85 removed, 1 moved, 1,523 nets routed again
   * - placed cells
     - 8,481 (8,145), and 115,837 in all
   * - power on the sustained workload, typical corner (estimate)
     - 80.3 mW with the four partitions (79.7 mW)
   * - static IR drop, worst rail (estimate)
     - 0.198% (0.166%)
   * - DRC and LVS
     - clean

Known weaknesses
----------------

* The new logic's worst setup path keeps +0.269 ns at the slow corner, against +0.705 ns for 1.0. The
  spine's free sites lie up to 164 um from the places that the new cells' nets ask for.
* A track collected in the very write cycle in which ``pending`` is sent would be lost by an RTL that
  cleared ``pending`` on sending. No bench run catches that variant, because the ports cannot space two
  stalls closer than a beat.
* Flags on their way when either reset is asserted are lost, as an underflow event on its way is (design
  review V4).
* Flat hold in scan shift keeps 8 ps, at a PHY slot port.
* The open items of release 1.0 below still hold, except the hand-off check's allowance, which the
  per-port rule replaces: the flat scan-shift hold of 11 ps at a PHY slot port, the surviving mutants,
  metal density and the SRAMs' insides unchecked, and power and IR resting on the SRAM's typical view.

Version 1.0
===========

Release 1.0 of the write formatter is the design at commit ``171f7e7``, signed off by run R34: ``make
signoff`` from a clean checkout, which rebuilt both levels from the frozen RTL to GDS and gave SIGNOFF PASS
at the partition and at the top in ``band_a``, ``band_b`` and ``scan_shift`` against the specification's
limits and the outline goals. Every check of the project's own passed on the same layouts.

Contents
--------

* The RTL of ``write_formatter`` and ``track_partition``, frozen at ``fd9ed98``, with its testbench and
  reference model.
* Constraints of both levels for the three modes, and stand-alone hand-off constraints of each mode and
  corner written from the routed databases.
* The flow from synthesis through floorplan, scan, power grid, placement, clock trees, routing and the ECO
  stage to GDS, and the hand-off views of both levels (``make handoff``), described for the chip in
  the integration notes.
* The sign-off configuration of both levels with the locked limits, and the project's own checks with a
  bad input for each.

``make signoff`` builds both levels of release 1.0 with the partition's views, then the ECO of 1.1 on the
routed 1.0 top. CI runs the sign-off command's source, bench, coverage and mutant checks at both 1.0
levels and at the ECO top of 1.1, the 1.0 partition through detailed placement with its equivalence, the
floorplan and scan check, and the top's synthesis and early sign-off checks.

Figures
-------

All figures are from run R34.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Partition
     - Top
   * - setup slack, worst of three modes and three corners
     - +0.893 ns
     - +0.705 ns
   * - hold slack, worst of three modes and three corners
     - +0.076 ns
     - +0.133 ns
   * - flat setup and hold across the hierarchy
     -
     - +0.705 ns, +0.011 ns
   * - clock insertion, worst clock and corner
     -
     - 3.60 ns, against 5.1 ns
   * - skew within the write-clock domain, slow and fast corner
     -
     - 0.442 ns and 0.274 ns, against 0.7 ns
   * - skew across the 16 tracks' output registers
     -
     - 0.073 ns, against 0.5 ns
   * - static IR drop, worst rail (estimate)
     - 0.085%
     - 0.166%
   * - power on the sustained workload, typical corner (estimate)
     - 16.3 mW
     - 79.7 mW with the four partitions
   * - throughput, write clock at 137.5 MHz
     - 32 cells a cycle
     - 32 cells a cycle
   * - placed cells, fill and macros left out
     - 26,839
     - 8,145, and 115,501 in all
   * - die area
     - 1,404,491 um2
     - 6,618,008 um2
   * - DRC and LVS
     - clean
     - clean

The sign-off command's release bars passed at both levels on the same build (run R37). A stricter copy
of the kit's antenna deck, which also judges the nets through the partitions' edges, found nothing in the
top's GDS (run R35).

The band switch under sustained load (no bit cell lost or repeated, no track shifted against another)
and the throughput run pass in the sign-off command's bench on the RTL and in its gate-level simulation of
the synthesized and the final netlists at both levels.

Changes since run R28
---------------------

* The partition's capture trees are built ahead of its write-clock tree, which takes the write-clock
  domain's skew from 0.683 to 0.442 ns (runs R29, R32).
* Placement blockages keep the channels between the partitions clear, and the PHY slots' stand-in before
  the tree no longer charges the partition's insertion (run R30).
* The partition's core grid has Metal5 straps, derived in the plan (run R31).
* An ECO stage on the routed database repairs every mode at every corner on parasitics scaled as sign-off
  scales them. Partition hold at sign-off rose from +0.009 to +0.076 ns (run R32).
* Scan shift joins the flat timing, and the hand-off gains stand-alone constraints, a skew report and IR
  reports, with a check of the constraints in a plain timer.

Known weaknesses
----------------

* Flat hold in scan shift keeps 11 ps at the fast corner, at a PHY slot port against the tester's budget
  counted from the mean scan-clock arrival over both levels. The slot registers sit on the partitions'
  write trees, 0.27 ns ahead of that mean. The top's own sign-off gives those ports 0.133 ns.
* The top's spine registers set the early end of the write-clock domain. Their lead of 0.45 ns ahead of
  the partition stages was set while the capture registers were late. A lead of 0.15 ns did not lower the
  slow corner's skew and broke the flat scan-shift hold (run R36), so 0.45 ns was kept.
* The ECO stage's hold margin of 0.05 ns rests on the spread between the router's and sign-off's
  extraction measured on these layouts. Its electrical repair and antenna round found nothing to do and
  have not met a real fault.
* The router reads the top's PHY slot ports in scan shift about 0.13 ns worse than sign-off (run R32),
  because it counts a port's reference register at its late arrival. The ECO stage keeps those paths as they are.
* The hand-off check allows half the clock's arrival spread plus 0.1 ns, up to 0.26 ns at the top's slow
  corner, because the hand-off SPEF is the router's extraction and the files count from the mean arrival.
* Four mutants survive at the top, at the bar of 26 of 30, and one at the partition (29 of 30).
* The testbench powers up with two reset pulses, because Verilator clears an asynchronous register only
  on a reset edge. A single pulse from a random state is judged by the four-state reset simulation.
* A partition holds 26,839 placed cells against the planned 18,000, and the whole design 115,501 against
  the specification's estimate of about 83,000, which its synthesized logic (83,505 cells) meets.

Not checked
-----------

* The SRAMs' insides: DRC and LVS treat them as black boxes, and power and IR drop rest on their typical
  view alone.
* Metal density: the sign-off deck ran without its density rules.
* Silicon, and any corner beyond the kit's slow, typical and fast ones.

Repository
==========

Every release is built from the sources below. A later release stands in patches and make includes
beside the sources of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Path
     - Contents
   * - ``rtl/``
     - SystemVerilog of both levels, one module per file, with wrappers for the SRAM, clock gates and
       synchronizers
   * - ``tb/``
     - the self-checking testbench and reference model (the testbench notes)
   * - ``tests/``
     - the project's own checks (reset state, scan shift), their bad inputs in ``tests/cases/``, and the
       extra testbench with its checkers and mutants
   * - ``constraints/``
     - SDC of each level for ``band_a``, ``band_b`` and ``scan_shift``, and the figures of each speed grade
   * - ``flow/``
     - layout scripts, one per stage from the floorplan to the ECO and the final database, and each level's
       floorplan, power grid and clock tree settings
   * - ``scripts/``
     - floorplan and scan check, flat timing and skew report, utilization, cell count, hand-off
       constraints and their check, IR report, CI steps and the make includes of the checks
   * - ``signoff/``
     - sign-off configuration and limits of each level, and the top's feed points
   * - ``designs/``
     - the design descriptions that the sign-off configuration reads
   * - ``doc/``
     - the plan, interface, constraints, integration notes, design review and release notes
   * - ``runs/``
     - the table of runs and a record of each run that decided something
   * - ``eco/``
     - the RTL and testbench patches of revision 1.1 and the make include of its ECO, and the RTL patch,
       net list and spare-cell patch of revision 3.2 with the make include of its metal-only ECO
   * - ``low_power/``
     - the RTL patch of revision 2.0, the released pin lists and the make include of release 2.0
   * - ``grade_150/``
     - the RTL patch of revision 3.0 (write clock A at 150 MHz) and the make include of release 3.0
   * - ``spares/``
     - the make include of release 3.1, whose spare cells ``flow/spare_cells.tcl`` makes and places
   * - ``deep_fifo/``
     - the RTL and testbench patches of revision 4.0 (512-word FIFOs) and the make include of its levels
   * - ``tools/``
     - everything that names the flow's tools
