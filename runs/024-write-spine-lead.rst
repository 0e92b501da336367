Write spine lead of 0.15 ns, tried and not kept
===============================================

After release 1.0 the early end of the write-clock domain is the top's spine, whose registers are placed
0.45 ns ahead of the partition stages' mean before routing (record 014). Run R36 rebuilt the top from
R34's partition with a lead of 0.15 ns and timed it with the sign-off command (``--only
slack,clocks,electrical``) and the flat timing.

The delay cells ahead of the spine's tree come in steps of about 0.25 ns, so the spine took two cells and
ended 0.18 ns past its new aim, later than the stages' mean::

  trunk: write spine delayed by 2 cells, -0.180 ns ahead of the partitions' stages

.. list-table::
   :header-rows: 1

   * - Figure
     - R34, lead 0.45 ns
     - R36, lead 0.15 ns
   * - top setup and hold at sign-off
     - +0.705, +0.133 ns
     - +0.581, +0.092 ns
   * - write-clock domain skew, slow and fast corner
     - 0.442, 0.274 ns
     - 0.450, 0.156 ns
   * - write-clock insertion, slow corner
     - 3.601 ns
     - 3.813 ns
   * - flat hold, scan_shift at the fast corner
     - +0.011 ns
     - -0.000 ns (fails)

The slow corner's skew did not fall, the fast corner's did, and both slacks and the flat hold in scan
shift got worse. The lead stays at 0.45 ns. A finer step would need a delay cell of about 0.1 ns in the
spine's branch, and the skew already keeps 0.258 ns of its limit.
