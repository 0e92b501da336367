The mended releases signed off: shift hold, the raw resets' hand-off, one make signoff
======================================================================================

Run R98 signed off every level of the mended releases but failed three of the project's checks (record
037). The cell count was mended before these runs. These runs find the cause of the other two, mend them
in the constraints and the hand-off writer, lay every level of releases 1.0 to 3.2 out again, record their
figures, and sign off releases 1.0 to 5.0 together in one ``make signoff`` from a clean clone. Layouts ran
at eight threads.

Cause 1: hold between a partition's two trees in scan shift
-----------------------------------------------------------

R98's flat timing missed hold in scan shift at the fast corner at the 1.0 top (-0.029 ns) and the 1.1 top
(-0.038 ns), on paths from the write tree's ``read_gray_q`` to the host side's pointer synchronizer. In
shift the top feeds ``scan_clk`` to a partition's ``wclk`` and ``host_clk`` pins through two test muxes
and two trunks. On R98's 1.0 top the path launched at partition 3's ``wclk`` pin at its early arrival
(0.618 ns) and captured at its ``host_clk`` pin at the late one (0.699 ns), 0.081 ns apart; partitions 0
to 2 gave 0.023 to 0.083 ns on the same measure. The partition's own sign-off had both pins at once and
kept +0.089 ns on that path, so 0.118 ns of flat pessimism, most of it the top's early and late derating
of two separate trunks, took the margin.

Release 4.0 had met the same fault (design review Z1) with a scan-clock source latency of 0 to 0.1 ns in
its partition's scan-shift file. That window now stands at the end of the shared file, so the partitions of
1.0 to 3.2 are laid out and signed off with either pin up to 0.1 ns late on paths between their trees,
and shift hold repair meets them so (``bb586dc``). The 4.0 file keeps only its note on the SRAM read, and
its constraints stay the same in the same order; its layouts and 5.0's were rebuilt byte for byte. Flat
timing now holds the pins of every copy at every top to the window.

The window also raises the hold requirement of the partition's input ports in shift, whose budgets count
from the scan clock's mean arrival. Shift hold repair therefore puts a delay cell at ``cfg_address``, and
the 1.0 partition's setup, on the configuration read from that port, fell from +0.883 ns to +0.351 ns. The
4.0 partition had lost setup on the same path in the same way.

Cause 2: the raw resets' paths to the handshake outputs in the hand-off
-----------------------------------------------------------------------

The hand-off check failed at every top at four port checks, kinder than sign-off by up to 2.3075 ns. The
four are one path: the raw resets' gating of ``s_axis_tready`` and ``m_axis_tvalid``, from a reset port to
an output port. It falls under the reset ports' ``set_max_delay -ignore_clock_latency``, which leaves out
all clock latency, so the sign-off timer held it to the bound less the outputs' budget as the committed file
gives it from the reference register (7.0 - 3.6 ns at the 1.0 top). The hand-off gives that budget from
the clock pin, less the register's late arrival (3.6 - 2.8905 ns at the 1.0 top, band A, slow corner), so
the same bound left the path 2.89 ns more. The reset ports' worst setup at sign-off is this path too, so
they were kinder as well. A timer reading sign-off's own effective constraints gave the sign-off figures,
which is why the reference agreed with sign-off.

The hand-off writer now adds, after each such bound, the same bound from the same start to each output with
a resolved budget that the bound's paths reach, less the same arrival and rounded down (``c35b29b``). At the
1.0 top, band A, slow corner::

  set_max_delay 4.1095 -ignore_clock_latency -from [get_ports {host_rst_n wclk_rst_n}] -to [get_ports {m_axis_tvalid s_axis_tready}] ;# 7.0 - 2.8905

On R98's build the hand-off check then passed all 18 files of release 1.0, and its case again saw one
kinder port. The top's constraints now say what the raw resets reach.

R102: layouts and sign-off with the figures recorded
----------------------------------------------------

Every level of releases 1.0 to 3.2 was laid out again on the working build. Two stops came first.

- The 3.2 top stopped at global placement::

    Error: global_place.tcl, 9 write_formatter: logic lies in 17 tiles of 300.0 um, more than the 15 clusters

  Global placement had left 62 sequencer cells over partition 1 and the channel's blockage, east of the
  spine. Detailed placement moves them back to the spine, up to 649 um, after which the logic stands in
  the 13 spine tiles. The 3.1 flow's top now legalizes before it sizes the spare clusters to the tiles
  (``0cecdd5``), and the 3.1 and 3.2 tops pass.
- The 3.1 partition failed sign-off's setup by 0.030 ns on track 0's precompensation path, from the window
  index through an ``o21ai_1`` that drives 69 fF, where the flow's own extraction after the ECO stage read
  +0.052 ns. The ECO stage now repairs setup to 0.15 ns at that level (``637e530``), and ends at +0.154 ns.

``signoff run --record`` then ran at the ten levels of 1.0 to 3.2, in four clones on the shared build, and
the rows of each level were taken from the clone that recorded it (``c7a8cb7``). One run of the 1.1 top
failed its mutant check with ``prlimit: failed to execute ... Text file busy`` and passed when run again.
The 4.0 and 5.0 levels ran without recording and passed. A kill meant for one lane ended four runs at once,
since the lanes shared a process group; they were started again, each in a group of its own.

R103: the project's checks on R102's build
------------------------------------------

The checks of the six lanes of ``make signoff`` ran on R102's build. Every check that ran passed, and every
bad input failed as it must. The lane of releases 3.1 and 3.2 was stopped after its hand-off check, to
free memory for R104, so its spare check, spare case, extra and locked testbenches and reset-path check
ran only in R106. Flat timing, worst over modes and corners:

.. list-table:: Flat timing in R103 (ns)
   :header-rows: 1
   :widths: 40 30 30

   * - Release
     - Setup
     - Hold
   * - 1.0 (R98: +0.909, -0.029)
     - +0.708
     - +0.051
   * - 1.1 (R98: hold -0.038)
     - +0.642
     - +0.048
   * - 2.0
     - +0.900
     - +0.087
   * - 3.0
     - +0.103
     - +0.075
   * - 3.1 and 3.2
     - +0.091
     - +0.043
   * - 4.0 and 5.0 (R98: +0.317, +0.036)
     - +0.317
     - +0.036

At the 1.0 top the ``wclk`` pins arrive 0.003 to 0.032 ns after their ``host_clk`` pins at the fast
corner and 0.027 to 0.083 ns after at the slow corner, within the 0.1 ns window. The hand-off check passed
all 18 files at every release, the reset-port bound included.

R104: make signoff from a clean clone, five sign-off lanes
----------------------------------------------------------

``make signoff`` from a clean clone of ``c7a8cb7`` with an empty build folder rebuilt every layout, and
then ran the five partition sign-offs side by side, with 48 of the machine's 47 GB in use and no swap. The
kernel's out-of-memory killer ended the 4.0 partition's run, and the 4.0 top then stopped for want of its
partition's report::

  error run: macro.report: there is no file build/signoff/track_partition_40/report.json

The run was stopped. ``make signoff`` now runs the sign-off command in four lanes, the 4.0 and 5.0 levels
after the 2.0 levels, partitions first, so that at most four partition runs stand side by side
(``24b924f``).

R105: make signoff from a clean clone, four sign-off lanes
----------------------------------------------------------

``make signoff`` from a clean clone of ``24b924f`` rebuilt every layout and ran the sign-off command in four
lanes, with at most 38 GB in use. The 1.0 partition's run failed its mutant check::

  ERROR mutants      0 of 1 items passed, 240 s
          error run: the bench did not start: prlimit: failed to execute
          .../signoff/track_partition/mutants/bench0/test=precompensation,seed=1.sh: Text file busy

The 1.1 top's recorded run in R102 had failed the same way and passed when run again. The sign-off command
executes a bench script that is still open for writing, which it does now and then under load. The 1.0 and
1.1 tops would have failed for want of a passed partition run, so the run was stopped. ``make signoff``
now runs a level once more only when its run failed with that message, keeps the first log beside the
second, and says so in its lane (``66e2208``).

R106: make signoff from a clean clone
-------------------------------------

``make signoff`` from a clean clone of ``66e2208`` with an empty build folder took 112 minutes and ended with
status 2. Every layout equals R102's byte for byte, and its digests are now ``runs/layout_digests.txt``.
The sign-off command passed at all thirteen levels in every mode, with the lock check and the record check
against R102's figures; no level needed a second run. Every project check passed on releases 1.0 to 5.0,
and every bad input failed as it must, but one::

  SPARES FAIL write_formatter_32: 1392.0 um from _05763_ at (1417.0, 2296.3) to the nearest cluster c06,
  beyond the plan's 250 um (2 cells beyond)

R103 had not reached that check: its lane for releases 3.1 and 3.2 was stopped after the hand-off check to free memory for R104. The cell is one of the 62
that global placement left over partition 1. Detailed placement brought it back to the spine at (135.4,
2347.4) um, and the repair after the clock tree moved it to (1414.6, 2294.5) um, in the east strip beside
the channel between partitions 1 and 2, after the spare clusters had been placed in the spine. The miss
stands in ``signoff/pending``. Keeping repair from moving cells across the channel, or keeping global
placement off the partitions, is the next step; neither was tried.

Flat timing and the hand-off check passed at every release with the figures of R103.

R107: CI
--------

``.ci/run`` from a clean clone of ``66e2208`` with an empty HOME passed 57 of 57 steps in 1,322 s. It ran
beside R106's project checks, so the time is over the 20 minutes aimed at; R100 took 898 s on a quiet
machine.
