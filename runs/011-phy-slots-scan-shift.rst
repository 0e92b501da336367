The PHY slots in scan shift at the top
======================================

Run R16 ran sign-off subsets on the layouts of R15. The partition passed every check it ran. The top
failed ``slack``, on a constraint that changed after the layouts were built: from commit ``bc3d162`` the
PHY slot outputs in scan shift were timed with the PHY window's figures (-max 1.6, -min -0.8) against
the scan clock's mean arrival.

What failed
-----------

::

  FAIL  slack        63 of 66 items passed
          fail output_hold/scan_shift/slow_1p08V_125C: -0.90173 ns (at least 0),
          u_partition_2/phy_slot[46] to phy2_slot[46]; 224 of 272 endpoints miss, by 191.6 ns in all
          fail output_hold/scan_shift/typ_1p20V_25C: -0.85947 ns (at least 0), ...
          fail output_hold/scan_shift/fast_1p32V_m40C: -0.84717 ns (at least 0), ...

The slot data leaves the partition at 2.72 ns (write clock at the partition pin 1.53 ns, plus 1.19 ns
clock to output in the partition's view) and reaches the port at 2.88 ns. The reference, the top's mean
arrival in shift (here a host spine register), is at 2.93 ns, so ``-min -0.8`` and the 0.05 ns hold
uncertainty ask the data to stay until 3.78 ns, which a registered output launched by that same edge
cannot do.

Diagnosis. This is not a layout fault. Adding 0.9 ns of delay to 224 outputs would eat the band A window,
in which data may trail the forwarded clock by at most 1.82 ns. In shift the slots carry scan data that
no PHY samples.

Fix. Commit ``26a1dae`` holds the PHY slots in scan shift to the tester's budget of the other scan
outputs, -max 3.6 and -min 0.0 against the scan clock's mean arrival. The band modes keep the PHY window
against the forwarded clocks.

.. list-table::
   :header-rows: 1

   * - Figure at the top
     - Before (R16)
     - After (R19)
   * - Output hold, scan shift, slow
     - -0.902 ns, 224 of 272 endpoints
     - PASS, 0 endpoints
   * - Slack check
     - 63 of 66
     - 66 of 66
   * - Worst setup / hold slack, all modes and corners
     - +0.787 / -0.902 ns
     - +0.814 / +0.080 ns

R19 ran every check of the sign-off command at the top except coverage, mutants and gate-level
simulation, on the layouts of R18.

Not checked: whether the tester strobes the PHY slots as it does the other scan outputs. That is left
to chip integration.
