Release 3.0: write clock A at 150 MHz
=====================================

Release 3.0 is the function of release 2.0 with write clock A at 6.666 ns instead of 7.272 ns, built anew
at both levels as a drop-in for release 2.0. Three runs decided it. R49 timed the routed layouts of
release 2.0 under the 3.0 constraints and found one class of paths that fails, in the partition's re-slot.
R50 was the first build of both 3.0 levels, whose synthesis did not see write clock A. R51 built both
levels again with that fixed and gave SIGNOFF PASS at both, in ``band_a``, ``band_b`` and ``scan_shift``,
with every project check of release 3.0 passing.

R49: release 2.0 at 150 MHz
---------------------------

The sign-off command's timing checks ran on the layouts of run R47's build, with the 3.0 limits and
``SPEED_GRADE=150``, one run a level with its own output folder (``-D level=track_partition_low_power``
and so on). The flat check ran on the same netlists and parasitics::

  FAIL  slack        56 of 57 items passed, 51 s
        fail setup/band_a/slow_1p08V_125C: -0.33517 ns (at least 0), u_pipeline.g_track[3].u_window.index[3]$_DFF_PN0_/Q
        to u_pipeline.g_track[3].u_reslot.slot_position[6]$_DFF_PN0_/D; 14 of 8118 endpoints miss, by 3.943 ns in all
  SIGNOFF PARTIAL write_formatter_150 (not signed off): 8 passed
  FLAT TIMING FAIL: setup WNS -0.335 ns (band_a_slow), TNS -15.742 ns; hold WNS 0.054 ns (scan_shift_fast)

The partition's re-slot misses because it takes cycle n+1 straight from the table read, so the table
read, the add and the re-slot share one cycle. Every other class keeps between +0.002 ns (the top's ramp
set-up into ``remaining_q``) and +0.24 ns, every crossing meets 6.5 ns, and the PHY slots keep more than
1 ns. The plan's Revision 3.0 lists each class with its count, worst slack and cause. The fix uses the
cycle kept in reserve: the re-slot takes both cycles from registers, which makes the latency 7 cycles, and
the sequencer's drain and flush wait one cycle more (``grade_150/rtl.patch``). The top was left to
synthesis and repair at the new period.

R50: synthesis without write clock A
------------------------------------

The first build of both 3.0 levels finished the partition with +0.351 ns at sign-off, but the top's
global route stood at -1.656 ns on the shadow grid's ripple carry into the underflow flags, and its ECO
stage stopped on 196 nets left open by the router::

  global_route: wns -1.656 tns -73.558 hold_wns 0.141
  [ERROR RCX-0577] 196 faults of the layout; no parasitics are kept.

Both levels' synthesis logs named the host clock alone (``the clock of 8.00 ns``). The band files now
source ``constraints/speed_grade.sdc``, and synthesis's constraint reader opens only the folder of the file
that it reads. It warned and went on without the file, so write clock A was never created and its paths
were synthesized for area. The synthesis script now reads the speed grade's file first, with its folder.
With that change the 1.0 partition's and top's netlists come out byte for byte as in R47.

R51: both levels at 150 MHz
---------------------------

Synthesis now met 6.67 ns by its estimate at both levels, and the flow with release 2.0's settings closed
both levels at the first pass. The ECO stage resized two hold cells in the partition and changed nothing
at the top.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off, worst of all modes and corners)
     - R49, 2.0 layout at 6.666 ns
     - R51 partition
     - R51 top
   * - setup slack
     - -0.335 ns (partition), +0.002 ns (top)
     - +0.452 ns
     - +0.560 ns
   * - hold slack
     - +0.055 ns, +0.096 ns
     - +0.056 ns
     - +0.095 ns
   * - flat setup and hold across both levels
     - -0.335 ns, +0.054 ns
     -
     - +0.451 ns, +0.052 ns
   * - power on the workload, typical corner
     - 12.56 mW, 65.48 mW in all (at 137.5 MHz)
     - 14.16 mW
     - 72.16 mW in all
   * - placed cells
     - 25,616, 8,567
     - 25,613
     - 8,356, 110,808 in all

The sign-off verdicts::

  SIGNOFF PASS track_partition_150: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS write_formatter_150: 31 passed; not applicable: rebuilt, faults, record

``record`` had no row to compare, and both runs wrote their figures to ``runs/signoff.csv``. The flat
check gives an insertion delay of 3.73 ns on write clock A, a skew of 0.335 ns in the host-clock domain and
0.264 ns in the write-clock domain, and 0.056 ns across the 16 tracks' output registers. IR drop is 0.081%
in the partition and 0.185% at the top.

Power rose by 10.2% for 9.1% more write-clock edges. The partition's share rose from 12.56 to 14.16 mW. It
also carries 288 more registers for the re-slot stage.

The project's checks of release 3.0 (``make grade-150-checks handoff-3.0``) passed: four-state reset on the
RTL and the netlists, scan shift through every chain of both levels (5 chains in a partition, longest 925),
flat timing, utilization (52.3% at the floorplan), cell count and the hand-off timing check. The 3.0 bench
and the locked bench both pass on the 3.0 RTL and netlists (the testbench notes, Revision 3.0).

An unplanned run
----------------

A dry run of ``make signoff`` (``make -n``) still runs the lines that call make, and it started the
sign-off command at every level on the build as it stood, beside R51's partition run. The command refused
the second run of the partition's folder, so R51 stands as it was. The unplanned runs of the 1.0 and 2.0
levels, with the band files now sourcing the speed grade's file, gave SIGNOFF PASS at four levels, each
within 2% of its recorded figures. The ECO top's run was stopped before its end.

Not checked here
----------------

* The layouts of releases 1.0 to 2.0 were not rebuilt in R51. The clean release run rebuilds every level
  and holds them to the digests of R47.
* Power and IR rest on the SRAM's typical view, and metal density and the SRAMs' insides are not checked,
  as in release 2.0.
