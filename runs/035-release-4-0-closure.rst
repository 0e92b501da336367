Release 4.0: closure and the release run
========================================

These runs took release 4.0 from its first full pass (record 034) to release: the review rows Z1 to Z8,
the top's spare miss, the die goals that now stand in the locked limits, the hand-off constraints, one
clean ``make signoff`` of all twelve levels and the CI time. The RTL stayed as frozen at ``1efde81``.

R73: CI before closure
----------------------

``.ci/run`` from a clean clone of ``6453eac`` with an empty HOME, nothing else running. It failed 18 of
53 steps in 1,051 s, each on the lock check alone::

  FAIL  lock         2 of 3 items passed, 0 s
        fail files: 2 of 10 locked files are missing or changed: signoff/track_partition_40.limits.toml, signoff/write_formatter_40.limits.toml

The locked limits of 4.0 had gained the die goals after that commit. ``aad69cd`` copies both files
unchanged. A step that fails its lock check skips the rest of the sign-off command's groups, so the
1,051 s measure nothing either.

R74: closure builds
-------------------

Builds of both 4.0 levels on the working build at eight threads, each judged on the flow's final figures
and on the top's clock-pin arrivals in scan shift, read with the partition's views and the flow's
extraction (``report_arrival`` at each ``u_partition_k/wclk`` and ``host_clk``).

* The partition sized after the synthesis buffers are taken out: 53.0% in the floorplan, die 1,261.92 x
  1,443.96 um. Flow setup +0.551 ns, hold +0.062 ns.
* The top with spine clusters over its full height and four-row strip clusters in a 32 um strip: 22
  clusters, the farthest cell 237.6 um from its cluster, die 1,453.92 x 5,900.58 um.
* In the top of record 034 the tree builder had given partition 2's ``wclk`` leaf a ``buf_4`` where the
  other copies had a ``buf_8``, and that pin came 57 ps after partition 0's at the slow corner. Every
  partition pin's leaf is now ``buf_8`` and kept from repair.

Arrivals in scan shift, ``wclk`` less ``host_clk`` at each copy, in ps:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Top
     - Fast corner
     - Slow corner
   * - record 034 (run R70's layout, leaves as the tree builder left them)
     - -16 to +17
     - -16 to +36
   * - leaves equal
     - +13 to +25
     - +41 to +62
   * - leaves equal, one ``buf_1`` at the host test mux's scan input
     - -27 to +5
     - -27 to -16
   * - leaves equal, two ``buf_1`` there (on a rebuilt partition)
     - -54 to -41
     - -125 to -115
   * - leaves equal, no delay, final (sign-off extraction, run R78)
     - -18 to -5
     - +4 to +22

The delay at the host test mux's scan input was meant to centre the two pins in scan shift alone. Its
routed effect (about 70 ps a buffer) was twice what the placement estimate gave, and the estimate chose
two buffers on the rebuilt partition, so the delay was dropped. The partition's scan-shift constraints
give the difference a window instead. Windows of 0.025, 0.04 and 0.1 ns were first set on the ports.
With 0.1 ns the partition's shift repair added 107 hold buffers and its flow setup fell from +0.551 to
+0.205 ns, on the band select's table read through weaker cells. The rebuild with the window on the clock
(R75) added 115 hold buffers and gave +0.363 ns.

R75: the window on the ports
----------------------------

The first sign-off of the closure layouts ran the partition and the top side by side. The top failed in
every group that reads the partition's report, which the partition's own run had emptied::

  ERROR drc          2 of 3 items passed, 196 s
        error run: macro.report: there is no file build/signoff/track_partition_40/report.json

The partition failed the constraint check on the window, which stood on the ports::

  FAIL  sdc          32 of 33 items passed, 343 s
        fail read/scan_shift: host_clk, wclk: set a source latency on the clock, not on a pin or port

The window now stands on ``scan_clk`` as a source latency of 0 to 0.1 ns. Paths within one tree keep it
as reconvergence credit, which on one path inside the write tree grew with the window (0.109 ns at a
window of 0.08 ns, 0.129 ns at 0.1 ns), and paths between the trees see all of it. The top's run waits
for the partition's.

R76 and R77: sign-off with record
---------------------------------

``signoff run --record`` on the working build of ``1d11d01``, the partition first::

  SIGNOFF PASS track_partition_40: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS write_formatter_40: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Partition, R69
     - Partition, R76
     - Top, R70
     - Top, R77
   * - setup, sign-off
     - +0.373 ns
     - +0.367 ns
     - +0.511 ns
     - +0.476 ns
   * - hold, sign-off
     - +0.062 ns
     - +0.048 ns
     - +0.084 ns
     - +0.105 ns
   * - die
     - 1,841,242 um2
     - 1,822,164 um2
     - 8,761,328 um2
     - 8,579,077 um2
   * - IR drop
     - 0.075%
     - 0.097%
     - 0.190%
     - 0.175%
   * - power on the workload (estimate)
     - 14.59 mW
     - 14.45 mW
     - 73.88 mW
     - 73.46 mW

The partition's hold is set in scan shift at the fast corner, where the window now counts. The top's IR
drop is taken from the 198 and 197 feed points at the die's edge. The partition's worst setup path is the
band select's fanout, as in R69.

R78: the project's checks
-------------------------

``make deep-fifo-checks``, the spare check and its case, the floorplan case, the pin-window case and
``make handoff-4.0`` on the sign-off runs of R76 and R77::

  FLAT TIMING PASS: setup WNS 0.367 ns (band_a_slow), TNS 0.000 ns; hold WNS 0.037 ns (scan_shift_fast), TNS 0.000 ns; 0 loaded nets without parasitics
  CLOCK INSERTION PASS: 3.771 ns on wclk_a (band_a_slow), limit 5.1 ns
  CLOCK SKEW PASS: 0.325 ns on wclk_a behind u_write_clock_mux.u_cell (band_a_slow), limit 0.7 ns
  TRACK SKEW PASS: 0.079 ns across 224 output registers on wclk_a (band_a_slow), limit 0.5 ns
  UTILIZATION PASS track_partition floorplan: 53.0% (19612 cells of 350763 um2 and 4 macros of 602601 um2 over a core of 1798832 um2; cells over the core outside macros 29.3%), the specification's 53% at the start
  SPARES PASS write_formatter_40: 22 clusters against the plan's 22, the mix of the plan in each, spares in use 0, largest distance 236.5 um against 250 um, 3.74% of the cell area
  HANDOFF TIMING PASS track_partition band_a slow: 365 port checks in 35 groups, 24398 endpoint checks inside the level
  HANDOFF TIMING FAIL track_partition band_a slow: more pessimistic than sign-off by more than 0.05 ns at 128 of 24398 endpoint checks inside the level, the most at g_track[2].u_read.capture_q[28]$_DFF_P_/D setup (6.6660 ns)
  tests/cases/handoff/two_cycle_read_dropped.sed fails as it must
  FLAT TIMING FAIL scan_shift_fast: u_partition_0: wclk arrives -0.0120 ns after host_clk, beyond the partition's window of 0.005 ns
  a pin window of 0.005 ns fails as it must

The first pass of these checks failed the partition's scan-shift hand-off at 0.1 ns: a port budget counted
from a reference register took that register's arrival with the clock's source latency in it, and the
timer added the latency to the port's edge again. The hand-off writer now takes the arrival behind the
clock's source (``df56e19``), and 18 of 18 sessions pass. The flat pin check first stopped on an option
that the flat session's timer lacks. Flat hold in scan shift is +0.037 ns, against +0.016 ns in R71, at
a read-pointer synchronizer's first stage.

R79: make signoff from a clean clone
------------------------------------

``make signoff`` from a clean clone of ``6d4736e`` beside the project's checkout, with an empty build
folder, on all 15 cores with nothing else running. It took 8,115 s (135 minutes: about 21 to build all twelve
levels, 71 for the sign-off lanes and 43 for the check lanes) and ended with exit status 0. The sign-off
command passed at every level, with the lock check and the 4.0 die goals passing::

  SIGNOFF PASS track_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS write_formatter: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS write_formatter_eco1: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS track_partition_low_power: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS write_formatter_low_power: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS track_partition_150: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS write_formatter_150: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS track_partition_31: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS write_formatter_31: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS write_formatter_32: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS track_partition_40: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS write_formatter_40: 31 passed; not applicable: frozen, rebuilt, faults

Every project check passed on releases 1.0 to 4.0: reset, scan, flat timing, utilization, cell count
and hand-off of each release, the spare checks, the extra testbench with its mutants on 2.0, 3.0, 3.2
and 4.0, and the locked testbench on 3.0, 3.2 and 4.0. Every bad input failed as it must, the 15 of
``tests/cases`` and the 5 ps pin window. Excerpts of release 4.0::

  FLAT TIMING PASS: setup WNS 0.367 ns (band_a_slow), TNS 0.000 ns; hold WNS 0.037 ns (scan_shift_fast), TNS 0.000 ns; 0 loaded nets without parasitics
  SPARES PASS write_formatter_40: 22 clusters against the plan's 22, the mix of the plan in each, spares in use 0, largest distance 236.5 um against 250 um, 3.74% of the cell area
  check-extra-rtl-40: 33 passed, 0 failed
  check-extra-mutants-40: 17 passed, 0 failed
  check-locked-bench-40: 24 passed, 0 failed

``make layout-digests`` found the DEF and GDS of releases 1.0 to 3.2 equal to ``runs/layout_digests.txt``
and added the four files of release 4.0, which equal those of the working build of R76 and R77, so every
figure of R76 to R78 holds for this build. The spare share of the top, 3.74%, lies beyond the spare plan's
1 to 3%: covering every row of the spine within 250 um takes 18 clusters, and the PHY groups four more.

R80: release bars
-----------------

On R79's build, ``--release`` at both 4.0 levels side by side, each with a folder of its own::

  SIGNOFF PASS track_partition_40: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS write_formatter_40: 31 passed; not applicable: frozen, rebuilt, faults

``signoff/pending`` is empty.

R81: CI on a quiet machine
--------------------------

``.ci/run`` from a clean clone of ``06e2986`` with an empty HOME, once R80 had ended and nothing else ran::

  ci: 53 passed, 0 failed, 1081 s in the lanes
  ci rc=0 in 1081 s

That is 18.0 minutes, within the 20 aimed at, so the lanes stay as they are. The four tops' function
checks set the longest lanes (741 to 837 s each on three cores), and the 4.0 partition's function check
took 235 s. The record's own commits after ``06e2986`` change documents alone.
