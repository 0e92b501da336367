Sign-off from a clean checkout
==============================

Run R28: ``make signoff`` in a fresh clone of ``de221bf`` with an empty build folder. It rebuilt both
levels from synthesis to GDS, wrote the partition's views, held the top's feed points to its routed
straps, ran the sign-off command on each level and then the project's own checks::

  SIGNOFF PASS track_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS write_formatter: 31 passed; not applicable: frozen, rebuilt, faults

The layouts came out equal to those of R24 and R27, and both runs matched ``runs/signoff.csv``.

The project's flat timing then failed to start::

  FLAT TIMING FAIL band_a_slow: cannot read 'build/signoff/write_formatter/parasitics/slow.spef'

The sign-off command names its parasitics by the kit's corner (``slow_1p08V_125C.spef``). With the names
mapped, the flat timing ran on the sign-off command's own netlists and extraction (maximum RC at the slow
corner, minimum at the fast one), and every check and every bad-input case gave its expected verdict.

.. list-table::
   :header-rows: 1

   * - Figure (flat, worst of both bands and both corners)
     - Limit
     - Flow extraction (R27)
     - Sign-off extraction (R28)
   * - Setup and hold WNS
     - 0
     - +0.724, +0.046 ns
     - +0.648, +0.039 ns
   * - Insertion delay
     - 5.1 ns
     - 3.652 ns
     - 3.843 ns
   * - Skew within a domain
     - 0.7 ns
     - 0.642 ns
     - 0.683 ns
   * - Skew across the 16 tracks' output registers
     - 0.5 ns
     - 0.045 ns
     - 0.056 ns

The write-clock skew keeps only 17 ps of margin against the sign-off command's extraction. It is the
figure to watch if the top's spine or the partitions' trees change.
