==================================
Write formatter: integration notes
==================================

The write formatter is one hard macro, ``write_formatter``, in IHP SG13G2. Its host interface is on the
west edge and its PHY interface on the east edge. It holds four copies of the hardened partition
``track_partition``, of four tracks each, stacked north to south up to release 4.0 and in two rows of two
from release 5.0, and its own logic in a spine west of them. Every figure below comes from the hand-off
views of release 1.1 (``make handoff`` in run R41) unless it names another run. Release 5.0 places the
partition of release 4.0 in two rows of two on a new outline, with the same pin names and function, and is
not a drop-in for 4.0. Release 4.0 follows release 3.2 with FIFOs twice as deep, but is not a drop-in,
since its outline and pins are new. Release 3.2 takes the place of release 3.1 with one rule of the
sequencer changed, release 3.1 that of release 3.0 with spare cells, release 3.0 that
of release 2.0 with write clock A at 150 MHz, and release 2.0 that of release 1.1 with less power. The
changes are listed first, the newest first. The hand-off files of release 2.0 are those of run R47,
``make signoff`` from a clean clone of commit ``1065c90``, and those of release 3.0 come from run R54, the
clean release run from commit ``cec1987``. The hand-off files of releases 3.1 and 3.2 are those of run
R67, ``make signoff`` from a clean clone of commit ``1efde81``, which signs off releases 1.0 to 3.2
together (record 033), and those of release 4.0 are those of run R79, ``make signoff`` from a clean clone
of commit ``6d4736e``, which signs off releases 1.0 to 4.0 together (record 035). The hand-off files of
release 5.0 are those of run R90, ``make signoff`` from a clean clone of commit ``2ec6413``, which signs off
releases 1.0 to 5.0 together (record 036). Those runs hold the layouts before the change below. The layouts
of every release with it, and their hand-off files, are those of run R109, ``make signoff`` from a clean
clone of commit ``b39bea8``, in which every level passed the sign-off command and every project check
(record 039). Ports and registers
are specified in the ports and registers document.

Changes in every release: write-domain reset and stop during a change
=====================================================================

Every release from 1.0 to 5.0 is built again from RTL in which two rules of the host side changed. Pins,
pin order, outlines, clocks and every other rule, latency and gap are those of the release as it was, but
every layout and every view is new, so the chip takes them all again.

* A reset of the write domain alone (``wclk_rst_n``) keeps every configuration write that the port took
  before it, where a write still in the ingress used to be lost. The block holds those writes through the
  reset and the flush and then carries them out in stream order. Data beats, commands and reads that the
  port took before the reset are dropped. The sticky status bits and ``UNDERFLOW_TRACKS`` are never
  disturbed by such a reset, whenever in the host cycle it falls.
* A stop is accepted during a speed change, where it used to be refused. The change goes on to its goal and
  the stop follows. A change to 0.5 that is still steering the phase goes on steering through the stop's
  drain, so a change made near the end of a record no longer hangs. ``change_done`` comes before
  ``stop_done``, and every cell of the record is written.
* Sequencer events reach ``STATUS`` one host cycle later than before, and a partition's ``in_ready``
  falls at the third or fourth host edge of a write-domain reset. ``s_axis_tready`` and ``m_axis_tvalid``
  still fall at once with either reset, and ``s_axis_tready`` rises within 13 host cycles of the later
  release.
* The hand-off constraints of every top bound the reset ports' paths to ``s_axis_tready`` and
  ``m_axis_tvalid`` apart, as sign-off times them (see Hand-off files).

Changes in release 5.0
======================

Release 5.0 is release 4.0 on a new outline, for a region at most 3,100 um tall. The pin names, the
function, the registers and every rule, latency and gap are those of release 4.0, and the block holds the
released 4.0 partition four times, unchanged, with the same views. Release 5.0 is not a drop-in for 4.0,
since the outline, the place of every pin, the feed points and every view of the top are new. The figures in
this section come from the routed top of run R87 and its sign-off run, whose layout run R90 rebuilt byte
for byte.

The die is 2,835.84 x 3,046.68 um (8,639,897 um2), against 1,453.92 x 5,900.58 um, with its origin at the
lower left corner. The core is inset by 4.8 um on the west and east edges and by 3.78 um on the south and
north edges, as before. The partitions stand in two rows of two, each 1,261.92 x 1,443.96 um and every one
in R0, so that each keeps the pin order and the clock pins of release 4.0:

.. list-table::
   :header-rows: 1
   :widths: 28 30 26 16

   * - Partition, tracks
     - Place
     - Lower left corner
     - Orientation
   * - ``u_partition_0``, 0 to 3
     - north row, east column
     - (1,536.96, 1,598.94) um
     - R0
   * - ``u_partition_1``, 4 to 7
     - north row, west column
     - (155.04, 1,598.94) um
     - R0
   * - ``u_partition_2``, 8 to 11
     - south row, west column
     - (155.04, 3.78) um
     - R0
   * - ``u_partition_3``, 12 to 15
     - south row, east column
     - (1,536.96, 3.78) um
     - R0

The top's own logic stands in a spine of 150.24 um west of the west column, in a column channel of 120 um
(x = 1,416.96 to 1,536.96 um), in a row channel of 151.2 um (y = 1,447.74 to 1,598.94 um) and in a strip of
32 um along the east edge for the port buffers.

Pins of release 5.0
-------------------

Heights are those of the pins' centres. Each PHY group runs from ``slot[0]`` at its north end to
``slot[55]`` at its south end, with the forwarded clock between ``slot[27]`` and ``slot[28]``, and the
groups follow in the order of release 4.0, track 0 northmost.

.. list-table::
   :header-rows: 1
   :widths: 30 36 10 24

   * - Edge, height
     - Ports
     - Count
     - Layer
   * - west, 1,223.46 to 1,823.22 um
     - ``s_axis_*``, ``m_axis_*``, clocks, resets, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 165
     - Metal3 (113) and Metal5 (52)
   * - east, 2,109.24 to 2,532.60 um at a pitch of 7.56 um
     - ``phy0_slot[55:0]``, ``phy0_fwd_clk`` at 2,320.92 um
     - 57
     - Metal3
   * - east, 1,524.60 to 1,665.72 um at a pitch of 2.52 um
     - ``phy1_slot[55:0]``, ``phy1_fwd_clk`` at 1,595.16 um
     - 57
     - Metal3
   * - east, 1,380.96 to 1,522.08 um at a pitch of 2.52 um
     - ``phy2_slot[55:0]``, ``phy2_fwd_clk`` at 1,451.52 um
     - 57
     - Metal3
   * - east, 514.08 to 937.44 um at a pitch of 7.56 um
     - ``phy3_slot[55:0]``, ``phy3_fwd_clk`` at 725.76 um
     - 57
     - Metal3
   * - whole outline
     - ``VDD``, ``VSS``
     - 50 and 51 straps
     - TopMetal2

In release 4.0 the west pins spanned 2,650.62 to 3,249.54 um, on Metal3 (106) and Metal5 (59), and the PHY
groups stood at 4,963.14 to 5,386.50, 3,481.38 to 3,904.74, 1,999.62 to 2,422.98 and 517.86 to 941.22 um,
all at 7.56 um. Groups 0 and 3 now stand level with their partitions as before. Groups 1 and 2 stand side by
side at the east end of the row channel, above and below the core's mid-height of 1,523.34 um.

Far PHY groups
--------------

The PHY pins of partitions 0 and 3 face the east strip, and their wires run straight east to the port
buffers, 39 um for the forwarded clock and 155 to 430 um for a slot. Those of partitions 1 and 2 face the
column channel, so their slots and forwarded clocks cross the block. Each of these 114 pins drives an
``sg13g2_buf_8`` placed beside it and kept from repair, and from there the wires run along the column
channel to the row channel and east along it to their port buffers in the strip. A far forwarded clock has
about 2,140 um of wire and passes its driver and its port buffer, and a far slot has 1,630 to 3,210 um and
passes 4 to 8 cells (routed DEF).

The forwarded clocks reach their ports as the table gives, counted from the falling edge of ``wclk_a`` at
its pin, since each forwarded clock is the write clock inverted. The range runs from the early to the late
arrival with the 5% OCV of sign-off, on the sign-off run's database and extraction. In band B each arrives
5 to 17 ps earlier, counted from ``wclk_b``.

.. list-table:: Forwarded clocks at their ports, band A, in ns
   :header-rows: 1
   :widths: 30 35 35

   * - Group
     - Slow
     - Fast
   * - 0, near
     - 3.600 to 3.995
     - 1.548 to 1.715
   * - 1, far
     - 4.108 to 4.557
     - 1.798 to 1.992
   * - 2, far
     - 4.070 to 4.514
     - 1.779 to 1.970
   * - 3, near
     - 3.608 to 4.005
     - 1.554 to 1.722

At the pins the slots of every group are valid from 1.6 ns before to 0.8 ns after each rising edge of that
group's own forwarded clock, in both bands and at both corners, as in release 4.0. The table gives the
slack that the worst slot of each group leaves in that window, at the slow and then the fast corner.

.. list-table:: PHY window slack, worst slot of each group, slow and fast corner, in ns
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Group
     - Band A, setup
     - Band A, hold
     - Band B, setup
     - Band B, hold
   * - 0, near
     - +0.581, +1.182
     - +2.772, +2.582
     - +2.150, +2.748
     - +4.437, +4.250
   * - 1, far
     - +0.606, +1.155
     - +2.626, +2.520
     - +2.175, +2.722
     - +4.291, +4.188
   * - 2, far
     - +0.599, +1.144
     - +2.627, +2.510
     - +2.168, +2.710
     - +4.292, +4.178
   * - 3, near
     - +0.578, +1.175
     - +2.770, +2.582
     - +2.146, +2.741
     - +4.435, +4.250

By the first table, the forwarded clocks of groups 1 and 2, and their slots with them, reach the pins 0.46
to 0.56 ns after those of groups 0 and 3 at the slow corner and 0.23 to 0.28 ns after at the fast corner,
while each group keeps its window. Each group is source-synchronous with its own forwarded clock, so the
PHY must capture every group on its own clock, and must not take a far group on a near group's clock or
assume the four forwarded clocks in phase. The offset changes with the corner, from about 2 to about 5 of
the 64 position steps of a band A cycle, so a calibration made at one corner does not remove it. The board
or package wiring must still match each group's slots to its forwarded clock.

Layers, feed points and IR drop
-------------------------------

The block routes signals on Metal1 to TopMetal1 and keeps TopMetal2 for power, as before. At sign-off no
net stands above TopMetal1, and 38,666 um of signal wire lie on TopMetal1. The chip must not route over the
block on Metal1 to TopMetal2.

The supply pins are 50 ``VDD`` and 51 ``VSS`` straps of TopMetal2, 5.0 um wide, that run east to west across
the whole die from x = 4.80 to 2,831.04 um at a pitch of 60 um for each net. The lower edges of the ``VDD``
straps lie at 51.28 + 60n um and those of ``VSS`` at 21.28 + 60n um, and no strap starts inside the die. The
chip grid must join every strap at both of its ends, at the die's west and east edges and nowhere else: 100
points on ``VDD`` and 102 on ``VSS``, against 198 and 197 in release 4.0. The sign-off analysis feeds the
block at exactly these points, listed in ``signoff/write_formatter_50.power.toml``.

From these points the top's static drop is at most 4.66 mV (0.389%) on ``VDD`` and 2.91 mV (0.243%) on
``VSS``, against 0.175% in release 4.0. Both worst points lie at the driver of ``phy1_fwd_clk`` in the
column channel (x = 1,422.7 um, y = 2,321 to 2,324 um), near the middle of the straps. The partition keeps
its 0.097%, so the block takes about 0.49% of the 3% per rail, and the top stays within its share of 1.5%.
The workload draws 75.19 mW at the typical corner (73.46 mW in release 4.0): 57.80 mW in the four
partitions (14.45 mW each) and 17.39 mW in the top's own cells. Power and IR drop rest on the SRAM's
typical view, so both are estimates.

Changes for the chip
--------------------

To take release 5.0 in place of release 4.0 the chip must:

* Floorplan: give the block a region of 2,835.84 x 3,046.68 um, and route the host side and the PHYs to
  the new pins. Every pin moves, the west pins stand in a new order, and 67 of them change layer between
  Metal3 and Metal5, so the chip's routing to the block is made anew.
* PHY: lay out the wiring to groups 1 and 2 anew at their pitch of 2.52 um, match it within each group,
  and capture each group on its own forwarded clock, with the far groups' offset above.
* Power: join the 202 strap ends at the die's west and east edges in place of the 395 of release 4.0.
* Timing views: take the new views at each corner. The top's own setup slack is +0.516 ns and its hold
  slack +0.103 ns. The west budgets count from the mean arrival of ``host_clk`` at the port registers,
  2.650 ns at the slow corner, 1.662 ns at the typical and 1.111 ns at the fast corner (2.709, 1.703 and
  1.143 ns in release 4.0), so the chip's host clock tree target moves with it. The scan budgets count
  from ``scan_clk``'s 3.265, 2.010 and 1.310 ns (3.018, 1.883 and 1.248 ns).
* Test: the top's five chains keep their lengths (530, 530, 5, 5 and 376), but their flops follow the new
  placement, so the tester's patterns for them must be generated again. The partitions' chains are those of
  release 4.0.
* Hand-off: ``make handoff-5.0`` writes ``build/handoff_5_0/``, with the files listed below.

Changes in release 4.0
======================

Release 4.0 is release 3.2 with each track's FIFO a two-port 512x32 SRAM
(``RM_IHPSG13_2P_512x32_c2_bm_bist``) in place of the 256x32, so that each track holds 512 words instead
of 256. The function, the speed grade (write clock A at 150 MHz), the ports, the registers and the
commands are those of release 3.2, the step-0 rule included. The new SRAM is 685.49 x 219.77 um against
702.83 x 136.97 um, so the partition and the top are laid out anew. Release 4.0 is therefore not a
drop-in. As released (record 035) the partition is 1,261.92 x 1,443.96 um and the top 1,453.92 x
5,900.58 um, the top's feed points are listed in ``signoff/write_formatter_40.power.toml`` (198 on
``VDD`` and 197 on ``VSS``, all at the die's west and east edges), the workload draws 73.46 mW in all
(typical corner, estimate), IR drop is 0.097% in a partition and 0.175% at the top, and the 25 chains
hold at most 931 flops. The floorplan keeps the rules of the
earlier releases: host pins on the west edge, each partition's PHY pins on the east edge level with it,
the partitions in a column with a west spine, and TopMetal2 for power alone.

The host sees these changes:

* The buffer manager may pause longer. A track at the full level covers the grid at ratio 0.5 for
  53.75 us in band A and 80.64 us in band B before it stalls it, against 26.45 us and 39.68 us in
  release 3.2. At a larger ratio the pause grows in proportion to the ratio.
* ``LEAD_LIMIT`` is 246 beats instead of 118, and before a start no track may be sent more than 253
  beats instead of 125. A stream that breaks either rule can still hang the ingress until a reset.
* With nothing read and the write clock stopped, a full track takes 255 beats when they come at least
  four host cycles apart and 256 when they come closer (127 and 128 in release 3.2), and one beat more
  with the write clock running. These are counted as beats written to the track; the port takes two beats
  more, which wait in the two-entry skid buffer.

Every other rule, latency and gap is that of release 3.2. The latency from the bit buffer to the pins is
still 7 write-clock cycles plus the track's trim, equal on every track, although each SRAM read now takes
two cycles, because the extra cycle lies ahead of the bit buffer. The band-switch gap is that of release
3.0.

The chip must also expect:

* Test: each partition has 40 flip-flops more (10 for each track), so its chain lengths change, and the
  tester's patterns must be generated again.
* Timing views: each SRAM read is timed over two cycles inside the partition, which the chip does not
  see. The partition's hand-off constraints carry that exception in both bands with its reason, and
  those of scan shift say why it has none there. The block's timing rests on the 512x32's Liberty views at the three corners, and its power and IR
  drop on the typical view alone, so those two stay estimates as before.
* Scan shift: inside the block, each partition is signed off with the scan clock reaching its ``wclk``
  and ``host_clk`` pins up to 0.1 ns apart (a source latency of 0 to 0.1 ns on ``scan_clk`` in its
  hand-off constraints of scan shift), and the block's top keeps them within 22 ps. The chip sees no
  change at the block's pins.
* Hand-off: ``make handoff-4.0`` writes ``build/handoff_4_0/``, with the files listed below.

Changes in release 3.2
======================

Release 3.2 is release 3.1 with one rule of the sequencer changed. The partition, the ports, pins, pin
order, outline and feed points are those of release 3.1, which the sign-off command's frozen check
confirms against the routed 3.1 top. The top is laid out from its own netlist by the flow of 3.1, with its
spare clusters, so every mask of the top is new.

The host sees one change. A speed change with ``CHANGE_STEP`` of 0 now moves the ratio to its goal in the
first write-clock cycle of each ramp, and ``CHANGE_INTERVAL`` is not read: the grid takes the goal in the
same cycles as a change with an interval of 1 did before. Software that used a step of 0 with a long
interval as a timed wait must wait by itself, and in a band change with step 0 the grid runs at
``CHANGE_SWITCH`` and at ``CHANGE_FIRST`` for one or two cycles only. A step at or above the distance to
the goal gives the earlier timing. A goal equal to the ratio in use takes no step, in every release: the
ramp ends in its first cycle, whatever ``CHANGE_STEP`` and ``CHANGE_INTERVAL``. Every other rule, latency
and gap is that of release 3.0.

The chip takes three more changes:

* Timing views: the top's views are new. Its own setup slack is +0.768 ns (+0.535 ns in 3.1) in run R96
  (record 037). The chip must take the new views.
* Test: the top's netlist and chains are new, so the chip's scan test patterns must be generated again.
* Power: 71.76 mW on the sustained workload at the typical corner (71.65 mW in 3.1).

Changes in release 3.1
======================

Release 3.1 is a drop-in for release 3.0. Function, pins, pin order, shapes, layers, outline, partition
column, power straps and feed points are those of 3.0, which the sign-off command's frozen check confirms
against the 3.0 layouts. Both levels are new layouts, so every view is new. Each holds clusters of spare
cells for later metal-only fixes: 42 clusters in each partition and 15 in the top's spine, 1,092 and 390
cells, 2.46% and 2.65% of the cell area. The spares' inputs are tied low, and their flops are held in
reset with their clocks tied off, so they draw leakage alone and never toggle. They stay out of the scan
chains, whose lengths are unchanged.

The chip sees these changes against the views of release 3.0:

* Timing views: new at each corner. Setup slack inside the partition is +0.297 ns (+0.452 ns), and at
  the top +0.514 ns (+0.560 ns), and flat hold in scan shift keeps 24 ps (52 ps). The port budgets are
  checked again by the hand-off check, which matched sign-off at every port.
* Cells: 117,103 placed cells in all (110,808), the difference being the spares and their tie cells.
* Power: 73.47 mW on the sustained workload at the typical corner (72.16 mW).

Changes in release 3.0
======================

Release 3.0 is a drop-in for release 2.0. Its function, pins, pin order, shapes, layers, outline,
partition column, power straps and feed points are those of release 2.0, which the sign-off command's
frozen check confirms against the 2.0 layouts. Write clock A runs at 150 MHz (6.666 ns) instead of
137.5 MHz, so the block carries 4.8 Gb/s at two cells per track and cycle. Write clock B, the host clock
and the scan clock keep their frequencies. Both levels are new layouts, so every view is new. The
figures in this section come from run R51 on the working build and from the hand-off files of its
layouts.

To take release 3.0 in place of release 2.0 the chip changes three things:

* Synthesizer output A runs at 150 MHz. The block assumes a setup uncertainty of 0.20 ns on it, 3% of
  the period as before.
* The PHY's head-skew calibration must take a latency of 7 write-clock cycles from the bit buffer to the
  pins, plus the track's trim, instead of 6. It is still equal on every track. In band A the 7 cycles are
  46.7 ns (6 cycles were 43.6 ns in release 2.0), and in band B 70 ns (60 ns).
* Software must allow the new band-switch gap. It lasts 167.7 to 230.3 ns from band A to band B and
  131.0 to 183.7 ns from band B to band A, against 159.2 to 222.5 ns and 131.9 to 187.0 ns in release 2.0.
  The sequencer's drain before a switch and its flush after a stop wait 10 write-clock cycles instead of
  9, so a stop is reported one cycle later.

Nothing else changes at the pins, but every view is new, and the chip times, checks and tests the block
again with them (below). The latency grows because the partition's re-slot now takes both of its
cycles from registers, one added stage of 18 registers a track. A ``CHANGE_STEP`` of 0 moves the ratio to
its goal in one step at the end of the first interval. Every release does so, and the ports and registers
document now says it in these words, where it used to say "at once".

The hand-off files show these changes against those of release 2.0:

* Constraints: the period of ``wclk_a`` is 6.666 ns, and in ``band_a`` that of the forwarded clocks with
  it. The setup uncertainty on ``wclk_a`` and the forwarded clocks is 0.20 ns instead of 0.22 ns. Every
  bound on a crossing, on the raw resets and on the scan outputs is 6.5 ns instead of 7.0 ns.
* Port budgets: the west budgets count from a new reference register, whose ``host_clk`` arrival moved by
  13 ps at most. The scan budgets count from one whose ``scan_clk`` arrival is up to 80 ps later, so the
  tester's budgets move with it (table below).
* Liberty: new timing views at each corner. The PHY slots and the forwarded clocks leave earlier after
  ``wclk_a``, and the host outputs up to 0.40 ns earlier after ``host_clk`` (table below). The chip must
  time its paths to the block again with these views.
* LEF: the pins' shapes and the obstructions are unchanged, and the antenna figures of 365 of the 395
  pins are new, since the top was routed anew. The largest gate ratio, ``ANTENNAMAXAREACAR``, is 176.2 at
  ``host_rst_n`` (134.0 at ``test_mode`` in release 2.0), so the chip must check the antennas of its nets
  to the block again.
* Power: 72.16 mW at the typical corner on the workload at 150 MHz, 56.66 mW in the four partitions
  (14.16 mW each) and 15.50 mW in the top's own cells, against 65.48 mW at 137.5 MHz. The chip's power
  budget for the block grows by 6.7 mW. The SRAMs' typical view carries 1.74 mW of the figure.
* IR: the static drop from the same 310 feed points is at most 2.22 mV (0.185%) at the top, on ``VSS``,
  and 0.97 mV (0.081%) in a partition, against 2.35 mV and 0.85 mV in release 2.0.
* Clocks: insertion is at most 3.73 ns (``wclk_a``, slow corner), skew within a domain at most 0.335 ns
  (``host_clk``) and 0.264 ns (write clock), and skew across the 16 tracks' output registers 0.056 ns.
* Scan: the same 25 chains. In each partition chains 3 and 4 hold 620 and 619 flops instead of 584 and
  583, since the re-slot stage adds 72 flops to a partition, and the top's chains keep their lengths
  (530, 530, 5, 5 and 376). The block has 17,502 scan flops (17,214 in release 2.0), and the tester's
  patterns must be regenerated.

The table gives the reference registers' clock arrivals from the headers of the top's hand-off
constraints, and the top's timing views read at zero input slew and at the loads of those constraints
(10 fF, and 20 fF on the PHY pins). A delay is the range of the late arcs over the group's pins, rising
and falling. Release 2.0's figure follows in parentheses.

.. list-table:: Top of release 3.0 (release 2.0), in ns
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Slow
     - Typical
     - Fast
   * - ``host_clk`` at the west budgets' reference register, late and early
     - 2.710, 2.451 (2.706, 2.448)
     - 1.714, 1.548 (1.701, 1.537)
     - 1.144, 1.034 (1.139, 1.029)
   * - ``scan_clk`` at the scan budgets' reference register, late and early
     - 3.038, 2.748 (2.958, 2.675)
     - 1.902, 1.718 (1.848, 1.671)
     - 1.262, 1.141 (1.225, 1.107)
   * - ``wclk_a`` to ``phyK_slot``
     - 4.086 to 4.244 (4.188 to 4.442)
     - 2.603 to 2.704 (2.667 to 2.828)
     - 1.762 to 1.825 (1.808 to 1.898)
   * - ``wclk_a`` to ``phyK_fwd_clk``
     - 3.616 to 3.798 (3.668 to 3.843)
     - 2.305 to 2.440 (2.341 to 2.471)
     - 1.561 to 1.639 (1.586 to 1.658)
   * - ``host_clk`` to ``m_axis_*`` and ``s_axis_tready``
     - 3.184 to 3.574 (3.515 to 3.751)
     - 2.010 to 2.255 (2.213 to 2.359)
     - 1.344 to 1.504 (1.479 to 1.565)
   * - setup of ``s_axis_*`` and ``m_axis_tready`` to ``host_clk``, largest
     - -0.499 (-0.190)
     - -0.334 (-0.155)
     - -0.248 (-0.127)
   * - hold of ``s_axis_*`` and ``m_axis_tready`` to ``host_clk``, largest
     - 2.112 (2.066)
     - 1.344 (1.320)
     - 0.909 (0.887)

The hand-off check of release 3.0 matched sign-off at every port of both levels, in each mode and corner
(18 of 18), on the layouts of run R51. Power and IR drop rest on the SRAM's typical view, so they are
estimates, as in release 2.0.

Changes in release 2.0
======================

Release 2.0 is a drop-in for release 1.1: the same function (revision 1.1), pins, pin order, shapes,
layers, outline, partition column, power straps and feed points, which the sign-off command's frozen
check confirms against the 1.1 top and the 1.0 partition. It draws 65.48 mW on the sustained workload
instead of 80.26 mW (run R44, and the same in R47). Both levels are new layouts, so every view is new.

* Liberty: new timing views at each corner, written one corner a session as before, since the spine's
  and the partitions' trees were built anew. The mean arrival of ``host_clk`` at the port registers, from
  which the west budgets count, is 2.577 ns at the slow corner (2.811 ns in 1.1), 1.619 ns at the typical
  (1.765 ns) and 1.084 ns at the fast corner (1.181 ns). The chip's host clock tree target and the
  hand-off constraints move with it.
* Power: 65.48 mW at the typical corner, 50.24 mW in the four partitions (12.56 mW each) and 15.24 mW in
  the top's own cells. The chip's power budget for the block can drop by 14.8 mW. Of the figure, 1.62 mW
  rests on the SRAMs' typical view alone.
* IR: the static drop from the same 310 feed points is at most 0.196% at the top (2.35 mV) and 0.071% in
  a partition (0.85 mV), against 0.198% and 0.085% in release 1.1.
* Clock gates: registers that load rarely are behind latch-based gates (``sg13g2_slgcp_1``), 3,160 of
  3,942 in each partition. The top has none of its own. In scan shift every gate is open, so the chains
  shift as before.
* Scan: the same 25 chains with the same lengths in the partitions (925, 925, 925, 584 and 583), and at the top chains 20 and 21 of 530 each (520 and 540 in 1.1). The tester's patterns must be regenerated, since the
  order of the flops in the chains follows the new placement.
* Hand-off: ``make handoff`` now collects release 2.0 into ``build/handoff/``, and ``make handoff-1.1``
  release 1.1 into ``build/handoff_1_1/``. ``release.txt`` names the commit. In run R47 the hand-off
  check of release 2.0 matched sign-off at every port of both levels, in each mode and corner (18 of 18).

Changes in release 1.1
======================

Release 1.1 adds one global register, ``UNDERFLOW_TRACKS`` at ``0x08``, which shows the tracks whose low
FIFO stalled the grid. Firmware reads it after ``STATUS.underflow`` and clears it by writing ones. The
1.1 top is laid out by the flow of the 1.0 top, with its pins.

* Pins: none changed. Names, order, shapes, layers and the outline are those of 1.0, which the sign-off
  command's frozen check confirms, so the chip's floorplan and routing to the block stay.
* Partitions: unchanged, the same GDS and views as in 1.0.
* Timing views: new, since the top's netlist changed. The new host-clock flip-flops moved the mean
  arrival of ``host_clk`` at the port registers 29 ps later at the slow corner (2.782 to 2.811 ns), 18 ps
  at the typical and 11 ps at the fast corner, and sign-off's reference register with it. The chip's host
  clock tree target below and the west budgets in the hand-off constraints move by the same amount. The
  scan clock's moved by 3 ps at most. The worst internal setup slack fell from +0.705 to +0.269 ns, on a
  new host-clock path that the chip does not see.
* Power: 80.3 mW instead of 79.7 mW on the sustained workload.
* Scan: 20 new flip-flops on chain 21 (now 540) and 35 on chain 24 (now 376). The tester's patterns for
  those two chains must be regenerated. The other 23 chains are unchanged.

Outline and layers
==================

The die is 1,443.36 x 4,585.14 um (6,618,008 um2), with its origin at the lower left corner. The core is
inset by 4.8 um on the west and east edges and by 3.78 um on the south and north edges.

The block routes signals on Metal1 to TopMetal1 and uses TopMetal2 for power alone. Its LEF obstructs
Metal1 to TopMetal2 over the whole outline, pins aside, so the chip must not route over the block on any of
these layers.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 22 42 10 26

   * - Edge, height
     - Ports
     - Count
     - Layer
   * - west, 1,992.8 to 2,591.7 um
     - ``s_axis_*``, ``m_axis_*``, clocks, resets, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 165
     - Metal3 (104) and Metal5 (61)
   * - east, 3,553.9 to 4,493.5 um
     - ``phy0_slot[55:0]``, ``phy0_fwd_clk``
     - 57
     - Metal3
   * - east, 2,401.0 to 3,340.6 um
     - ``phy1_slot[55:0]``, ``phy1_fwd_clk``
     - 57
     - Metal3
   * - east, 1,248.1 to 2,187.7 um
     - ``phy2_slot[55:0]``, ``phy2_fwd_clk``
     - 57
     - Metal3
   * - east, 95.2 to 1,034.8 um
     - ``phy3_slot[55:0]``, ``phy3_fwd_clk``
     - 57
     - Metal3
   * - whole outline
     - ``VDD``, ``VSS``
     - 78 and 77 straps
     - TopMetal2

Each partition's east pins are in track order, slot bit 55 at the south end, with the forwarded clock in
the middle of its 56 data pins. Inputs are timed with a ``sg13g2_buf_4`` driver and outputs with 10 fF
(20 fF on the PHY pins).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - Clock
     - Frequency
     - Setup uncertainty
     - Notes
   * - ``host_clk``
     - 125 MHz
     - 240 ps
     - shared with the buffer manager, asynchronous to both write clocks, must run whenever the block is
       used, because the clock switch's watchdog runs on it
   * - ``wclk_a``
     - 137.5 MHz, 150 MHz in release 3.0
     - 220 ps, 200 ps in release 3.0
     - synthesizer output A, high band, selected after every reset
   * - ``wclk_b``
     - 100 MHz
     - 300 ps
     - synthesizer output B, low band, asynchronous to A, may be stopped while band A is in use
   * - ``scan_clk``
     - 25 MHz
     - 1.2 ns
     - tester, used only with ``test_mode`` high

Hold uncertainty is 50 ps on every clock. Both write clocks enter the block's own glitch-free mux, so the
chip needs no clock switch of its own. Both may run at once. A switch toward a write clock that does not
run ends after about 8 us with the block still on the old clock and ``change_failed`` set, and is safe to
retry once the clock runs.

The port budgets count from the mean arrival of each clock at the registers on the port paths. The west
budgets assume that the buffer manager's registers see ``host_clk`` at the same time, so the chip's host
clock tree must deliver ``host_clk`` to the buffer manager later than to the block's pin by the mean
arrival below, within the chip's own skew budget. Sign-off counts each budget from the register nearest
that mean, at its late arrival on a setup path and its early arrival on a hold path (for ``host_clk`` at
the slow corner 2.952 and 2.670 ns). The hand-off constraints give the budgets from the clock pin with
these arrivals added, one file for each mode and corner.

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - Mean arrival at the port registers
     - Mode
     - Slow
     - Typical
     - Fast
   * - ``host_clk``
     - ``band_a``, ``band_b``
     - 2.811 ns
     - 1.765 ns
     - 1.181 ns
   * - ``wclk_a``
     - ``band_a``
     - 3.117 ns
     - 1.947 ns
     - 1.292 ns
   * - ``wclk_b``
     - ``band_b``
     - 3.091 ns
     - 1.933 ns
     - 1.284 ns
   * - ``scan_clk``
     - ``scan_shift``
     - 2.976 ns
     - 1.849 ns
     - 1.226 ns

Insertion inside the block is at most 3.62 ns from any clock pin (``wclk_a``, slow corner), against the
specification's 5.1 ns. Skew within each domain is at most 0.43 ns (write clock, slow corner) and across
the 16 tracks' output registers 0.08 ns. The skew report in the hand-off gives every clock, domain and
scan tree in each mode at both corners.

PHY interface
=============

Each partition drives 56 slot bits and one forwarded clock. The forwarded clock is the partition's write
clock inverted, and the slots change on the write clock's rising edge. At the block's pins the slots are
valid from 1.6 ns before to 0.8 ns after each rising edge of the forwarded clock, in both bands and at both
corners. The PHY captures on that rising edge.

* The board or package wiring from the pins to the PHY must match each partition's slots to its forwarded
  clock, because any mismatch is charged to that window.
* Latency from the bit buffer to the pins is 6 write-clock cycles plus the track's trim in releases 1.0
  to 2.0, and 7 cycles plus the trim from release 3.0 on, release 4.0 included. It is equal on every
  track, which the PHY's head-skew calibration assumes.
* A band switch leaves a gap in which no slot is valid, of 131.9 to 222.5 ns in releases 1.0 to 2.0 and
  of 131.0 to 230.3 ns from release 3.0 on, release 4.0 included. The forwarded clock changes frequency
  within that gap without a short pulse. It stays high for the mux's dead time, because the muxed clock
  stops low.

Resets
======

``host_rst_n`` and ``wclk_rst_n`` are asynchronous, active low, and synchronized inside the block. Either
can be asserted alone, at any time, and they may be released in either order.

* Each reset must be held low for at least 30 ns. A shorter pulse, a glitch included, is not allowed.
* ``host_rst_n`` resets the whole block. ``wclk_rst_n`` alone resets the write path and keeps the
  precompensation tables, trims, change registers, sticky status bits and ``UNDERFLOW_TRACKS``. Of the
  beats that the port took before it, the configuration writes are carried out after the flush, and data
  beats, commands and reads are dropped.
* The host domain leaves reset two ``host_clk`` edges after release, and the write domain about 47 ns after
  release, once the muxed clock runs again on ``wclk_a``. The host waits for ``s_axis_tready`` before the
  first beat, which rises within 13 ``host_clk`` cycles of the later release.
* Every slot's valid bit is low during a reset, and the forwarded clocks may lose one pulse.
* In test mode the reset synchronizers are bypassed.

Scan
====

Scan is full, with clock gating, in 25 chains of at most 1,000 flops each. ``scan_in[5k+i]`` and
``scan_out[5k+i]`` are chain i of partition k (i from 0 to 4), and bits 20 to 24 are the top's chains.
Every chain stays on one clock tree and within one partition.

* Shift: ``test_mode`` = 1, ``scan_en`` = 1, ``scan_clk`` at up to 25 MHz. In test mode ``scan_clk``
  replaces every clock, the mux's own clocks included, and the resets are bypassed.
* Capture: ``test_mode`` = 1, ``scan_en`` = 0.
* In functional use ``test_mode`` and ``scan_en`` are tied or driven to 0.

The SRAMs are not in the chains, and their BIST inputs are tied off inside the block, so their arrays are
not covered by scan and the chip cannot run their BIST.

Power
=====

The block has one supply, ``VDD`` and ``VSS``, at 1.2 V. The SRAMs' array supply is joined to ``VDD``
inside the block. The supply pins are TopMetal2 straps, 5.0 um wide, that run east to west across the
block at a pitch of 60 um for each net. The lower edges of the ``VDD`` straps lie at 51.28 + 60n um and
those of ``VSS`` at 21.28 + 60n um. Most straps span x = 4.80 to 1,438.56 um. Near the west pins, two
``VDD`` straps start at x = 130.70 um and one ``VSS`` strap at x = 92.90 um.

The chip grid must join every strap at both of its ends, on the west and the east edge: 156 points on
``VDD`` and 154 on ``VSS``. The sign-off analysis feeds the block at exactly these points, and the same
list is the hand-off's IR report.

The static drop limit of 3% per rail is shared inside the block, 1.5% to each partition and 1.5% to the
top, counted from those points. The block's own drop from them is at most 0.29% (0.20% in the top and
0.09% in a partition, runs R42 and R34). The chip grid must hold every feed point at the supply within the chip's
own budget, of which the block takes no share.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Static drop, runs R42 and R34
     - Top
     - Partition
     - Share of each
   * - ``VDD`` and ``VSS``, worst
     - 2.38 mV (0.20%)
     - 1.02 mV (0.09%)
     - 18 mV (1.5%)

On the sustained workload at the signed-off periods the block draws 80.3 mW at the typical corner: 65.0 mW
in the four partitions (16.26 mW each) and 15.22 mW in the top's own cells (14.65 mW in release 1.0). The SRAMs have a typical view
only, so the power and the drop are estimates.

Hand-off files
==============

``make handoff-3.0`` writes ``build/handoff_3_0/`` for release 3.0. ``make handoff`` writes
``build/handoff/`` for release 2.0, and ``make handoff-1.1`` writes ``build/handoff_1_1/`` for release
1.1: the partition of release 1.0 and the 1.1 top. ``release.txt`` in each names the commit. Release 3.0
is built and signed off in run R54, the clean release run from commit ``cec1987``, from the sources of release 2.0 with the patch
of revision 3.0, and its files keep the level names ``track_partition`` and ``write_formatter``, which
are its modules' names. Release 2.0 was built and signed off from a clean clone of commit ``1065c90`` in
run R47, which also rebuilt releases 1.0 and 1.1 with the same DEF and GDS as run R46, and gave the same
figures as R42, which signed off release 1.1 from commit ``8b4ca82``. Release 1.0 was built from commit
``171f7e7``. ``make handoff-collect`` collects the views of the build folder itself, which are
release 1.0's. For each level, ``write_formatter`` and ``track_partition``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout, with the cells and SRAMs merged
   * - ``LEVEL.lef``
     - abstract
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing views, each written with its own corner alone
   * - ``LEVEL.v``
     - final netlist
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - parasitics of each corner, the sign-off run's own extraction
   * - ``constraints/MODE_CORNER.sdc``
     - stand-alone constraints of each mode at each corner, with the port budgets as numbers from the
       clock pin
   * - ``ir_report.txt``
     - worst static drop per rail, where it lies, and the feed points assumed

``skew_report.txt`` holds the flat insertion delay and skew of both levels together.

The raw resets gate ``s_axis_tready`` and ``m_axis_tvalid`` with no register between, so each reset port
has a path to both outputs. The bound on the reset ports leaves out clock latency, and sign-off holds that
path to the bound less the outputs' budget counted from the reference register. Each file therefore bounds
the reset ports to those two outputs apart, at the reset bound less the same late arrival that the output
budget gives up, for example ``set_max_delay 4.1095 -ignore_clock_latency -from [get_ports {host_rst_n
wclk_rst_n}] -to [get_ports {m_axis_tvalid s_axis_tready}]`` at the 1.0 top in ``band_a`` at the slow
corner. The chip times these paths as it times the other ports.

The hand-off times every port as sign-off did. ``make check-handoff`` reads only these files in a plain
timer session and takes the worst setup and hold slack of every port. It holds each against the same port
timed on the sign-off run's own netlist, parasitics and constraints, in a session that must first match
the run's slack at every endpoint within 1 ps. A port may be kinder than at sign-off by at most 1 ps, so
by 2 ps in all, and more pessimistic by at most 50 ps. The check's table
(``build/checks/handoff/summary.txt``) gives both figures for each bus and check.

Before this rule the hand-off counted the budgets from the mean clock arrival and shipped the router's
parasitics, and its check compared only the worst port of each kind. It timed the top's inputs kinder
than sign-off, by up to 0.174 ns (``s_axis_tdata[42]``, band A, slow corner):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top, ``band_a``, slow corner
     - Sign-off
     - Hand-off before
     - Hand-off now
   * - Input setup, worst (``m_axis_tready``)
     - 1.534 ns
     - 1.700 ns
     - 1.534 ns
   * - Input hold, worst (``s_axis_tdata[6]``)
     - 0.648 ns
     - 0.781 ns
     - 0.648 ns

For release 1.1 the make target presents the 1.0 partition and the 1.1 top under the usual level names,
so that the same rules write and check its files. ``HANDOFF_TOP_FROM`` and ``HANDOFF_TOP_SIGNOFF`` name a
top's databases and sign-off run directly, where another layout of the top is to be handed off.
