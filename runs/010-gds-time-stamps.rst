GDS time stamps and the top's DRC and LVS
=========================================

Run R15 rebuilt both levels on the RTL that keeps the table entries as enabled flip-flops, with one
clock gate per track and band instead of one per entry. The partition grew from 23,704 to 26,780 cells,
and its outline to 1249.92 x 1107.54 um (east zone 507 um, middle zone 300 um, the plan's figures).

What failed
-----------

A DRC and LVS run of the top, started on the layouts of R13, ran the partition flat: after 36 minutes it
was still in the extra rules, and it was stopped. The sign-off command checks a hardened level inside
the top only when it finds that level's own passing run on the same GDS file. The partition's GDS had been
streamed again after its own DRC and LVS, with new time stamps in its header and structures, so the
file no longer matched, and the top's run took the partition as unchecked layout.

Fix. ``flow/gds.py`` writes no time stamps. The same layout now gives the same file, which we checked by
streaming it twice and comparing the sha256 sums. The top's DRC and LVS then matched the partition to its
own run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (R13)
     - After (R15, R16)
   * - Two streams of one layout
     - different files
     - equal sha256
   * - Top DRC and LVS
     - partition checked flat, stopped after 36 min
     - PASS (R16), partition matched to its own run

Figures of R15 from the flow, extracted: partition WNS +0.876 ns, TNS 0, hold +0.043 ns, 26,780 cells,
462,661 um2 of cells, utilization 61.2%, router DRC 0, antenna 0. Top WNS +0.884 ns, TNS 0, hold
+0.137 ns, 7,691 cells, 143,726 um2, 87.8% counting the partitions, router DRC 0, antenna 0.

Not checked: DRC density at either level (the sign-off deck notes that it was not checked).
