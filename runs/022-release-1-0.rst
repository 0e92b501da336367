Release 1.0 from a clean checkout
=================================

Run R34: ``make signoff`` in a fresh clone of ``171f7e7`` with an empty build folder. It rebuilt both
levels from synthesis through the ECO stage to GDS, wrote the partition's and the top's views, held the
top's feed points to its routed straps, ran the sign-off command on each level, every check of the
project's own and each of them on its bad input, collected the hand-off and drew the layout pictures. It
took 20 minutes 48 seconds and ended with exit status 0::

  SIGNOFF PASS track_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS write_formatter: 30 passed; not applicable: lock, frozen, rebuilt, faults

Lock is not applicable in a clone that stands alone. Every figure matched ``runs/signoff.csv`` from R33
(record: 18 of 18 at each level), and the layouts equal those of R32 and R33.

The bench, with the sustained workload, the band switch under load and the throughput run, passed on the
RTL (bench: 14 of 14 items at the partition, 16 of 16 at the top) and on the synthesized and final
netlists (gatesim: 20 of 20 at each level). The bit-cell rate is 32 a cycle at both levels. From the top's
bench on the RTL::

  band A to B: gap 178.8 ns after the cycle sampled at 11914.2 ns, specified 159.2 to 222.5 ns
  band B to A: gap 150.9 ns after the cycle sampled at 15041.6 ns, specified 131.9 to 187.0 ns
  test band_switch seed 1: 2732 beats taken, 102912 cells checked in 4644 cycles, up to 10 grid histories, 0 errors
  FIGURE bit_cell_rate 32.00
  test workload seed 1: 2100 beats taken, 98816 cells checked in 3927 cycles, up to 3 grid histories, 0 errors

ECO stage
---------

::

  track_partition  setup: 0 added, 0 removed, 0 resized
                   hold: 3 added, 0 removed, 2 resized
                   after: every scene's hold 0.065 ns or more, 0 ends under margin
  write_formatter  setup: 0 added, 0 removed, 0 resized
                   hold: 0 added, 0 removed, 0 resized
                   no change

Project checks
--------------

::

  RESET STATE PASS: 0 unknown control outputs in 2400 samples, forwarded clocks running, seed 1
  SCAN SHIFT PASS: 5 chains of 3942 flip-flops in all, at least 128 bits compared at each scan_out, track_partition
  SCAN SHIFT PASS: 25 chains of 17159 flip-flops in all, at least 128 bits compared at each scan_out, write_formatter
  FLAT TIMING PASS: setup WNS 0.705 ns (band_a_slow), TNS 0.000 ns; hold WNS 0.011 ns (scan_shift_fast), TNS 0.000 ns
  CLOCK INSERTION PASS: 3.601 ns on wclk_a (band_a_slow), limit 5.1 ns
  CLOCK SKEW PASS: 0.442 ns on wclk_b behind u_write_clock_mux.u_cell (band_b_slow), limit 0.7 ns
  TRACK SKEW PASS: 0.073 ns across 224 output registers on wclk_a (band_a_slow), limit 0.5 ns
  UTILIZATION PASS track_partition floorplan: 52.3% ..., the specification's 53% at the start
  CELL COUNT PASS write_formatter: 8,145 placed cells; design 4 x track_partition + write_formatter = 4 x 26,839 + 8,145 = 115,501 placed cells
  HANDOFF TIMING PASS

The stitch reports give each partition chains of 925, 925, 925, 584 and 583 flip-flops, and the top 520,
520, 5, 5 and 341.

The flat hold of 11 ps is a PHY slot's output hold in scan shift, ``phy3_slot[46]``, against the tester's
budget counted from the mean arrival of the scan clock over every register of both levels. The slot
registers sit on the partitions' write trees, 0.27 ns ahead of that mean at the fast corner. The top's
own sign-off counts the mean over the top's registers and gives these ports 0.133 ns.

Skew report, excerpt
--------------------

From ``skew_report.txt`` of the hand-off (flat timing on the sign-off command's extraction)::

  mode        corner  clock     tree                        block           sinks     min     max    skew
  band_a      slow    wclk_a    u_write_clock_mux.u_cell    all              5025   3.159   3.601   0.442
  band_a      fast    wclk_a    u_write_clock_mux.u_cell    all              5025   1.295   1.569   0.274
  band_b      slow    wclk_b    u_write_clock_mux.u_cell    all              5025   3.131   3.573   0.442
  band_b      fast    wclk_b    u_write_clock_mux.u_cell    all              5025   1.286   1.560   0.274
  scan_shift  slow    scan_clk  u_write_clock_mux.u_cell    top               341   2.425   2.828   0.403

  mode        corner  clock     registers     min     max    skew
  band_a      slow    wclk_a          224   3.481   3.553   0.073
  band_a      fast    wclk_a          224   1.471   1.512   0.040

IR reports, excerpt
-------------------

::

  write_formatter  VDD   1.99 mV     0.17%      0.49 mV       5.28    2865.24  Metal1  FILLER_756_0/VDD
                   VSS   1.77 mV     0.15%      0.45 mV       65.28   2823.66  Metal1  FILLER_746_124/VSS
                   156 feed points on VDD, 154 on VSS, at both ends of the TopMetal2 straps
  track_partition  VDD   0.97 mV     0.08%      0.18 mV       400.32  892.08  Metal1  FILLER_234_823/VDD
                   VSS   1.02 mV     0.09%      0.17 mV       374.51  888.05  Metal1  _33532_/VSS
                   16 TopMetal1 pins on VDD, 17 on VSS

Hand-off constraints
--------------------

All 72 comparisons of the hand-off timer session against the sign-off run's worst port slacks lay within
their tolerance, in 18 sessions (two levels, three modes, three corners). The largest difference on a
shared path was -0.100 ns at the partition's output hold in band A at the slow corner, against 0.177 ns
allowed.

Release bars
------------

Run R37 applied the sign-off command's release bars (``--release``) to both levels of the same clone and
build, each into a folder of its own::

  SIGNOFF PASS track_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS write_formatter: 30 passed; not applicable: lock, frozen, rebuilt, faults

The stricter antenna deck for nets that cross a partition's edge ran apart from this run, on the same GDS
(run R35, record 023).

Head of main
------------

Run R38 repeated ``make signoff`` from a clean checkout of ``51f4693``, the head after the release's
documents, the picture target and the views' list of stages. It ended with exit status 0 in 22 minutes
50 seconds, with SIGNOFF PASS at both levels, every project check passing and the same figures, and its
final DEF and GDS of both levels equal R34's byte for byte.
