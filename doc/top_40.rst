=====================================
Release 4.0: the top level's layout
=====================================

The top of release 4.0, ``write_formatter_40``, keeps the arrangement of the earlier releases: the four
partitions in a column, a west spine for the top's own logic, a strip of rows along the east edge for the
PHY port buffers, and the host and write clocks leaving one root each at mid-height. The 512-word FIFO makes
each partition about 31% taller, so the die grows by about that share, and the clock trunk, the spare cells
and the PHY pins are derived again for it. The flow reads the partition's abstract, so a new partition
outline moves the figures below but none of the rules. The figures are those of the top built on the
partition of the 4.0 floorplan (1,261.92 x 1,459.08 um).

Outline
=======

The partitions stand in R0, at most 40 um apart. The pitch is the partition's height and the channel,
rounded down to whole rows of 3.78 um, so the channel comes to 37.80 um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Release 3.x
     - Release 4.0
   * - partition
     - 1,259.52 x 1,115.10 um
     - 1,261.92 x 1,459.08 um
   * - partition pitch, channel
     - 1,152.90 um, 37.80 um
     - 1,496.88 um, 37.80 um
   * - column of 4 partitions and 3 channels
     - 4,573.80 um
     - 5,949.72 um
   * - spine
     - 150.24 um
     - 150.24 um
   * - east strip
     - 24.0 um
     - 48.0 um
   * - core
     - 1,433.76 x 4,577.58 um
     - 1,460.16 x 5,953.50 um
   * - die, with 4.8 um at the sides and 3.78 um at the ends
     - 1,443.36 x 4,585.14 um, 6,618,008 um2
     - 1,469.76 x 5,961.06 um, 8,761,328 um2

The spine is as wide as the top's cells need at 45% utilization, but never narrower than 150 um. The
synthesized top holds 102,252 um2 of cells, which over the column's height would need only 38.2 um, so the
least width decides again. The spine holds the regions of the earlier releases:

* The parser, the sequencer, the clock muxes, the reset synchronizers and the underflow flags stand in one
  region at mid-height, 88.2 x 1,137.8 um (1,032 cells, 50,125 um2 at the floorplan). The reset
  synchronizers and the underflow flags are new to it. Outside it the legalizer put them beyond the
  region's ends, 760 um apart, and the trees of the glitch-free mux's source clocks spanned that distance
  for six sinks each. That put 1.75 ns between the write-clock pin and the trunk's root, against 1.27 ns
  now.
* Each partition's register stages stand in a region of 60 x 173.9 um at the spine's east side, at the
  partition's mid-height.

The east strip is as wide as a spare cluster's block (two rows of 40.8 um, see below) with the partition's
2 um halo and 5 um to spare.

PHY pins
========

A partition's east pins are in track order with ``phy_fwd_clk`` in their middle, and spread over 1,198 um of
its height, in four groups of 14 slot pins at a pitch of 8.4 um. The top's PHY ports of partition k keep that
order in one group of their own, at a pitch of 7.56 um (18 Metal3 tracks), centred on the partition's
``phy_fwd_clk`` pin. So ``phyK_fwd_clk`` stands level with its partition's forwarded clock and beside its
slots, and one spare cluster reaches every port buffer of the group.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Group
     - Ports, north to south, on Metal3
     - Height on the east edge
   * - partition 0
     - ``phy0_slot[0]`` to ``phy0_slot[27]``, ``phy0_fwd_clk``, ``phy0_slot[28]`` to ``phy0_slot[55]``
     - 5,016.06 to 5,439.42 um
   * - partition 1
     - the same for ``phy1``
     - 3,519.18 to 3,942.54 um
   * - partition 2
     - the same for ``phy2``
     - 2,022.30 to 2,445.66 um
   * - partition 3
     - the same for ``phy3``
     - 525.42 to 948.78 um

A group spans 56 x 7.56 = 423.36 um. The wires from the partition's outer pins run up to 387 um along the
strip to their port buffers, and the partition's own output buffer drives that wire. The data may lead the
forwarded clock by 2.79 ns and trail it by 1.82 ns in band A. On the flow's extraction the slots whose
wires run 300 to 400 um keep +0.777 ns of setup on average at the slow corner, and those of 100 to 200 um
+0.854 ns, so the long wires cost about 0.08 ns. The worst slot is ``slot[26]`` in every copy, one with a
short wire, whose time is spent inside the partition. At sign-off it keeps +0.569 ns in band A at the slow
corner, and the PHY slots keep +0.279 ns of hold in scan shift at the fast corner.

Spare cells
===========

Every placed logic cell of the top, port buffers included, must lie within 250 um (Manhattan) of a spare
cluster's centre. A cluster that stands at x in a strip of rows from x_min to x_max covers the strip's whole
width over 250 um less the farther of x - x_min and x_max - x, above and below its centre. The clusters are
those of the spare plan of release 3.1 (19 spares and 7 tie cells in a block of two rows and 40.8 um). They
are not laid out by tiles of 300 um at the top: such a tile is two spine widths tall, so its corners lie up
to 75 + 150 um from the centre of its logic, and the trunk's taps and the buffers of long nets stand there.
The first layout laid out by tiles left a tap 282 um from its cluster.

* The spine's logic spans its regions, from 650.2 to 5,314.7 um. With the spine 148.2 um wide, a cluster at
  its middle covers 2 x (250 - 74.1) = 351.8 um of that height. With 10 um of each half kept for a block
  that cannot stand at the middle, ceil(4,664.5 / 331.8) = 15 clusters stand evenly along it, and each is
  checked at placement to overlap the last.
* Each PHY group gets one cluster in the strip at its forwarded clock's height. The strip's cells lie within
  23.3 um of the cluster's centre across the strip, so the cluster covers 226.7 um either way, 15.0 um more
  than the group's half span.

The floorplan makes the 19 clusters, so that the starting figures count them, and the first step after
global placement lays them out. Global placement leaves a few unregioned cells over the partitions, and that
step moves them back to the spine before it legalizes, since the legalizer would otherwise take the strip's
rows for them. In the routed layout every one of the 7,628 placed cells lies within 235.7 um of a cluster's
centre, the farthest a PHY port buffer at the end of its group. The spares take 3.23% of the top's cell
area. They cannot take 3% or less at this outline: without the margin the spine would still need 14
clusters, and each PHY group one.

Clock trunk
===========

The trunk of each clock is that of release 1.0: a root buffer and the spine's buffer at mid-height, a
repeater each way, a tap in the channel between partitions 0 and 1 and one between 2 and 3, and from each tap
a branch buffer at each of its two partitions' clock pins, 20 um inside the spine's east edge. All are
``sg13g2_buf_16``. The taps sit one partition pitch from the root, so each stage of the trunk drives half a
pitch of wire.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Stage
     - Release 3.x
     - Release 4.0
   * - root to repeater, repeater to tap
     - about 576 um each
     - 749 um each
   * - tap to branch buffer
     - about 576 um, and 110 um across
     - 748 um, and 110 um across
   * - wire from the root to a partition's clock pin
     - about 1,860 um
     - about 2,380 um

The partition's clock pins stand at its middle, so the two halves of the trunk are 1,498 and 1,495 um long.
The four partitions' write-clock pins see the clock within 8 ps of one another (2.287 to 2.294 ns at the
slow corner), so the track skew is the partition's own spread.

The insertion budget at the slow corner, with the figures of the flow's extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Segment (slow corner)
     - Write clock
     - Host clock
     - Budget
   * - pin through the muxes to the root buffer
     - 1.27 ns
     - 0.30 ns
     - 1.5 ns
   * - trunk, four buffer stages of about 750 um
     - 0.79 ns
     - 0.83 ns
     - 1.0 ns
   * - branch tree to the partition's clock pin
     - 0.24 ns
     - 0.22 to 0.27 ns
     - 0.3 ns
   * - partition's tree
     - 0.98 to 1.19 ns
     - 1.22 to 1.42 ns
     - 1.5 ns
   * - latest sink, against 5.1 ns
     - 3.64 ns
     - 2.83 ns
     - 4.3 ns

The write clock's way to the root passes the source test mux, the tree of its source clock, a clock gate and
the OR of the glitch-free mux, and the write test mux, which the budget of 0.8 ns in the plan left short.
Each stage of the trunk adds about 0.2 ns, buffer and wire, and the latest sink keeps 1.46 ns of the limit.
The branch trees delay the register stages in the spine to the partition's insertion at its pin, and delay
cells hold the spine's own tree back to the stages' mean less a lead. The host clock's lead is now 0.3 ns,
since with none the spine's registers came 0.45 ns behind the stages after routing.

Feed points
===========

The top's TopMetal2 straps are 5.0 um wide at a pitch of 60 um for each net and run from x = 4.80 to
1,464.96 um, 99 on each net. Their lower edges lie at 51.28 + 60n um (``VDD``) and 21.28 + 60n um
(``VSS``). The grid also lays two short ``VSS`` straps in channels, at y = 1,478 and 2,978 um from
x = 92.90 to 1,455.90 um. The chip grid feeds the top at both ends of every strap, 198 points on ``VDD``
and 202 on ``VSS``. ``signoff/write_formatter_40.power.toml`` lists them, written from the routed straps by
``scripts/power_sources.py``, and ``make deep-fifo-power`` holds it against the layout.

Results
=======

.. list-table:: The 4.0 top on the partition of the 4.0 floorplan
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Limit
     - Result
   * - die
     - none
     - 1,469.76 x 5,961.06 um, 8,761,328 um2
   * - placed cells, fill and diodes aside
     - 22,000
     - 9,014
   * - setup and hold, sign-off, every mode and corner
     - at least 0
     - +0.450 ns, +0.109 ns
   * - setup and hold, the flow's final extraction
     - at least 0
     - +0.422 ns (TNS 0), +0.149 ns
   * - global route overflow against real capacity
     - 0
     - 0
   * - detailed route violations, and sign-off's DRC and LVS
     - 0, clean
     - 0, clean
   * - static IR drop, top alone, from the feed points
     - 1.5%
     - 0.175% on VDD, 0.181% on VSS
   * - power on the sustained workload, typical corner (estimate)
     - none
     - 73.11 mW with the four partitions
   * - clock insertion, pin to sink, flat
     - 5.1 ns
     - 3.64 ns (``wclk_a``, band A, slow)
   * - skew within each domain, flat
     - 0.7 ns
     - 0.377 ns (write clock), 0.265 ns (host clock)
   * - skew across the 16 tracks' output registers, flat
     - 0.5 ns
     - 0.090 ns slow, 0.041 ns fast
   * - farthest placed cell from a spare cluster's centre
     - 250 um
     - 235.7 um, 19 clusters, 3.23% of the cell area

The flat figures come from the project's flat timing on the flow's own extraction of both levels, in both
bands and at both corners. Flat setup and hold still fail inside the partition, which the top does not
touch. The flat check reads the top's constraints alone, so the partition's SRAM read is timed in one cycle
(-0.674 ns in band A). In scan shift at the fast corner one path from the partition's write tree into its
host tree misses hold by 0.014 ns, while the partitions' two clock pins see the scan clock within 76 ps of
each other.
