Release 3.0: the clean release run
==================================

Release 3.0 is signed off by run R54, ``make signoff`` from a clean clone of ``cec1987`` beside the
project's own checkout, with a new, empty build folder. It built all seven levels of releases 1.0 to 3.0
from synthesis to GDS, gave SIGNOFF PASS at each of them in ``band_a``, ``band_b`` and ``scan_shift``
with the ``lock`` check passing, and passed every project check on releases 1.0, 1.1, 2.0 and 3.0, the
hand-off timing check of each release and every bad input included. It took 84.5 minutes, from 06:22 to 07:47. The run before it, R52
from a clean clone of ``b8308f9``, gave the same verdicts and layouts but failed one bad input, and that
is the cause of R54. R53 ran the release bars on both 3.0 levels of R52's build, and R55 on those of R54's.

Sign-off verdicts
-----------------

Both runs gave, at every level::

  PASS  lock         3 of 3 items passed, 0 s
  SIGNOFF PASS track_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS write_formatter: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS write_formatter_eco1: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS track_partition_low_power: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS write_formatter_low_power: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS track_partition_150: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS write_formatter_150: 32 passed; not applicable: rebuilt, faults

The 3.0 levels now pass ``record`` against the figures that run R51 wrote, and ``frozen`` against the 2.0
layouts of the same build. R53 ran ``signoff run ... --release`` on R52's build, with an output folder of
its own for each level::

  track_partition_150 rc=0 SIGNOFF PASS track_partition_150: 31 passed; not applicable: rebuilt, levels, faults
  write_formatter_150 rc=0 SIGNOFF PASS write_formatter_150: 32 passed; not applicable: rebuilt, faults

R55 did the same on R54's build and gave the same two lines.

R52: the utilization case again
-------------------------------

R52 failed the utilization check's bad input, which rebuilds the partition's floorplan in a copy of the
project. The copy did not hold ``grade_150/``, which the Makefile now includes::

  Makefile:231: grade_150/grade_150.mk: No such file or directory
  make[1]: *** [scripts/checks.mk:142: check-utilization-case] Error 1

This is the failure of R46 with the folder of a newer release. The copy now takes the folder of every
make include, from make's own list of the files that it read, so that a release added later cannot be
left out (``cec1987``). In the working build the case then failed as it must::

  UTILIZATION FAIL track_partition floorplan: 59.2% (19778 cells of 338895 um2 and 4 macros of 385067 um2
  over a core of 1223697 um2; cells over the core outside macros 40.4%), against the specification's 53%
  at the start

Every other check of R52 passed.

Project checks of R54
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - 1.0 and 1.1
     - 2.0
     - 3.0
   * - four-state reset, RTL and netlists
     - pass
     - pass
     - pass
   * - scan shift through every chain of both levels
     - pass
     - pass
     - pass
   * - flat timing, insertion, domain skew, track skew
     - pass
     - pass
     - pass, +0.451 / +0.052 ns, 0.056 ns across the tracks
   * - utilization and cell count
     - pass
     - pass
     - pass
   * - hand-off timing check, each level, mode and corner
     - 18 of 18 each
     - 18 of 18
     - 18 of 18
   * - extra testbench, RTL, netlists and mutants
     -
     - 24, 12 and 7 of 7
     - 24, 12 and 8 of 8
   * - locked bench on the 3.0 RTL and netlists, and its function checks
     -
     -
     - 24 of 24, and bench, gatesim and mutants passing at both levels

All ten bad inputs failed as they must, the utilization case among them. ``make signoff`` ended with
status 0. Its last step, ``make layout-digests``, failed as expected, because the clone's copy of
``runs/layout_digests.txt`` did not yet hold the 3.0 lines; held against the file as now committed, all
fourteen digests of R54's build match.

Layouts
-------

R52 and R54 built the same DEF and GDS at all seven levels. Those of releases 1.0 to 2.0 equal R47's,
which ``runs/layout_digests.txt`` held, and those of release 3.0 equal R51's in the working build. The
file now holds all fourteen digests, and ``make layout-digests`` compares a build with them. The picture
``doc/layout.png`` is drawn from the 3.0 layouts.

Continuous integration
----------------------

``.ci/run`` from a clean clone of ``f431fe7``, with an empty HOME and nothing else running, passed 35 of
35 steps in 1,161 s. The four tops' function checks took 767 to 851 s each on three cores, most of it
mutants, while the fifth lane ended after about 460 s. The benches of the 2.0 and 3.0 partitions then
moved to the fifth lane (``b8308f9``), which should bring the run to about 950 s. That change was not measured again, because the release run then held the machine.

Not run
-------

* The SRAMs' insides and metal density, as before. Power and IR rest on the SRAM's typical view.
* The locked bench's gap bounds on release 3.0 at other seeds than 1 (design review, X4).
