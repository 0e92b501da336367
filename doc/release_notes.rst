=============
Release notes
=============

Version 1.1
===========

Release 1.1 adds the global register ``UNDERFLOW_TRACKS`` at ``0x08`` (specification revision 1.1): one
sticky bit per track, set for each track that was low as a running grid stalled, write-one-to-clear, reset
on ``host_rst_n`` only. ``STATUS`` and every other register and pin are unchanged. The change was made as
an ECO on the routed top of release 1.0, so the partitions, the floorplan, the pins and every released
cell but 86 stay as they were signed off. It is signed off by run R42: ``make signoff`` from a clean
checkout of commit ``8b4ca82``, which rebuilt release 1.0 as before and then the ECO, and gave SIGNOFF PASS for the partition,
the 1.0 top and the ECO top in ``band_a``, ``band_b`` and ``scan_shift``, with every project check passing
on the ECO's layout.

Contents
--------

* The RTL and testbench patches of revision 1.1 in ``eco/underflow_tracks``, applied by make to a copy of
  the 1.0 sources, which stay as they are.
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
