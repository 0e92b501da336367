Metal5 straps in the partition's core
=====================================

Run R31 rebuilt the partition with Metal5 straps in its core (``9a377b3``) and ran the sign-off
command's ir, grid and slack checks on it, first on the layout of R24's flow and then with the capture
trees of R29.

Before, the core's Metal1 rails joined the TopMetal1 straps through via stacks, and Metal5 lay only over
the SRAMs, although the plan and the specification put the grid on Metal5 and TopMetal1. Metal5 runs
east to west here, as the rails do, so a strap over a rail collects only that rail and blocks its stacks.
Straps laid over the rails stopped the grid generator::

  [ERROR PDN-0179] Unable to repair all channels

and Metal5 on every rail, joined to Metal1, left 294 rails cut off (PDN-0251). The straps therefore lie
between rails, 1.0 um wide at 151.2 um for each net, and join the TopMetal1 straps at every crossing.
The plan (Power) derives the widths and pitches.

.. list-table::
   :header-rows: 1

   * - Figure
     - R24
     - R31, flow of R24
     - R31, with the capture trees
   * - static drop, VDD
     - 1.013 mV (0.084%)
     - 0.964 mV (0.080%)
     - 0.966 mV (0.081%)
   * - static drop, VSS
     - n/r
     - 0.960 mV (0.080%)
     - 1.02 mV (0.085%)
   * - crowded gcell edges at global route
     - 300
     - 351, all with free tracks
     - 308, all with free tracks
   * - flow's setup and hold after extraction
     - +0.876, +0.043 ns
     - +0.878, +0.042 ns
     - +1.064, +0.057 ns
   * - detailed-route violations
     - 0
     - 0
     - 0

The grid check passed in both runs, and placement, macros, routing, antenna, electrical, DRC and LVS
passed on the first. Hold at the SRAM and table inputs at the fast corner moved by tens of picoseconds
with each of these small layout changes, one way or the other, which the ECO stage of record 021 then
repairs at the sign-off extraction.

The drop and the power rest on the SRAM's typical view only, so both are estimates.
