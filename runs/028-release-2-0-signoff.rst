Release 2.0: one clean release run
==================================

Release 2.0 is signed off by run R47, ``make signoff`` from a clean clone of ``1065c90`` beside the
project's own checkout, with a new, empty build folder. It built all five levels from synthesis to GDS,
gave SIGNOFF PASS at each of them in ``band_a``, ``band_b`` and ``scan_shift`` with the ``lock`` check
passing, and passed every project check on releases 1.0, 1.1 and 2.0, the hand-off timing check of each
release included. It took 68.5 minutes. The run before it, R46 from a clean clone of ``de3bfa6``, gave the
same sign-off verdicts and layouts but failed one check on a bad input, and that is the cause of R47.

Sign-off verdicts
-----------------

The lock check compares the testbench and limits with their locked copies, and it had nothing to judge in
the checkouts of R45 and CI. In R46 and R47 the clone stood beside the project's checkout and the check
passed at every level::

  PASS  lock         3 of 3 items passed, 0 s
  SIGNOFF PASS track_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS write_formatter: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS write_formatter_eco1: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS track_partition_low_power: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS write_formatter_low_power: 32 passed; not applicable: rebuilt, faults

``frozen`` has nothing to judge at the 1.0 levels, which replace no layout. ``levels`` is the top's check of
its partition's run, so a partition has none. No configuration lists a ``rebuilt`` or ``fault`` entry.

R46: the utilization case
-------------------------

R46 failed one step of its checks. The utilization check's bad input rebuilds the partition's floorplan in
a copy of the project with a start utilization that is too high, and the copy did not hold ``low_power/``,
which the Makefile has included since release 2.0::

  Makefile:215: low_power/low_power.mk: No such file or directory
  make[1]: *** [scripts/checks.mk:142: check-utilization-case] Error 1

The same copy made R41 fail on ``eco/``. R45 ran the same code, so it must have failed there too, and its
record named only the hand-off check. The copy now takes ``low_power/`` as well (``1065c90``). Run in R46's
build, the case then failed as it must::

  UTILIZATION FAIL track_partition floorplan: 59.2% (19778 cells of 338895 um2 and 4 macros of 385067 um2
  over a core of 1223697 um2; cells over the core outside macros 40.4%), against the specification's 53%
  at the start

The same commit added two changes to ``make signoff`` that no report asked for. Both lanes of checks now
take the patched sources of 1.1 and 2.0 as they were made before the lanes start, because the 2.0 lane
reads them through the 1.1 sources and two makes must not rewrite one content stamp at once. The 2.0 lane
also runs the extra testbench and its mutants (the testbench notes).

Project checks of R47
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - 1.0
     - 1.1
     - 2.0
   * - four-state reset, RTL and synthesized netlists
     - pass
     - pass
     - pass
   * - scan shift through every chain
     - 25 chains, 17,159 flops
     - 25 chains, 17,214 flops
     - 25 chains, 17,214 flops
   * - flat setup and hold
     - +0.705, +0.011 ns
     - +0.268, +0.008 ns
     - +0.251, +0.054 ns
   * - clock insertion, domain skew, track skew
     - 3.601, 0.442, 0.073 ns
     - 3.617, 0.425, 0.079 ns
     - 3.917, 0.438, 0.081 ns
   * - utilization at the start
     - 52.3%
     - 52.3%
     - 52.1%
   * - placed cells in all
     - 115,501
     - 115,837
     - 111,031
   * - hand-off timing, each level, mode and corner
     - 18 of 18
     - 18 of 18
     - 18 of 18
   * - extra testbench and its three mutants
     -
     -
     - 30 runs pass, 3 mutants caught

All ten bad inputs of ``make check-cases`` failed as they must. Each release's hand-off check wrote its own
folder (``handoff_1_0``, ``handoff_1_1`` and ``release_2_0/handoff``), so the failure of R45 did not come
back.

The layouts
-----------

The DEF and GDS of R42 and R44 were kept on the machine that made them, which has since been replaced,
and no digest of them was committed. So they cannot be compared byte for byte here. What can be compared
says that nothing moved:

* R46 and R47, two clean runs from different commits, gave the same DEF and GDS at all five levels
  (``make layout-digests``). The digests are committed in ``runs/layout_digests.txt``, and the target
  compares a build with them. With one DEF changed by a line it reported the changed digest and failed.
* No input of any layout stage changed between ``e49162f``, whose run R45 rebuilt R42's and R44's files
  byte for byte, and ``1065c90``.
* Every figure that ``runs/signoff.csv`` holds for the five levels, 16 at each level and recorded from R42
  and R44, equals R46's and R47's sign-off figures, wire length to six digits included.
* The layout picture drawn from R46's 2.0 levels is the same file, byte for byte, as ``doc/layout.png``,
  which was drawn from R44.

Continuous integration
----------------------

CI now runs its steps in five lanes, each on cores of its own at a pinned thread count. Three lanes of
four cores each take one of the long function checks (the 1.0 top, the 1.1 top with the extra testbench
on the 2.0 RTL and its mutants, and the 2.0 top), each with the short partition check of its release
where there is one. Two cores take both partitions through placement with their equivalence and early
checks, and the last core the top's synthesis, the documents, the reset check and the extra testbench on
the 2.0 netlists. The patched sources and the extra testbench's top are made before the lanes, and a step
that needs another lane's result waits for its verdict and fails if it failed. Both runs below are
``.ci/run`` with an empty HOME from a clean clone, on this machine with nothing else running.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Commit
     - Steps
     - Time
     - Longest step
   * - ``de3bfa6``, one step at a time
     - 18 of 18 pass
     - 1,064 s
     - the 1.1 top's function check, 281 s
   * - ``e2c5525``, five lanes
     - 23 of 23 pass
     - 750 s
     - the 2.0 top's function check, 582 s
   * - ``63ee1fb``, five lanes
     - 23 of 23 pass
     - 689 s
     - the 1.1 top's function check, 539 s

The function checks are most of the work. The sign-off command's mutant check used about seven cores on
average when it had the whole machine (1,707 s of processor time in 251 s for the 1.0 top's
mutants), so on four cores each long check takes about twice as long, and the lanes end after 12.5 minutes. The partition and
top lanes are done after four minutes and leave their three cores idle for the rest.

Release bars
------------

Run R48 applied the sign-off command's release bars (``--release``) to all five levels on R47's clone and
build, each into a folder of its own: both 2.0 levels side by side in 11 minutes, then the three levels
of 1.0 and 1.1 in 14::

  SIGNOFF PASS track_partition_low_power: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS write_formatter_low_power: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS track_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS write_formatter: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS write_formatter_eco1: 32 passed; not applicable: rebuilt, faults

What was not run
----------------

* Metal density and the SRAMs' insides are not checked, and power and IR rest on the SRAM's typical view.
* The extra testbench runs in the simulator of the project's checks only, not in Verilator, and its
  netlist runs start from unknown values only, not from a random state.
* The locked model cannot follow a ramp step of 0 while the grid runs, so no bench checks that jump.
* Of the survivors listed in the testbench notes, the extra testbench catches only the command copy's.
  The others (lost resets of synchronizer stages, of ``seq_run_q`` and of a sequencer stage's
  ``ratio_q``, ``flush_done`` stuck at 1 in one track, and ``current_valid_q`` stuck at 1 in the
  partition) stay listed with their reasons and were not tried with it.
