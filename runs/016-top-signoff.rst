Top sign-off and the PHY slots' hold in scan shift
==================================================

Run R25 was the first whole sign-off of the top after R23. Every check that had finished passed except
slack::

  fail output_hold/scan_shift/typ_1p20V_25C: -0.029179 ns (at least 0), u_partition_0/phy_slot[46] to phy0_slot[46]; 80 of 272 endpoints miss
  fail output_hold/scan_shift/slow_1p08V_125C: -0.001305 ns (at least 0), ... 1 of 272 endpoints miss
  fail output_hold/scan_shift/fast_1p32V_m40C: -0.003477 ns (at least 0), ... 5 of 272 endpoints miss

Cause. In scan shift the PHY slots are held to the tester's budget against the scan clock's mean arrival
(record 011), and the slot registers sit at that mean, so their data leaves on the reference edge itself
(arrival 1.814 ns against 1.843 ns required at the typical corner). The flow repairs hold at the slow and
fast corners only, and the typical one came out worst.

Fix. A delay cell (``sg13g2_dlygate4sd1_1``, about 0.14 ns at the typical corner) stands ahead of each
slot's port buffer, set by ``padded_ports`` in the top's settings. In R26 repair had taken 216 of the 224
cells out again, and slow-corner hold still missed by 0.009 ns on 7 endpoints. The cells are now held
against repair. In band A the slots kept 1.4 ns of setup slack against the forwarded clock, so the
padding costs the PHY window nothing that matters.

.. list-table::
   :header-rows: 1

   * - Run
     - Scan-shift output hold, worst
     - Endpoints missing
   * - R25
     - -0.029 ns (typical)
     - 86
   * - R26
     - -0.009 ns (slow)
     - 7
   * - R27
     - met
     - 0

R27 is the top's whole sign-off on the layout with the padding held::

  SIGNOFF PASS write_formatter: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup slack is +0.649 ns and hold slack +0.079 ns over all modes and corners, with the partitions timed by
their own views. The top's static drop is 0.161% against its 1.5%, fed at the ends of its TopMetal2 straps.
Power on the workload is 79.1 mW at the typical corner, all four partitions included. The sign-off
command's all_levels_cells of 83,450 counts the synthesized logic of all levels, not placed cells (finding
C4, record 022). Its clock skew figure (2.93 ns) spans the top's own registers over
all clocks, including the mux's source-side registers; the skew within each domain is the project's flat
figure, 0.642 ns on the write clock and 0.357 ns on the host clock (record 014, measured again on this layout).
