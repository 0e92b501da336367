Write-clock skew across both levels
===================================

Run R21: the project's flat timing across the hierarchy (``make check-timing FLAT_FROM=final``) on the
layouts of R18, with each partition's parasitics read by instance path::

  CLOCK SKEW FAIL: 1.082 ns on wclk_b behind u_write_clock_mux.u_cell (band_b_slow), limit 0.7 ns

By block, in band A at the slow corner, the partitions' write-clock registers lay between 2.99 and 3.60 ns,
their stage registers in the spine at 3.59 to 3.63 ns, and the sequencer's at 4.02 to 4.07 ns. The flow had
placed delay cells ahead of the spine's tree until placement's estimate put the spine at the stages' mean
arrival, 0.14 ns ahead of it. The estimate leaves out the delay cells' routed wires, so the routed spine
came 0.44 ns behind the stages instead.

Fix. The write spine now aims 0.45 ns ahead of the stages' mean (``spine_lead``). The first try gave the
host spine the same lead. Its skew passed, but flat hold then failed by 0.010 ns on ``m_axis_tdata[0]``,
whose register moved 0.26 ns ahead of the mean arrival that its budget counts from. The lead is therefore
set for each clock, none on the host clock.

.. list-table::
   :header-rows: 1

   * - Figure (flat, worst of both bands and both corners)
     - Limit
     - R21
     - R22 (lead on both clocks)
     - R23 (lead on the write clock)
   * - Write-clock skew in the domain
     - 0.7 ns
     - 1.082 ns
     - 0.643 ns
     - 0.639 ns
   * - Insertion delay
     - 5.1 ns
     - 4.068 ns
     - 3.629 ns
     - 3.627 ns
   * - Skew across the 16 tracks' output registers
     - 0.5 ns
     - 0.052 ns
     - 0.045 ns
     - 0.048 ns
   * - Setup WNS
     - 0
     - +0.879 ns
     - +0.766 ns
     - +0.977 ns
   * - Hold WNS
     - 0
     - +0.046 ns
     - -0.010 ns
     - +0.046 ns

The host clock's skew in its domain was 0.508 ns in R21 and 0.357 ns on the layout of R27.
