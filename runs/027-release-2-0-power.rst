Release 2.0: power recovery by clock gates
==========================================

Release 2.0 is to draw at most 68.2 mW on the sustained workload, 15% below release 1.1 (the plan,
Revision 2.0). Run R43 is ``make signoff`` of release 1.1 at ``e21639e`` in a fresh build folder. It gave
SIGNOFF PASS at all three levels, rebuilt the DEF and GDS of the 1.0 partition, the 1.0 top and the ECO top
byte for byte as R42, and measured 80.26 mW again. Its power check is the breakdown of the plan. Run R44
is the first attempt at release 2.0, on the working build: the gates of the plan, in six rounds of
layout and sign-off, each mending what the last one showed. Round 5 met the goal with 61.95 mW and gave
SIGNOFF PASS at both 2.0 levels, but failed the project's domain skew limit at the top. Round 6, without
the top's own gates, met the goal with 65.48 mW. Run R45 is ``make signoff`` from a clean checkout of
``e49162f``. It gave SIGNOFF PASS at all five levels, rebuilt the DEF and GDS of releases 1.0 and 1.1 as
R42 and those of release 2.0 as R44's round 6, and passed every project check on 2.0 but the hand-off
timing check, which failed in both lanes: the 1.0 checks of the first lane and the 2.0 checks of the
second wrote ``build/handoff`` at the same time, and each check read the other release's files. Each lane
now keeps its own hand-off folder. Run alone on the working build's 2.0 layouts, which equal R45's, the
hand-off check passes at both levels in every mode and corner (18 of 18). The same code also failed the
utilization check's bad input in the next clean run, R46, so it must have failed it in R45, which this
record first missed. Run R47 is the clean run with both fixes (record 028). R45's verdicts::

  SIGNOFF PASS track_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS write_formatter: 30 passed; not applicable: lock, frozen, rebuilt, faults
  SIGNOFF PASS write_formatter_eco1: 31 passed; not applicable: lock, rebuilt, faults
  SIGNOFF PASS track_partition_low_power: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS write_formatter_low_power: 31 passed; not applicable: lock, rebuilt, faults
  HANDOFF TIMING FAIL track_partition band_a slow: kinder than sign-off by more than 0.001 ns at 209 of
  365 port checks, the most at seq_ratio[19] input setup (1.2062 ns)

The lock check has nothing to judge in a checkout outside the project's workplace, as in CI.

Rounds of R44
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Round
     - What failed
     - Fix
   * - 1, partition
     - ``frozen``: 157 west pins and their order differed from the 1.0 partition's, because the pin placer
       follows the netlist's connections. Power 11.62 mW, setup +0.409 ns.
     - Pins set back to their released layer and box after the floorplan (``low_power/*.pins``)
   * - 1, top
     - the flow's setup +0.076 ns: the sequencer's held command hung on its gate with no tree, 3.08 ns of
       gate delay, since the top's script lists the nets that the tree builder may build
     - every gate's output listed for the tree builder
   * - 2, top
     - ``rtl``: the return FIFO's and read pipeline's unpacked arrays, written under several gated clocks,
       were read as memories. ``clocks``: port skew 0.616 ns on ``host_clk`` (limit 0.5), the gated skid
       payload 0.6 ns behind the other port registers
     - packed arrays with one register each; the skid payload and the return output register ungated
   * - 3, top
     - the flow's setup -0.277 ns on the ramp step, launched 1.05 ns late by the held command's gate
     - the held command ungated
   * - 4, top
     - ``clocks``: port skew 0.537 ns, the gated spine beat registers 1.0 ns behind the other port
       registers of the partitions' budgets
     - the beat registers ungated
   * - 5, both
     - SIGNOFF PASS at both levels, with ``--record`` (61.95 mW). The project's flat timing: 1.16 ns of
       skew on ``host_clk`` (limit 0.7), the registers behind the top's gates 1 ns after the spine's
     - the top's gates fed from buffers of their own ahead of the spine's delay, with a delay of their own
   * - 5a, top
     - skew 0.88 ns on ``host_clk``, and 1.03 ns on ``wclk_a`` with the sequencer stages' ratio registers
       behind
     - no gate of the top's own; the host beat register held by an enable, which keeps the partitions'
       inputs as in round 5
   * - 6, top
     - SIGNOFF PASS but ``levels``: the partition's run of round 5 read the top's sources before this
       change. Flat timing and clock checks pass
     - none needed: the partition's layout and power are those of round 5, and R45 runs both levels on one
       set of sources

Round 4 cost 0.9 mW in each partition, and round 5a the top's own savings of 3.5 mW: with the beat registers gated, a partition's data inputs stood
still between its own beats, and the partition drew 11.66 mW in place of 12.56 mW. The rest of the plan
held. The first version of the host beat register's gate also left out global reads, whose address that
register carries, and the bench's configuration run failed on it before any layout.

Figures
-------

.. list-table:: Sign-off figures, R43 (release 1.1) and R44 round 6 (release 2.0; the partition of round 5)
   :header-rows: 1

   * - Figure
     - Partition 1.1
     - Partition 2.0
     - Top 1.1
     - Top 2.0
   * - power, mW (top: all levels)
     - 16.26
     - 12.56
     - 80.26
     - 65.48
   * - own cells, mW
     - 16.26
     - 12.56
     - 15.22
     - 15.24
   * - clock, sequential, combinational, macro, mW
     - 4.73, 8.56, 2.57, 0.40
     - 3.54, 6.18, 2.44, 0.41
     - 5.20, 8.59, 1.42, 65.04
     - 5.14, 8.58, 1.52, 50.24
   * - registers behind a clock gate
     - 2,580 of 3,942
     - 3,160 of 3,942
     - 0 of 1,446
     - 0 of 1,446
   * - setup, worst of modes and corners, ns
     - +0.893
     - +0.251
     - +0.269
     - +0.588
   * - hold, ns
     - +0.076
     - +0.055
     - +0.091
     - +0.096
   * - flat setup and hold, ns; domain skew, ns
     -
     -
     - +0.268, +0.008; 0.43
     - +0.251, +0.054; 0.44
   * - placed cells
     - 26,839
     - 25,616
     - 8,481
     - 8,567
   * - frozen check against the released layout
     -
     - pins, pin order, outline kept
     -
     - pins, pin order, outline kept

Worst setup paths at the slow corner in ``band_a``:

* partition, +0.251 ns: ``u_pipeline.g_track[3].u_window.index[3]`` through the table read (a
  ``nand4_1`` at 1.15 ns with 71 fF) and the add into ``u_reslot.slot_position[6]``. Revision 2.0 leaves
  this logic as it was, and repair keeps its margin of 0.05 ns.
* top, +0.588 ns: ``u_sequencer.target_q[0]`` through the ramp's goal select and carry chain into
  ``u_sequencer.remaining_q[19]``, the top's longest path in release 1.0 as well.

The power breakdown by unit of both runs is in the plan (Revision 2.0). The SRAMs' typical view carries
1.62 mW of the 2.0 figure (0.41 mW in each partition).

Equivalence
-----------

``make low-power-equivalence`` proves the 2.0 partition's synthesized netlist equal to release 1.1's, with
13 gates held open (the plan, Changes). In round 5 the same check passed at the top with 5 gates held
open; the top of round 6 has no gate to hold open and is left to the testbench. With the capture gates left off that list
the check fails on the 128 capture registers, as it must::

  Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ... clock_gates: as_enables
  Verdict: INCONCLUSIVE (exit 2): unmatched-registers g_track[0].u_read.capture_q[0]$_DFF_P_:data differs

Not checked
-----------

The SRAM's insides, metal density and the power of the SRAM beyond its typical view remain unchecked, as
in release 1.1.
