SRAM capture registers clocked behind B_CLK
===========================================

The SRAM's read path keeps only 0.85 ns in band A at the slow corner (the plan, SRAM read), so the
capture registers behind ``B_DOUT`` must be clocked no earlier than the SRAM's own ``B_CLK``. Runs R11,
R12 and R15 brought this about and kept it through routing.

What failed
-----------

On the layouts before R11, the capture registers of tracks 1 and 2 were clocked up to 0.05 ns ahead of
``B_CLK``. A buffer ahead of the early registers alone did not survive repair and routing.

Fix in R11. After the clock tree the flow finds each SRAM's 32 capture registers from its ``B_DOUT`` nets,
through buffers, takes them off their leaves, and hangs them on a two-level tree of their own
(``buf_8``, then four ``buf_4`` of 8 registers) that starts on the SRAM's own clock net. Leaf buffers
left empty are removed.

R12 then failed the sign-off command's ``clocks`` check::

  fail slew/band_a/typ_1p20V_25C: 154.24 ps (at most 150), g_track[1].u_read.capture_q[15]$_DFF_P_/CLK;
    6 of 3942 pins over

Each ``buf_4`` leaf of 8 registers spanned about 175 um of the SRAM's pin edge, with the buffer at its
first register. Fix: 4 registers a leaf, the buffer at the group's centre, and ``buf_16`` at the root.

R15 found 7 capture registers still on the main tree, because repair had put inverter pairs
(``sg13g2_inv_4``) between ``B_DOUT`` and their D pin. The search now follows the kit's buffers and
inverters alike, and all 128 registers move.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before R11
     - R11 layout
     - R12 layout
     - R15 layout
   * - Capture clock against ``B_CLK``
     - up to 0.05 ns early
     - 0.36 to 0.55 ns behind
     - 0.25 to 0.50 ns behind
     - 0.30 to 0.56 ns behind
   * - Capture registers on their own trees
     - 0 of 128
     - not counted
     - not counted
     - 128 of 128 (121 before the search was widened)
   * - Clock slew, typical corner
     - not recorded
     - 154.24 ps, FAIL (R12)
     - PASS (R13)
     - 137.93 ps, PASS (R17)
   * - Flow WNS / hold, partition
     - not recorded
     - +0.979 / +0.039 ns
     - +1.126 / +0.069 ns
     - +0.876 / +0.043 ns

Sign-off slack on the R12 layout was +1.124 ns setup and +0.059 ns hold. R15 carries the larger RTL of record
010, so its WNS is not comparable with the columns before it.

Not checked: the SRAM is a black box in DRC and LVS, and its timing model is the kit's Liberty at each
corner.
