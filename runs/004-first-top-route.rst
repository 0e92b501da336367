First route of the top and the spine's clock lag
================================================

Run R5 took ``write_formatter`` to GDS for the first time, with the partition seen through the abstract
and timing views written from the layout of R4.

The host and write clocks each leave one root cell in the spine and reach the four partitions through a
trunk of root, repeater and tap, with two equal branches per tap. The branch trees match each partition's
stage registers to that partition's own insertion delay, which clock tree synthesis reported as up to
1.43 ns on the host clock and 1.25 ns on the write clock.

What failed
-----------

The spine's own registers (parser, sequencer, watchdog) were clocked about 1.0 ns ahead of the
partition stage registers that they exchange data with, and setup WNS at the clock tree stage was
+0.216 ns.

Fix. Two delay cells ahead of the spine's tree bring the spine registers to within 0.04 ns of the mean
arrival at the stages.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Spine tree alone
     - Two delay cells (R5)
   * - Spine registers against the stages' mean
     - about 1.0 ns early
     - within 0.04 ns
   * - Setup WNS at the clock tree stage
     - +0.216 ns
     - +1.019 ns
   * - Final setup WNS, extracted
     - not routed
     - +0.741 ns
   * - Final TNS, hold WNS
     - not routed
     - 0, +0.148 ns
   * - Router DRC, antenna
     - not routed
     - 0, 0
   * - Cells
     - not routed
     - 8,896, of them 1,000 antenna diodes on partition pins

Core utilization was 87.9% counting the partitions. Record 005 gives the project's own checks on this
layout, and record 008 the finer matching that followed.

Not checked in this run: the sign-off command at the top, and any check of the partition views' reset
pins (record 006).
