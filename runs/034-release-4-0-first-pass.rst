Release 4.0: first full pass to RTL freeze
==========================================

Release 4.0 takes release 3.2 onto 512-word FIFOs (the plan, Revision 4.0). These runs took both levels
from the first synthesis through scan, the clock tree, routing and GDS, ran the sign-off command at both
levels in all three modes, and ran the project's checks on the result. They decided the RTL freeze.

First synthesis
---------------

With only the depth doubled and the SRAM swapped, the partition came to 20,059 cells (4,050 registers,
352,386 um2 of logic) against the estimate of about 18,000, and the top to 4,981 against about 11,000.
``PRECOMP_ENTRIES`` stays at 64, where run R1 set it. Its first placement failed on one class of path
alone, each SRAM's ``B_CLK`` through ``B_DOUT`` to its capture register, at -0.78 ns, because the 512x32
takes 6.45 to 6.86 ns from ``B_CLK`` to ``B_DOUT`` at the slow corner. The next path kept +0.96 ns. The
two-cycle read of revision 4.0 (``1efde81``) removed that class, with a multicycle path on exactly those
128 endpoints, an assertion in the read side and a mutant that captures one cycle early and fails it. The
RTL then synthesized to 20,058 cells and 4,054 registers, and no other RTL change was needed.

R69: the partition
------------------

Built on the working build of ``89e11d8`` at four threads, its DEF and GDS equal to those of the
floorplan's own build byte for byte. The flow's setup went from +0.637 ns at detailed placement to +0.327
ns at the final extraction, with no overflow and no router violation. ``signoff run --record``::

  SIGNOFF PASS track_partition_40: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Setup +0.373 ns (band A, slow corner; band B +0.523 ns), hold +0.062 ns (fast corner), 14.59 mW on the
sustained workload (typical corner, estimate), IR drop 0.075%, 27,020 placed cells. The worst path is
again the band select's fanout into the precompensation registers, now that the spares stand on a
lattice from the floorplan on (3.1: +0.297 ns, 3.0: +0.452 ns).

R70: the top
------------

Built on the same working build of ``89e11d8`` from the R69 partition's views, then ``signoff run --record``::

  SIGNOFF PASS write_formatter_40: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.511 ns, hold +0.084 ns (scan shift, fast corner), 73.88 mW in all, IR drop 0.190% at the top,
8,972 placed cells, a die of 8,761,328 um2. The top's own layout helper had measured +0.450 ns and +0.109
ns on a partition built from an earlier commit of the same floorplan. The figures of this record are R70's.

R71: the project's checks
-------------------------

``make deep-fifo-checks`` on the sign-off runs' netlists and parasitics::

  RESET STATE PASS: 0 unknown control outputs in 2400 samples, forwarded clocks running, seed 1
  SCAN SHIFT PASS: 25 chains of 17662 flip-flops in all, at least 128 bits compared at each scan_out, write_formatter
  FLAT TIMING PASS: setup WNS 0.373 ns (band_a_slow), TNS 0.000 ns; hold WNS 0.016 ns (scan_shift_fast), TNS 0.000 ns
  CLOCK INSERTION PASS: 4.010 ns on wclk_a (band_a_slow), limit 5.1 ns
  CLOCK SKEW PASS: 0.326 ns on wclk_b behind u_write_clock_mux.u_cell (band_b_slow), limit 0.7 ns
  TRACK SKEW PASS: 0.116 ns across 224 output registers on wclk_b (band_b_slow), limit 0.5 ns
  UTILIZATION PASS track_partition floorplan: 52.4% (19612 cells of 350763 um2 and 4 macros of 602601 um2 over a core of 1817768 um2)
  CELL COUNT PASS write_formatter: 8,972 placed cells; design 4 x track_partition + write_formatter = 4 x 27,020 + 8,972 = 117,052 placed cells

Flat timing reads the partition's two-cycle read in the bands (``FLAT_EXCEPTIONS``), as the partition's
own sign-off does. Without it the flat check had timed that read in one cycle and failed it by 0.67 ns.
Flat hold in scan shift keeps 16 ps on sign-off's extraction, between a partition's write tree and its
host tree (design review, Z1); the flow's extraction had shown a 14 ps miss there.

Its first pass also found the hand-off IR report reading the feed points of release 1.0 and the top's
views unbuilt. With the 4.0 feed points and the views, the hand-off timing check passed at both levels in
every mode and corner::

  HANDOFF TIMING PASS track_partition band_a slow: 365 port checks in 35 groups
  HANDOFF TIMING PASS write_formatter scan_shift typ: 738 port checks in 32 groups
  HANDOFF TIMING PASS

The spare check passed at the partition and failed at the top by one cell, which ``signoff/pending``
lists, and both bad inputs of 4.0 failed as they must::

  SPARES PASS track_partition_40: 32 clusters against the plan's 32, the mix of the plan in each, spares in use 0, largest distance 180.2 um against 220 um, 1.87% of the cell area
  SPARES FAIL write_formatter_40: 254.2 um from rebuffer932 at (150.7, 5335.5) to the nearest cluster c14, beyond the plan's 250 um (1 cells beyond)
  tests/cases/spares/cluster_removed.sed fails as it must
  tests/cases/check_layout/west_channel_row.awk fails as it must

R72: CI with release 4.0
------------------------

``.ci/run`` from a clean clone of ``a233afa`` with an empty HOME::

  ci: 53 passed, 0 failed, 1831 s in the lanes

Every step passed, the eight of release 4.0 among them: its sources, the top's synthesis (1 s), early
check (24 s) and bench (38 s), the partition's function checks with mutants and coverage (234 s), and the
partition placed with its floorplan and scan check (18 s), equivalence (4 s) and early check (67 s). The
run is no measurement of CI's time. The release bars of R68 and the checks of R71 ran beside it, and the
1.0 top's function checks took 1,476 s against 572 s in R61. The 4.0 steps add 386 s of work, of which
234 s fall in lane 2, which took 674 s in R61, so the longest lane should stay near 910 s on a quiet
machine. That estimate was not measured.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.2
     - Release 4.0, first pass
   * - partition die
     - 1,404,491 um2
     - 1,841,242 um2
   * - top die
     - 6,618,008 um2
     - 8,761,328 um2
   * - setup, partition and top
     - +0.297 ns, +0.262 ns
     - +0.373 ns, +0.511 ns
   * - hold, partition and top
     - +0.060 ns, +0.104 ns
     - +0.062 ns, +0.084 ns
   * - flat setup and hold
     - +0.261 ns, +0.024 ns
     - +0.373 ns, +0.016 ns
   * - clock insertion, track skew
     - 3.90 ns, 0.085 ns
     - 4.01 ns, 0.116 ns
   * - placed cells in all
     - 117,103
     - 117,052
   * - power on the workload (estimate)
     - 73.47 mW
     - 73.88 mW

Not run or not met
------------------

Release 4.0 is not in ``make signoff``, so no clean run has built it, and its release bars have not run.
Its hand-off constraints do not yet carry the two-cycle read (design review, Z2). The outline has no goal
in the limits until it joins them.
