First project checks on routed layouts, and scan order at the clock mux
=======================================================================

Run R6 ran the project's own checks on the routed layouts of R4 (partition) and R5 (top): flat timing
across the hierarchy in both bands at the slow and fast corners, utilization, the four-state reset
simulation on RTL and netlists, and the scan shift simulation at both levels.

What failed
-----------

The scan shift simulation of the top::

  chain 22 of 5 flip-flops: 500 of 1049 bits wrong, as a chain of 4
  chain 23 of 5 flip-flops: 538 of 1049 bits wrong, as a chain of 4
  SCAN SHIFT FAIL: 2 of 25 chains wrong, 0 without a length, write_formatter

Chains 22 and 23 run on the two source clocks of the glitch-free mux. Each holds four rising-edge
registers and the falling-edge enable register of its side (``u_clock_mux.enable_a``,
``u_clock_mux.enable_b``), and the stitch had put the falling-edge register last. A falling-edge register
takes its bit half a cycle after the rising edge that shifted its predecessor, so it takes the new bit
and the chain shifts as a chain of 4.

Fix. The scan stitch puts falling-edge flip-flops at the head of their tree's first chain, ahead of the
rising-edge ones, and still needs no lockup latch. The stitch report of R18 starts chains 22 and 23 with
``u_clock_mux.enable_a`` and ``u_clock_mux.enable_b``.

The other checks passed:

::

  RESET STATE PASS: 0 unknown control outputs in 2400 samples, forwarded clocks running, seed 1
  SCAN SHIFT PASS: 5 chains of 3942 flip-flops in all, at least 128 bits compared at each scan_out, track_partition
  UTILIZATION PASS track_partition floorplan: 52.6% ... the specification's 53% at the start
  UTILIZATION PASS track_partition final: 61.9% (23799 cells of 445477 um2 and 4 macros ...)
  UTILIZATION PASS write_formatter final: 87.9% (8896 cells of 150833 um2 ...)

Flat timing, R6
---------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Insertion, write clock
     - Insertion, host clock
     - Skew, write / host
     - Skew across the 224 output registers
   * - band A, slow
     - +0.741 ns
     - +0.262 ns
     - 3.456 ns
     - 2.726 ns
     - 0.460 / 0.478 ns
     - 0.040 ns
   * - band A, fast
     - +1.687 ns
     - +0.096 ns
     - 1.476 ns
     - 1.162 ns
     - 0.191 / 0.168 ns
     - 0.020 ns
   * - band B, slow
     - +1.889 ns
     - +0.262 ns
     - 3.420 ns
     - 2.726 ns
     - 0.460 / 0.478 ns
     - 0.040 ns
   * - band B, fast
     - +2.962 ns
     - +0.096 ns
     - 1.462 ns
     - 1.162 ns
     - 0.191 / 0.168 ns
     - 0.020 ns

The limits are 5.1 ns of insertion, 0.7 ns of skew within a domain and 0.5 ns across the output registers
of all 16 tracks. Insertion is counted from the top's clock pin to the flip-flop or SRAM.

Not checked: the scan shift simulation has not been run again since the stitch was changed, and the
flat timing, reset and utilization checks have not been run on the layouts of R15 or R18.
