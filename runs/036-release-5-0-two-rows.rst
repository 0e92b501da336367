Release 5.0: the 4.0 partitions in two rows
===========================================

These runs built the top of release 5.0, ``write_formatter_50``, which places the released 4.0
partition four times in two rows of two for a region at most 3,100 um tall, and took it to sign-off.
The RTL stayed as frozen at ``1efde81`` and the partition's layout as its digest. Each layout run is the
whole flow of the top at eight threads on the working build; the sign-off runs are the sign-off command
on that layout.

R82: the first floorplan
------------------------

Spine 150.24 um, column channel 120 um, row channel 113.4 um (30 rows), east strip 32 um, all copies R0,
near stages in the column channel, spare clusters along every area over the core's full height. Die
2,835.84 x 3,008.88 um. Placement and the tree passed. Global route failed::

  [WARNING GRT-1285] 541 nets must cross the edge of the area from (0.0, 0.0) to (158.4, 3008.9) um,
  but at these settings the router counts 363 tracks across it, so the route can't finish.
  [ERROR GRT-0116] Global routing finished with congestion.

The far partitions fill the spine's east edge but for the row channel, so every net from the spine to the
near column crosses it. Global placement had put 703 of the spine's unnamed cells and 1,078 cells in all
into the row channel, and the nets between them and the middle region crossed too. Soft placement
blockages now cover both channels beside the stage regions, and the row channel has 40 rows (151.2 um).

R83: the first routed layout
----------------------------

With the blockages and the wider channel the top routed with no overflow and no violation. Die 2,835.84 x
3,046.68 um (8,639,897 um2). The sign-off command passed every group but the record, which a first run
without ``--record`` cannot pass::

  SIGNOFF FAIL write_formatter_50 (not signed off): 30 passed; failed: record

Setup +0.335 ns, hold +0.111 ns, power on the workload 74.77 mW (typical, estimate). The spares followed
the areas' full length: 33 clusters, 5.32% of the top's cell area.

A cover of the placed cells in place of the areas was tried on the same floorplan: each cluster at the bin
of 40 um from which the most cells not yet covered lie within 210 um. It needed 37 clusters, since single
cells stood near the areas' ends, and was dropped.

R84: the areas' ends
--------------------

The rows of the spine, the column channel and the strip more than 40 um beyond the pins that each serves
are blocked: the spine from 566.1 to 2,478.1 um (the far partitions' input pins), the column channel from
92.3 to 2,954.0 um (the far partitions' PHY pins), the strip from 474.1 to 2,572.6 um (the PHY ports).
27 clusters, 4.46% of the cell area, the farthest cell 242.1 um from a cluster. ``signoff run --record``::

  SIGNOFF PASS write_formatter_50: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup fell to +0.099 ns, on the far PHY window::

  output_setup/band_a/slow_1p08V_125C  0.098561 ns (at least 0), u_partition_2/phy_slot[20] to phy2_slot[20]

The partition pin drove 0.163 pF to a repair buffer far along the column channel, with a slew of 1.02 ns
and 2.32 ns through the partition's own output cell, where the forwarded clock had a buffer at its pin.
The far groups' setup spread from +0.099 to +0.907 ns, the near groups' from +0.559 to +0.871 ns.

R85: drivers at the far PHY pins
--------------------------------

Each data pin and the forwarded clock of partitions 1 and 2 drives one ``sg13g2_buf_8`` placed beside the
pin (114 in all), kept from repair once the tree is built. ``signoff run --record`` passed, with setup
+0.363 ns and hold +0.110 ns.

.. list-table:: PHY window, worst and best slot of each group, band A, sign-off extraction (ns)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Group
     - Setup, slow, R84
     - Setup, slow, R85
     - Hold, slow, R85
     - Setup, fast, R85
   * - 0 (near)
     - +0.559 to +0.871
     - +0.622 to +0.908
     - +2.719
     - +1.183
   * - 1 (far)
     - +0.376 to +1.072
     - +0.428 to +0.907
     - +2.653
     - +1.039
   * - 2 (far)
     - +0.099 to +0.907
     - +0.414 to +0.886
     - +2.683
     - +1.017
   * - 3 (near)
     - +0.616 to +0.853
     - +0.576 to +0.926
     - +2.702
     - +1.187

IR drop 0.288% on ``VDD`` and 0.190% on ``VSS``, the worst at ``phy1_fwd_clk``'s driver in the column
channel, near the straps' middle.

R86 and R87: the review's layout fixes
--------------------------------------

The review of revision 5.0 (design review T1 to T13) moved the near stages to the column channel's east
side, beside the near partitions' west pins, where they had stood in front of the far partitions' PHY
pins, and put the write clock's H 12 um west of the host clock's at the same height, with its repeater at
its own taps' middle. The sign-off command failed R86's layout in one item::

  FAIL  electrical   27 of 28 items passed, 86 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: host_rst_n

Repair at detailed placement had split the raw host reset's fanout at its port and removed the port
buffer, so that the reset synchronizer met the port. Before the tree, each raw reset port whose net feeds
more than one pin now gets one ``sg13g2_buf_8`` again, kept from repair (R87).

With the far PHY pins facing a free channel, the far groups' window came level with the near groups'.

.. list-table:: PHY window at R87, worst slot of each group, sign-off extraction (ns)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Group
     - Setup, band A, slow
     - Setup, band A, fast
     - Hold, band A, slow
     - Hold, band A, fast
   * - 0 (near)
     - +0.581
     - +1.182
     - +2.772
     - +2.582
   * - 1 (far)
     - +0.606
     - +1.155
     - +2.626
     - +2.520
   * - 2 (far)
     - +0.599
     - +1.144
     - +2.627
     - +2.510
   * - 3 (near)
     - +0.578
     - +1.175
     - +2.770
     - +2.582

In band B every group keeps +2.146 ns of setup or more at the slow corner.

R87 passed the sign-off command with ``--record``::

  SIGNOFF PASS write_formatter_50: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Sign-off of the 5.0 top against the 4.0 top (R77)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 4.0, R77
     - 5.0, R85
     - 5.0, R87
   * - setup, sign-off
     - +0.476 ns
     - +0.363 ns
     - +0.516 ns
   * - hold, sign-off
     - +0.105 ns
     - +0.110 ns
     - +0.103 ns
   * - die
     - 1,453.92 x 5,900.58 um
     - 2,835.84 x 3,046.68 um
     - 2,835.84 x 3,046.68 um
   * - IR drop, ``VDD``
     - 0.175%
     - 0.288%
     - 0.389%
   * - power on the workload (estimate)
     - 73.46 mW
     - 74.96 mW
     - 75.19 mW
   * - spare clusters, share
     - 22, 3.74%
     - 27, 4.4%
     - 27, 4.25%

The worst setup path is the sequencer's ratio update (``u_sequencer.step_q[0]`` to ``seq_ratio_q[19]``),
and the worst hold is in scan shift at the fast corner, from the underflow flags into the host registers.
IR drop rose with the near stages beside the far drivers in the column channel, at the straps' middle:
the worst point is ``far_driver_phy_fwd_clk_1``, 4.66 mV.

R88: the project's checks
-------------------------

``make two-rows-power two-rows-views two-rows-checks two-rows-pin-window-case two-rows-check-spares
two-rows-spares-case two-rows-floorplan-check two-rows-floorplan-case handoff-5.0`` on R87's layout and
sign-off run, at eight threads, ended with status 0 in 960 s::

  FLAT TIMING PASS: setup WNS 0.367 ns (band_a_slow), TNS 0.000 ns; hold WNS 0.042 ns (scan_shift_fast), TNS 0.000 ns; 0 loaded nets without parasitics
  CLOCK INSERTION PASS: 3.830 ns on wclk_a (band_a_slow), limit 5.1 ns
  CLOCK SKEW PASS: 0.635 ns on wclk_a behind u_write_clock_mux.u_cell (band_a_slow), limit 0.7 ns
  TRACK SKEW PASS: 0.101 ns across 224 output registers on wclk_a (band_a_slow), limit 0.5 ns
  SPARES PASS write_formatter_50: 27 clusters against the plan's 27, the mix of the plan in each, spares in use 0, largest distance 242.6 um against 250 um, 4.25% of the cell area
  check_two_rows: write_formatter_50 passed

Every bad input failed as it must: the pin window of 5 ps, the spare cluster taken out, the mirrored
partition with a PHY port on the west edge, the TopMetal1 wire moved to TopMetal2, and the feed point off
its strap. The hand-off check passed in all 18 sessions of both levels.

The write domain's skew of 0.635 ns is the spine's lead: its write registers arrive at 3.20 to 3.34 ns,
the stages at 3.70 to 3.84 ns and the partitions' registers up to 3.83 ns (band A, slow). Release 4.0
set the lead of 0.45 ns because routed delay cells came out longer than placement estimated there. On
this outline one coarse and one fine delay cell reach it in full. A lead of 0.2 ns gave two coarse cells
on a trial build, which was not signed off. The host domain's skew is 0.354 ns.

.. list-table:: Clock pins of each copy in scan shift, ``wclk`` less ``host_clk`` (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Copy
     - Slow
     - Fast
   * - ``u_partition_0``
     - -28.4
     - -12.1
   * - ``u_partition_1``
     - +19.0
     - +21.3
   * - ``u_partition_2``
     - +26.2
     - +27.0
   * - ``u_partition_3``
     - -24.4
     - -7.1

Every copy stays inside the partition's window of 0.1 ns. The spares miss the share of 1 to 3%: the
areas to reach (spine 1,912 um, column channel 2,862 um, two halves of the row channel of 1,266 um, strip
2,099 um) take 27 clusters of the mix of release 3.1, and 3% of the top's cells (177,387 um2) allows 19. A lighter mix
for the channel and strip clusters was not built.

R89: CI with release 5.0
------------------------

``.ci/run`` from a clean clone of ``2ec6413`` with an empty HOME and nothing else running::

  ci: 56 passed, 0 failed, 1150 s in the lanes
  ci rc=0 in 1151 s

The three new steps (the 5.0 top's synthesis, its early sign-off and its floorplan check on views of the
placed 4.0 partition, with the check's bad inputs) took 35 s at the end of lane 5. The 1,151 s stay
within the 20 minutes aimed at, by 49 s.

R90: make signoff from a clean clone
------------------------------------

``make signoff`` from a clean clone of ``2ec6413`` on an empty build folder, nothing else running, with the
5.0 top signed off after both 4.0 levels in lane 5 and its checks in a sixth lane. It ended with status 0
in 7,267 s (121 minutes, against 135 for the twelve levels of R79)::

  SIGNOFF PASS track_partition_40: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS write_formatter_40: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS write_formatter_50: 31 passed; not applicable: frozen, rebuilt, faults

The sign-off command passed at all thirteen levels, with the lock check passing, and every project check
passed on releases 1.0 to 5.0 with every bad input failing as it must. The 5.0 top's figures equal those of
R87 and R88, since its layout came out byte for byte the same. ``make layout-digests`` found the DEF and
GDS of releases 1.0 to 4.0 equal to ``runs/layout_digests.txt`` and differed only in the two lines of the
new top, which are now added::

  > d4c1ec329b9b3a1b5f491deb4766a32845b1068cfbc7d0567c8e12de3177335e  write_formatter_50/final.def
  > bc5c0751c211ce034aef48dd1c97be1d8284e750cbca1453c558d0c94cf5d197  write_formatter_50/final.gds

Memory stood at 26 of 47 GB when sampled once during the partitions' sign-off; the peak was not recorded.

R91: the release bars
---------------------

``signoff run signoff/write_formatter_50.toml --release`` on R90's build::

  SIGNOFF PASS write_formatter_50: 31 passed; not applicable: frozen, rebuilt, faults

The pending list is empty. The spare share of 4.25% is not a check of the sign-off command or of the
project's spare check, which holds the distance; it stays a weakness of release 5.0, as the share of
3.74% is of release 4.0.
