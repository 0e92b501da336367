Capture trees ahead of the write-clock tree
===========================================

Run R29 rebuilt the partition with its capture trees built before clock tree synthesis (``4827705``) and
timed it with the sign-off command (``--only slack,clocks,electrical``, then a whole run).

Cause. Run R28 left the write-clock domain 17 ps inside its 0.7 ns limit. On the sign-off extraction of
R24 the partition's write-clock sinks came out as follows at the slow corner::

  capture registers   n=128  1.306 .. 1.658 ns
  other registers     n=1039 1.003 .. 1.088 ns
  SRAM B_CLK          n=4    0.986 .. 1.043 ns

The capture registers hung from each SRAM's clock net behind a root and a leaf buffer, added after the
tree, and on tracks 1 and 2 placement had pulled some of them round the SRAM into the middle zone, up to
170 um from their pins. Those tracks' capture registers spread over 0.23 ns by themselves.

Fix. The capture registers go back to the band in front of their own data pins, and each SRAM's root
buffer drives its ``B_CLK`` and seven leaf buffers before the tree is built. The tree builder counts the
time behind each root and drives it early. The clock tree stage reports::

  capture: g_track\[0\].u_sram.u_macro at slow, read clock 1.077 ns, capture registers 1.198 to 1.224 ns
  capture: g_track\[2\].u_sram.u_macro at slow, read clock 1.170 ns, capture registers 1.212 to 1.243 ns

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - R24 (sign-off extraction)
     - R29 (flow extraction)
   * - capture registers
     - 1.306 to 1.658 ns
     - 1.193 to 1.280 ns
   * - other write-clock registers
     - 1.003 to 1.088 ns
     - 1.165 to 1.268 ns
   * - spread over all write-clock registers
     - 0.655 ns
     - 0.115 ns
   * - ``B_CLK`` ahead of its capture registers
     - 0.32 to 0.62 ns
     - 0.02 to 0.12 ns

The tree is one level deeper, so the write clock's insertion inside the partition rose from 1.05 to
1.23 ns at the slow corner, still below the host tree's 1.38 ns.

Sign-off of R29: setup rose from +0.687 to +0.931 ns, and every check passed but slack and record. Hold
missed at the fast corner on one port path::

  fail hold/band_a/fast_1p32V_m40C: -0.007009 ns (at least 0), cfg_address[5] to u_registers.g_track[2].g_band[1].g_entry[16].entry_q[3]$_DFFE_PN0P_/D
  fail hold/scan_shift/fast_1p32V_m40C: -0.029797 ns (at least 0), cfg_address[5] to ...; 3 of 8097 endpoints miss

The same path had kept only 9 ps in R24. It was left to the ECO stage of record 021.
