ECO stage, and the flow's timing against sign-off's
===================================================

Run R32 added the eco stage (``90d7bb9``) and rebuilt both levels with the capture trees, the channel
blockages and the Metal5 straps. The sign-off command then timed both levels (``--only
slack,clocks,electrical``), and the flat timing ran on its extraction.

Comparison before the stage
---------------------------

On R24's partition and R27's top, the flow's final report and sign-off disagreed on the same endpoints
(slack in ns; a bracketed flow figure is from a mode that the flow never timed after routing):

.. list-table::
   :header-rows: 1

   * - Level, endpoint
     - Mode, corner, check
     - Flow
     - Sign-off
     - Cause
   * - partition, ``read_value_q[1]/D``
     - band_a, slow, setup
     - 0.876
     - 0.688
     - both corners timed on one nominal extraction (-189 ps)
   * - partition, ``A_DIN[4]`` of track 3
     - band_a, slow, hold
     - 0.073
     - 0.152
     - corner RC, extraction
   * - partition, ``cfg_address[5]`` to a table entry
     - scan_shift, fast, hold
     - (0.034)
     - 0.009
     - mode not timed, port budgets read before parasitics
   * - top, ``event_toggles_q[3]/D``
     - band_a, slow, setup
     - 0.724
     - 0.649
     - corner RC
   * - top, ``part_cfg_valid_q[0]/D``
     - band_b, slow, setup
     - (2.041)
     - 1.575
     - mode not timed, corner RC
   * - top, ``phy0_slot[46]``
     - scan_shift, fast, output hold
     - (-0.048)
     - 0.079
     - the router counts a port's reference register late, sign-off early

Derates and the SRAM's Liberty gave no difference. The flow timed band_b, scan_shift and the typical
corner nowhere after the shift-hold stage, and sign-off's worst hold was in scan_shift at the fast corner.

The stage
---------

The eco stage times all three modes at all three corners as nine scenes, with one extraction scaled per
corner as sign-off scales it (1.12 slow, 0.88 fast), and repairs what falls under its margins. On this
layout of the partition it reported::

  before: scan_shift_fast hold 0.010, 20 ends under 0.05; band_a_fast and band_b_fast hold 0.045, 2 ends
  hold: 3 added, 0 removed, 2 resized
  placement: 2 cells moved, 10 nets to route again
  after: every scene's hold 0.065 or more, 0 ends under margin; setup band_a_slow 0.880

At the top it reported ``no change``. Its only ends under the hold margin are at the PHY slot ports in
scan_shift (429 ends over the three scan_shift scenes), which the stage keeps as they are and which sign-off reads 0.13 ns better (the port reference
above).

After the stage
---------------

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - ECO setup
     - Sign-off setup
     - ECO hold
     - Sign-off hold
   * - partition, band_a, slow
     - 0.880
     - 0.893
     - 0.263
     - 0.284
   * - partition, band_a, fast
     - 1.415
     - 1.416
     - 0.065
     - 0.082
   * - partition, scan_shift, fast
     - 16.799
     - 16.800
     - 0.065
     - 0.076
   * - top, band_a, slow
     - 0.657
     - 0.705
     - 0.418
     - 0.422
   * - top, band_a, fast
     - 1.544
     - 1.543
     - 0.120
     - 0.133
   * - top, band_b, slow
     - 1.413
     - 1.392
     - 0.418
     - 0.422
   * - top, scan_shift, fast
     - 14.834
     - 14.829
     - 0.001 (slot ports)
     - 0.133

The flow and sign-off now agree within 0.05 ns on setup and 0.02 ns on hold, except at the top's slot
ports in scan_shift. Partition hold at sign-off rose from +0.009 ns (R24) to +0.076 ns.

Run R33 was the whole sign-off of both levels on these layouts with ``--record``: SIGNOFF PASS at both,
with the figures above, which ``runs/signoff.csv`` now holds.

The flat timing on sign-off's extraction passed in all three modes::

  FLAT TIMING PASS: setup WNS 0.705 ns (band_a_slow), TNS 0.000 ns; hold WNS 0.011 ns (scan_shift_fast)
  CLOCK INSERTION PASS: 3.601 ns on wclk_a (band_a_slow), limit 5.1 ns
  CLOCK SKEW PASS: 0.442 ns on wclk_b behind u_write_clock_mux.u_cell (band_b_slow), limit 0.7 ns
  TRACK SKEW PASS: 0.073 ns across 224 output registers on wclk_a (band_a_slow), limit 0.5 ns

The write-clock domain spreads over 0.442 ns at the slow corner and 0.274 ns at the fast one (0.683 ns
in R28), so it keeps 0.258 ns of margin. Its early end is now the top's spine registers.

The hold margin of 0.05 ns rests on the spread between the router's and sign-off's extraction measured on
these layouts only. The stage's electrical repair and its antenna round found nothing to do here and are
untested on a real fault.
