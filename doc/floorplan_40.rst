================================
Partition floorplan, release 4.0
================================

The partition of release 4.0 holds four RM_IHPSG13_2P_512x32_c2_bm_bist, one per track, in place of the
256-word SRAM. The new SRAM is 685.49 x 219.77 um (150,650 um2), against 702.83 x 136.97 um. It keeps
every signal pin on its long edge, on Metal2, with the data bits of both ports interleaved along the whole
edge and the address and control pins of both ports near its middle (x = 307 to 378 um). Its
obstructions cover Metal1 to Metal4. We keep the arrangement of release 3.0: a west column of two facing
pairs, a band between the pin edges of each pair for the FIFO write and capture logic, a middle zone
between the pairs and an east zone for the write pipeline. The figures are those of the first complete
build of the partition on the two-cycle SRAM read, with the settings in ``flow/track_partition_40``.

Outline
=======

The starting utilization counts the cells and SRAMs over the core, as the floorplan of release 1.0
computes it: every instance of the synthesized netlist, the spare clusters included, before the synthesis
buffers are taken out.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Release 4.0
   * - cells of the synthesized netlist (registers)
     - 20,058 (4,054)
   * - cells, spares and SRAMs at the floorplan
     - 964,666 um2
   * - SRAMs (4)
     - 602,601 um2
   * - core area at 53%
     - 1,820,125 um2
   * - core outline
     - 1,252.32 x 1,451.52 um
   * - starting utilization, at the sizing
     - 53.1%
   * - the same in the floorplan's DEF, without the 1,210 synthesis buffers
     - 52.4%
   * - die, with margins of 3.78 um (north, south) and 4.8 um (east, west)
     - 1,261.92 x 1,459.08 um, 1,841,223 um2

The width is fixed first and the height follows from the utilization:

* The column is 39.84 + 685.49 + 20 = 745.33 um wide: the west channel (below), the SRAMs and their east
  halo. The east zone keeps the 507 um of release 3.0, since it holds the same pipeline and tables, so the
  core is 1,252.32 um wide.
* 1,820,125 / 1,252.32 gives 1,453.4 um, which the rows round to 1,451.52 um (384 rows). Release 3.0 had
  a core of 1,249.92 x 1,107.54 um.
* One pair is 20 + 219.77 + 90 + 219.77 + 20 = 569.54 um tall and the two pairs 1,139.08 um, so the
  middle zone is 312.4 um between the halos and 355 um between the SRAM edges. The least middle zone of
  150 um does not bind.

A wider east zone would shorten the partition, which the top's trunk would welcome. The middle zone may
not fall under 150 um, however, so no east zone makes the partition shorter than 1,289 um, and the east
zone of 507 um held its logic at 44% at the first global placement (below).

SRAM column and zones
=====================

* The SRAMs keep their long edge horizontal and face their pins into the band: R0 above (pins down), MX
  below (pins up). Tracks 0 and 1 form the north pair, tracks 2 and 3 the south pair.
* The bands are 90 um between the pin edges, 50 um of rows between the halos. Each holds both tracks'
  write multiplexers in front of ``A_DIN`` and their capture registers, which the clock tree stage puts in
  front of their own ``B_DOUT`` pins.
* The middle zone, 745 x 355 um, takes the logic that the east zone does not hold.
* The east zone, 507 x 1,451.5 um, holds the re-timer and, north to south in track order, each track's bit
  buffer, aligner, tables and precompensation, with the output registers at their pins.

.. list-table:: SRAM column (lower left corners)
   :header-rows: 1
   :widths: 40 20 20 20

   * - SRAM
     - Orientation
     - x (um)
     - y (um)
   * - ``g_track[0].u_sram.u_macro``
     - R0
     - 44.64
     - 1,216.97
   * - ``g_track[1].u_sram.u_macro``
     - MX
     - 44.64
     - 907.20
   * - ``g_track[2].u_sram.u_macro``
     - R0
     - 44.64
     - 332.45
   * - ``g_track[3].u_sram.u_macro``
     - MX
     - 44.64
     - 22.68

At the first global placement the cells fill the zones as follows (``reports/global_place_density.rpt``
writes the map in tiles of 100 um). The logic gathers round mid-height, and the north-east and south-east
corners of the east zone stay nearly empty.

.. list-table:: Density at global placement
   :header-rows: 1
   :widths: 25 25 25 25

   * - Zone
     - Cells
     - Rows
     - Density
   * - east zone
     - 315,105 um2
     - 715,809 um2
     - 44.0%
   * - middle zone
     - 91,306 um2
     - 246,480 um2
     - 37.0%
   * - bands
     - 33,294 um2
     - 72,141 um2
     - 46.2%

Halos, channels and keep-outs
=============================

* Rows stop 20 um short of every SRAM edge, as in release 3.0.
* West of the SRAMs a 40 um channel keeps no rows at all. The low ingress word goes from the middle zone
  to the write multiplexers of all four tracks, and the high word from its register to the same
  multiplexers, so each band is fed by about 67 upright wires that must pass an SRAM. The channel gives 83
  Metal2 and 83 Metal4 tracks, of which the global router's adjustments (0.65 on Metal2, 0.15 on Metal4)
  leave 29 and 70, or 99 against the 67. A channel of the halo alone (20 um) would leave 49.
* The row pieces that cutting leaves west of the SRAMs are narrower than the channel, so the floorplan
  drops them (``cut_rows -row_min_width``). The floorplan check fails on a row there
  (``make deep-fifo-check-case``).
* The spare clusters are blocks of two rows, fixed from the floorplan on (below).

Track budget
============

The SRAMs block Metal1 to Metal4, so the 193 west pins and their wires can cross the column only in the
bands and the middle zone, on Metal3 and Metal5, or over the SRAMs on Metal5. Both layers have a pitch of
0.42 um. Over the SRAMs their Metal5 straps (2 um, one every 10 um) take about a quarter of the tracks.
The table counts the horizontal tracks through the middle of the column (x = 387 um) and the nets that
the routed partition runs through it.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stretch of the column
     - Height
     - Tracks on Metal3 and Metal5
     - Nets routed through
     - Share
   * - two bands
     - 2 x 90 um
     - 856
     - 240
     - 28%
   * - middle zone
     - 355 um
     - 1,690
     - 250
     - 15%
   * - over the four SRAMs, Metal5 only
     - 4 x 219.77 um
     - about 1,570
     - 3
     - 0.2%

The demand is about 190 west pins, of which 114 (configuration, sequencer, clocks, resets and scan) lead
to the east zone, the 128 capture bits that leave the bands for the east zone, and the read addresses,
enables and pointers between the east zone and the middles of the SRAMs. Even the bands, which carry most
of them, keep nearly three quarters of their tracks, and Metal5 over the SRAMs stays free for later
changes. Beside the SRAMs, upright wiring takes 32.8 mm of Metal2 and Metal4 in the west channel over the
879 um of SRAM height, 37 tracks on average (22% of the channel), and 54.6 mm in the 60 um east of the
column (25%).

The global route leaves no overflow. It finds 220 gcell edges over the adjusted capacity, all with free
tracks, most of them upright beside the east ends of the SRAMs next to the middle zone, where the read
sides meet the tables. The detailed route ends with no violation.

Power grid
==========

The core grid is that of release 1.0: Metal1 rails stacked to TopMetal1 straps of 2.2 um at 75.6 um per
net (VSS 13.6 um in from the west edge, VDD 37.8 um east of it), Metal5 straps of 1.0 um at 151.2 um
between the rails, and the TopMetal1 straps as the partition's supply pins for the top.

The SRAM's supply pins run upright on Metal4: ``VSS!`` over the full height, ``VDDARRAY!`` from 53.41 um to
the top, and ``VDD!`` only in the 47 um strip at the pin edge, apart from eight stripes in the middle that
run the full height. The SRAM grid crosses them with Metal5 straps of 2.0 um at 20 um per net, VSS 5 um and
VDD 15 um above each SRAM's lower edge, 11 straps of each net per SRAM. The orientation moves the
``VDD!`` strip. In R0 it lies at the lower edge and two VDD straps (15 and 35 um) cross it, and in MX it
lies at the upper edge (172.73 to 219.77 um) and three cross it (175, 195 and 215 um). ``VDDARRAY!`` takes
nine straps in R0 and eight in MX. The straps reach TopMetal1 at every crossing with its straps, and the
grid check finds every shape of both nets connected.

Pins
====

The 57 east pins stand in track order on Metal3 at 8.4 um, each track's 14 slot bits in the middle of its
quarter of the edge (130.6 to 1,328.5 um), with ``phy_fwd_clk`` at mid-height (729.5 um). The west pins are
placed by group on Metal3 and Metal5 in turn, 1.26 um apart, from mid-height outwards, so that no pin
stands in front of an SRAM.

.. list-table:: West pins
   :header-rows: 1
   :widths: 44 12 44

   * - Group
     - Pins
     - Place, north to south
   * - ``in_ready``, ``track_primed``, ``track_low`` of tracks 0 and 1
     - 6
     - north band, 1,168.9 to 1,175.2 um
   * - ``scan_in``, ``scan_out``
     - 10
     - middle zone, north end (up to 846.7 um)
   * - configuration inputs, ``cfg_valid`` to ``cfg_wdata``
     - 44
     - middle zone, north
   * - ``in_valid``, ``in_track``, ``in_data[63:32]``
     - 35
     - middle zone, next to the clocks
   * - ``host_clk``, ``wclk``
     - 2
     - mid-height, 730.4 and 729.1 um
   * - ``in_data[31:0]``
     - 32
     - middle zone, next to the clocks
   * - ``cfg_rdata``, then the sequencer broadcast
     - 54
     - middle zone, south
   * - ``host_rst_n``, ``wclk_rst_n``, ``test_mode``, ``scan_en``
     - 4
     - middle zone, south end (down to 609.8 um)
   * - status of tracks 2 and 3
     - 6
     - south band, 284.3 to 290.6 um

The ingress word sits at mid-height because its low half goes to both bands. The clock pins stand at the
partition's mid-height, the same place in every copy, so the partition's trees start from its centre.

Spare cells
===========

Release 3.1 made its spares with the floorplan, so that the utilization counted them, but placed them only
after global placement, at the centre of the logic of each 200 um tile. Its partition lost setup on the
band select's fanout into the precompensation registers (+0.452 ns in 3.0, +0.297 ns in 3.1 at sign-off).
The 3.1 layout shows why. While the placer ran, the 1,092 spare cells were free cells with nothing but
their tie nets, and the placer packed them into the north-east and south-east corners of the east zone
(x from 700 to 1,300 um, y below 200 or above 900 um). They took 11,735 um2 that the logic of 3.0 had
used there and pushed logic west: 5,500 um2 less logic stood in the east zone, and the table read of
track 1 moved from x = 720 um to 600 um, into the middle zone. Its ``o21ai_1`` then drove 363 um of wire to
the adder in the east zone (0.95 ns, against 0.67 ns in 3.0). The scan stitch of that placement also hung
a 476 um scan wire on the band select register's output (0.63 ns from its clock, against 0.44 ns). The
legalizer, by contrast, moved the cells of that path by less than 3 um.

The 3.1 netlist placed again with every spare fixed at its 3.1 place before global placement gave back
what 3.0 had:

.. list-table:: Setup at global route, slow corner, flow's estimate
   :header-rows: 1
   :widths: 46 18 18 18

   * - Layout
     - Band select path
     - Worst path
     - Logic in the east zone
   * - release 3.0
     - +0.584 ns
     - +0.555 ns
     - 284,004 um2
   * - release 3.1
     - +0.364 ns
     - +0.183 ns
     - 278,507 um2
   * - release 3.1, spares fixed before global placement
     - +0.573 ns
     - +0.549 ns
     - 282,869 um2

In release 4.0 the clusters therefore stand on a lattice from the floorplan on, and placement works round
them from the start. The lattice is a checkerboard over the core with its outer lines on the core's edges
and a pitch of at most 200 um (178.9 x 181.4 um here), so every point of the core lies within 180.2 um of
a site. A site off the rows moves to the nearest row, and one within half a pitch of another is left out.
That gives 32 clusters: 17 in the east zone, 7 in the middle zone and 4 in each band. The floorplan
checks that every row lies within the plan's 220 um of a cluster centre (188.7 um at most). Each cluster
holds the mix of release 3.1, 279.4 um2.

.. list-table:: Spare cells of the routed partition
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Release 4.0
   * - clusters, spare and tie cells
     - 32, 832
   * - share of the cell area after routing
     - 1.87%
   * - largest distance from a placed cell to a cluster centre (Manhattan), plan 220 um
     - 180.2 um, over 26,187 cells
   * - the farthest cell
     - a leaf buffer of the clock tree at the east edge

Every placed cell is counted, port and repair buffers included, where release 3.1 counted the synthesized
cells alone (``make check-spares``). The band select path is again the worst path of the partition, at
+0.373 ns of setup at sign-off.

Results
=======

On the patch of the first synthesis, with a single-cycle read, every failing path at placement ran from
an SRAM's ``B_CLK`` through ``B_DOUT`` to its capture register (-0.78 ns), because the 512-word SRAM takes
6.56 ns or more from ``B_CLK`` to ``B_DOUT`` at the slow corner. The next path kept +0.96 ns. With the
two-cycle read of release 4.0 the partition closed at the first build:

.. list-table:: Flow's figures, slow and fast corners loaded
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup
     - Hold
     - Cells
     - Utilization
   * - detailed placement (no tree)
     - +0.637 ns
     - -0.502 ns
     - 24,596
     - 57.8%
   * - clock tree
     - +0.596 ns
     - +0.100 ns
     - 26,419
     - 59.2%
   * - global route
     - +0.622 ns
     - +0.102 ns
     - 27,015
     - 59.5%
   * - final, extracted
     - +0.327 ns
     - +0.055 ns
     - 27,020
     - 59.5%

.. list-table:: Sign-off figures of the routed partition
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Release 4.0
   * - setup, band A at the slow corner (band B)
     - +0.373 ns (+0.523 ns)
   * - hold, fast corner
     - +0.062 ns
   * - largest clock arrival, host clock at the slow corner
     - 1.52 ns
   * - clock skew, and skew of the registers on port paths
     - 0.256 ns, 0.121 ns
   * - static IR drop
     - 0.075%
   * - DRC, and global route overflow
     - 0, 0
   * - power on the sustained workload, typical corner (estimate)
     - 14.59 mW
