First route of the partition and timing on extracted parasitics
===============================================================

Run R2 took ``track_partition`` from synthesis through clock tree, routing, antenna repair, fill and GDS
for the first time, with ``PRECOMP_ENTRIES`` set to 64 for synthesis (the RTL default was still 32). The
final stage extracts parasitics and reports setup and hold at the slow and fast corners in one session.

What failed
-----------

The first final report read a hold WNS of -0.515 ns, although hold had been repaired after the clock
tree and again after global routing.

Cause. ``extract_parasitics`` without ``-for_timing`` writes the parasitics but leaves the timer on no
parasitics at all, because the router keeps its placement estimates until ``read_spef``. The final
figures were therefore timed on pin loads alone, which makes every path faster than it is.

Fix. ``flow/final.tcl`` extracts with ``-for_timing``, so the final report is timed on the extracted
parasitics of the routed layout.

A second fault showed on the way. At 64 entries the comparison ``entry_index < 6'(PRECOMP_ENTRIES)``
in ``rtl/track_registers.sv`` truncated 64 to 0, so every table write enable was constant 0 and synthesis
left 5,120 endpoints behind clock gates that never opened. The comparison is now 7 bits wide.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the fix (R2, first report)
     - After (R2, final)
   * - Setup WNS, slow
     - not read
     - +0.969 ns
   * - TNS
     - not read
     - 0
   * - Hold WNS
     - -0.515 ns
     - +0.047 ns
   * - Router DRC, antenna
     - same layout
     - 0, 0
   * - Cells, cell area
     - same layout
     - 23,788, 441,126 um2
   * - Utilization
     - same layout
     - 61.4%

Global routing left 260 gcell edges over the adjusted capacity, all of them with free tracks, and no
overflow.

Not checked in this run: the sign-off command, scan shift, and the partition's views for the top.
