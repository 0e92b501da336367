The scan clock into the clock mux's own registers
=================================================

Run R9 ran the sign-off command's ``clocks`` check at the top for the first time.

What failed
-----------

::

  fail port_skew/scan_shift/slow_1p08V_125C/scan_clk: 1.8595 ns (at most 1.2),
    u_clock_mux.u_select_sync_a.stage1_q$_DFF_PN0_/CLK at 0.9254, mean 2.785;
    4 of 184 port registers over

Cause. In scan shift the glitch-free mux's own registers (the select synchronizers and the enables of
both sides) take the scan clock through the two source test muxes, which sit ahead of the trunks. The
other registers take it through the trunks and the branch trees. The scan ports' budgets count from the
mean arrival, so the mux registers ran about 1.86 ns early against a limit of 1.2 ns.

Fix. The top's ``shift_hold`` hook puts delay cells on the scan clock ahead of the ``A1`` inputs of the
two source test muxes. The bands never use that input, so the delay costs nothing in band A or band B.
The first fix used three coarse cells (``sg13g2_dlygate4sd3_1``). From R13 on, the flow adds delay cells
one at a time inside a trial that it undoes when the lag does not improve, coarse cells first and then
``sg13g2_dlygate4sd1_1``. The same procedure now sets the spine's lag behind the stages on both clocks
(record 004).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (R9)
     - Coarse cells only (R10, R13)
     - One at a time (R13)
   * - Mux registers against the mean, shift
     - 1.86 ns early
     - 0.16 ns (R10, flow estimate), 0.203 ns (R13)
     - 0.039 ns early (4 cells)
   * - Spine, write clock, against the stages' mean
     - not measured
     - 0.261 ns (R13)
     - -0.140 ns (3 cells)
   * - Spine, host clock, against the stages' mean
     - not measured
     - not measured
     - -0.009 ns (2 cells)
   * - Top ``clocks``
     - FAIL, 4 of 184 over
     - PASS, 15 of 15 (R10)
     - PASS, 15 of 15
   * - Top slack, setup / hold
     - +0.811 / +0.137 ns
     - +0.456 / +0.105 ns (R10)
     - +1.146 / +0.088 ns
   * - Top flow WNS, extracted
     - not recorded
     - +0.832 ns (R13)
     - +1.226 ns

On the layouts of R15 the flow measured the mux registers at -0.202 ns from the mean in shift, and the
spine at -0.028 ns (host) and -0.195 ns (write) from the stages' mean.

Not checked: the flat timing script has not measured the spine's lag on the layouts of R13 or later.
