Releases 3.1 and 3.2: CI and the clean release run
===================================================

R61 measured CI with releases 3.1 and 3.2 in it. R62 was ``make signoff`` from a clean clone of
``cb36c18`` beside the project's checkout, and R63 the release bars on its build. R62 found that the
build did not synthesize the patched 3.2 RTL, which sign-off reads as the ECO's reference, and R64
repeated the 3.2 top's part of the run once that was fixed.

R61: CI
-------

``.ci/run`` from a clean clone of ``99c745a`` with an empty HOME, nothing else running::

  ci: 45 passed, 0 failed, 814 s in the lanes

The lanes took 696, 674, 814, 699 and 613 s. Lane 3 is the longest: the 2.0 top's function checks
(641 s), then release 3.2's synthesis, early check, bench, extra testbench with mutants, locked bench,
and the 3.1 partition placed with its spares and checked against the plan (5 s and 1 s). The change to
the lanes made after release 3.0 had not been measured. This run measures it with the new steps in.

R62: make signoff from a clean clone
------------------------------------

The run took 4,460 s (74.3 minutes) and rebuilt every level. The sign-off command passed at nine of the
ten levels, with the lock check passing::

  SIGNOFF PASS track_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS write_formatter: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS write_formatter_eco1: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS track_partition_low_power: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS write_formatter_low_power: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS track_partition_150: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS write_formatter_150: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS track_partition_31: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS write_formatter_31: 32 passed; not applicable: rebuilt, faults
  SIGNOFF FAIL write_formatter_32 (not signed off): 28 passed; failed: gatesim, size, equiv, record; not applicable: rebuilt, faults
        error run: files.synth: there is no file build/write_formatter_32/synth.v

``make signoff`` built the ECO, its final database and its views, but nothing asked for the synthesis of
the patched RTL, which the working build had from an earlier step. The same gap failed the 3.2 checks
that read that netlist (the reset simulation of the netlist, the extra and locked testbenches on it, the
spare check's list of synthesized cells and the locked bench's function checks). ``make eco32`` now
synthesizes it (``d2eb518``).

Every other project check passed on releases 1.0 to 3.1, with the hand-off check of each release, and all
ten bad inputs and the spare check's bad input failed as they must. The DEF and GDS of releases 1.0 to
3.0 equal the digests in ``runs/layout_digests.txt``, and those of the 3.1 levels and the 3.2 top equal
the working build's of R59, so their digests are added from this run.

R63: release bars
-----------------

On R62's build, ``--release`` at each new level::

  SIGNOFF PASS track_partition_31: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS write_formatter_31: 32 passed; not applicable: rebuilt, faults

The 3.2 top failed as in R62.

R64: the 3.2 top again
----------------------

On R62's build, with ``d2eb518`` pulled and the patched RTL synthesized, the 3.2 top's sign-off, its
project checks, the spare check, the extra and locked testbenches on it and the locked bench's function
checks ran again::

  SIGNOFF PASS write_formatter_32: 32 passed; not applicable: rebuilt, faults
  FLAT TIMING PASS: setup WNS 0.261 ns (band_a_slow), TNS 0.000 ns; hold WNS 0.024 ns (scan_shift_fast), TNS 0.000 ns; 0 loaded nets without parasitics
  SPARES PASS write_formatter_32: 15 clusters against the plan's 15, the mix of the plan in each, spares in use 10, largest distance 224.5 um against 250 um, 2.65% of the cell area
  check-extra-rtl-32: 27 passed, 0 failed
  check-extra-netlist-32: 15 passed, 0 failed
  check-locked-bench-32: 24 passed, 0 failed
  HANDOFF TIMING PASS
  PASS  gatesim      24 of 24 items passed, 38 s   (the locked bench on the 3.2 netlists)
  PASS  mutants      2 of 2 items passed, 285 s

Its figures equal R59's: setup +0.262 ns, hold +0.104 ns, 98 nets routed again and no cell changed.
The release bars on the same build then passed at the 3.2 top too::

  SIGNOFF PASS write_formatter_32: 32 passed; not applicable: rebuilt, faults
