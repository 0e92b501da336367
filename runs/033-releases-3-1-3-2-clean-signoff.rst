Releases 1.0 to 3.2: one clean release run
==========================================

Record 032 left releases 3.1 and 3.2 signed off, but not by one run: the clean run R62 found the 3.2
reference netlist unbuilt, and R64 repeated only that part. This record holds the run that signs off all
ten levels at once. Two earlier attempts failed and are kept here.

R65: lock
---------

``make signoff`` from a clean clone of ``626dd45``. The locked limits had meanwhile grown by the two files
of release 4.0, which that commit did not hold, so the lock check failed at every level::

  FAIL  lock         2 of 3 items passed, 0 s
        fail files: 2 of 10 locked files are missing or changed: signoff/track_partition_40.limits.toml, signoff/write_formatter_40.limits.toml

The run was stopped once the four partitions had failed so. ``a9fffcf`` copies both files unchanged.

R66: time-outs
--------------

``make signoff`` from a clean clone of ``a9fffcf``. Layout runs and two sign-off runs of release 4.0 ran
beside it, the load rose to about 100 on 15 cores and memory to 41 of 47 GB, and the sign-off runs of the
partitions passed their tool time-outs::

  ERROR routing      5 of 6 items passed, 3111 s
  FAIL  gatesim      18 of 20 items passed, 3217 s
        error run: make had not finished after 60 minutes (patience = 3 triples every time-out)

Nothing in the design failed. The run was stopped. The next run kept nine cores of its own, with every
other run on the six left and first in line for the out-of-memory killer.

R67: make signoff from a clean clone
------------------------------------

``make signoff`` from a clean clone of ``1efde81`` beside the project's checkout, with an empty build
folder, on cores 0 to 8 (``taskset``), while runs of release 4.0 used cores 9 to 14. It took 9,556 s
(159 minutes, against 74 minutes for R62 on all 15 cores) and ended with exit status 0. Every level
rebuilt, and the sign-off command passed at all ten, with the lock check passing::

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

Every project check passed on releases 1.0 to 3.2: the reset, scan, flat timing, utilization, cell count
and hand-off checks of each release, the extra testbench with its mutants on 2.0, 3.0 and 3.2, the locked
testbench on 3.0 and 3.2, and the spare check. Each bad input failed as it must (the ten cases of
``tests/cases`` and the spare check's cluster removed). Excerpts::

  FLAT TIMING PASS: setup WNS 0.261 ns (band_a_slow), TNS 0.000 ns; hold WNS 0.024 ns (scan_shift_fast), TNS 0.000 ns
  SPARES PASS track_partition_31: 42 clusters against the plan's 42, the mix of the plan in each, spares in use 0, largest distance 198.6 um against 220 um, 2.46% of the cell area
  SPARES PASS write_formatter_32: 15 clusters against the plan's 15, the mix of the plan in each, spares in use 10, largest distance 224.5 um against 250 um, 2.65% of the cell area
  check-extra-rtl-32: 27 passed, 0 failed
  check-extra-netlist-32: 15 passed, 0 failed
  check-extra-mutants-32: 12 passed, 0 failed
  check-locked-bench-32: 24 passed, 0 failed
  tests/cases/spares/cluster_removed.sed fails as it must

``make layout-digests`` then found the final DEF and GDS of all ten levels equal to
``runs/layout_digests.txt``::

  the layouts equal those of runs/layout_digests.txt byte for byte

The figures of every level equal those of R54, R59 and R64, so the README's table is unchanged.

R68: release bars
-----------------

On R67's build, ``--release`` at the three levels that 3.1 and 3.2 add, side by side on cores 0 to 8:

::

  SIGNOFF PASS track_partition_31: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS write_formatter_31: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS write_formatter_32: 32 passed; not applicable: rebuilt, faults
