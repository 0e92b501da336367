The 3.1 flow's top: stray cells, the spare reach, one make signoff that passes every check
==========================================================================================

Run R106 (record 038) passed the sign-off command at all thirteen levels, and every project check but the
spare check of the 3.2 top, which found two synthesized cells beyond the spare plan's 250 um. These runs
find the cause in the 3.1 flow's top, mend it, lay the 3.1 and 3.2 tops out again, record their figures,
sign off releases 1.0 to 5.0 together in one ``make signoff`` from a clean clone, and run the release
bars on that run's build. Layouts ran at eight threads.

Cause
-----

Record 038 put the miss on the repair after the clock tree, which moved ``_05763_`` (an inverter of the
sequencer) 1,280 um east after the clusters were placed. That move had a cause of its own. The inverter
drives one gate, the xor ``_05799_``, and that gate stood in the port buffer strip east of the column at
(1417.0, 2407.9) um from the global placement stage on, so the repair moved its driver after it.

Global placement of the 3.2 top ends at the placer's default overflow of 0.1 with 97 of the spine's cells
over partitions 1 and 2 and the channel's blockage between them, up to 636 um in, most of them on the
sequencer's ratio path. The hook of the 3.1 flow's top legalized them before it sized the spare clusters
(``0cecdd5``), and the legalizer takes the nearest free row for each. That is the spine for all but one:
``_05799_`` stood over partition 1 at x = 784.7 um, 632 um from the first site of the strip and 636 um
from the last of the spine. Its tile of 300 um then got a cluster of its own, which found no free block
of two rows in the strip and stood in the spine, 1,287 um away::

  spares: tile 4 8 holds 15 um2 of logic
  spares: spare_c13 at (132.2, 2407.9) um for tile 4 8, 1286.6 um from the centre of its logic

The spare check counts the cells of the synthesized netlist, so the xor and its driver were the two cells
beyond 250 um.

Mend
----

The hook now moves every placed cell that reaches over the column or east of it, port buffers (cells on
a net with a port) and spares left out, to the spine's east edge at its own height, legalizes, and fails
if any such cell is left there (``c019b77``). The 4.0 top's flow moves such cells in the same way (the
plan, Revision 4.0, Top: spare cells). The spare check, which failed on R106's build, is the test.

Ending global placement at an overflow of 0.03 was tried first, with the move in place. With the partition
views of that moment it left 17 cells over the column, at most 36 um in, and the 3.2 top kept +0.638 ns at
global route. That trial had also rebuilt the 3.1 partition with the same setting, since the partition's
placement stage reads the same script; repeated after R109, it gave the same figures. With the partition as released it left 81 cells, up to 1,286 um in,
and +0.415 ns at global route, against 97 cells and +0.379 ns at the default. The placer's end point is
therefore kept as it was, and the move alone is the mend.

R108: layouts, sign-off recorded, the lane's checks
---------------------------------------------------

On the working build at ``c019b77``:

- The 3.2 top's hook moved 97 cells, the farthest by 635.5 um; the 3.1 top's moved 7, at most 3.1 um.
  Every final DEF has no synthesized cell east of the spine.
- The 3.1 partition's layout is equal to its digest.
- Spare check: 227.3 um at the 3.2 top (R106: 1,392.0 um), 224.5 um at the 3.1 top, against 250 um.
- ``signoff run --record`` at both tops, in two clones on the shared build: SIGNOFF PASS. The rows went into
  ``runs/signoff.csv`` (``b39bea8``), and the pending row of the 3.2 spare miss came out.
- The checks of ``make signoff``'s lane for releases 3.1 and 3.2 all passed on that build, and every bad
  input failed as it must.

.. list-table:: Sign-off of the two tops, worst over modes and corners (R108)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - Setup (ns)
     - Hold (ns)
     - Power, typical (mW)
   * - 3.1 top (R106)
     - +0.525 (+0.702)
     - +0.071 (+0.073)
     - 71.87 (71.90)
   * - 3.2 top (R106)
     - +0.457 (+0.662)
     - +0.073 (+0.078)
     - 72.26 (72.24)

The 3.2 top binds on the sequencer's ratio path, a chain of about 30 gates from ``rising_q`` to
``seq_ratio_q``, whose cells now stand packed at the spine's east edge beside the channel between
partitions 1 and 2; in R106 it bound on the write reset's release to partition 0's stage registers
(+0.662 ns). The 3.1 top, where the hook moved 7 cells by at most 3.1 um, now binds on that release,
through about 40 repair buffers up the spine (+0.525 ns), where in R106 it bound on the ratio path
(+0.702 ns). Both figures thus move by about 0.2 ns with small changes of placement and repair.

Flat timing: setup +0.091 ns at both (inside the 3.1 partition, as before), hold +0.058 ns at 3.1 and
+0.052 ns at 3.2 (R103: +0.043 ns).

R109: make signoff from a clean clone
-------------------------------------

``make signoff`` from a clean clone of ``b39bea8`` with an empty build folder, with R108's checks of the 3.1
and 3.2 lane running beside its layout stages, took 6,643 s (111 minutes) and ended with status 0:

- SIGNOFF PASS at all thirteen levels in every mode, with the lock check and the record check against the
  figures of R102 and R108; no level needed a second run.
- Every project check passed on releases 1.0 to 5.0, and every bad input failed as it must: flat timing,
  the hand-off check and its case at every top, cell count, reset paths, spares and their case, the extra
  and locked testbenches.
- The layouts of the 3.1 and 3.2 tops equal R108's; every other layout equals R106's byte for byte.
  ``runs/layout_digests.txt`` now holds R109's digests, and ``doc/layout.png`` is drawn from its 3.1 levels.

.. list-table:: The 3.1 and 3.2 tops in R109
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 3.1 top
     - 3.2 top
   * - spare check, largest distance (250 um), share of the cell area
     - 224.5 um, 2.65%
     - 227.3 um, 2.59%
   * - flat setup, flat hold (ns)
     - +0.091, +0.058
     - +0.091, +0.052
   * - clock insertion, write clock (ns)
     - 3.896
     - 4.233
   * - skew in a domain, across the tracks (ns)
     - 0.548, 0.084
     - 0.472, 0.077
   * - placed cells of the top, of the design
     - 8,778, 117,646
     - 9,014, 117,882

R110: release bars
------------------

On R109's build, ``signoff run signoff/NAME.toml --release`` at every level, each with a folder of its
own, in the four lanes of ``make signoff`` (about 60 minutes)::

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
  SIGNOFF PASS write_formatter_50: 31 passed; not applicable: frozen, rebuilt, faults

``signoff/pending`` is empty. The spare shares of the 4.0 and 5.0 tops (3.73% and 4.21%, beyond the plan's
1 to 3%) are not a check of the sign-off command or of the project's spare check, and stay weaknesses of
those releases.

R111: CI
--------

``.ci/run`` from a clean clone of ``8eb5797`` with an empty HOME, and only PATH, HOME and PDK_ROOT in the
environment, on a quiet machine: 57 of 57 steps passed in 898 s, as in R100. The commit after it adds this
run to the documents.
