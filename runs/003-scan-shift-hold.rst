Hold in scan shift and the shift_hold stage
===========================================

Runs R3 and R4 ran the sign-off command's ``slack`` and ``electrical`` checks on the routed partition.

What failed
-----------

R3, on the layout of R2, failed two checks:

- ``slack``: hold in scan shift at the fast corner, -0.0153 ns on 7 of 8,572 endpoints, from
  ``read_gray_q`` to ``u_read_pointer_sync.stage1_q``
- ``electrical``: ``port_buffers``, no buffer on ``scan_in[0..4]``

Cause. The crossing paths into the pointer synchronizers are false for hold in both bands, so hold repair
in the band session never padded them. In scan shift the host and write trees both carry ``scan_clk``,
and the same paths become ordinary same-clock paths with a hold check. The scan inputs had no port buffer
because ``buffer_ports`` skips inputs that are constant under case analysis, and the band constraints
hold ``scan_in`` at 0.

Fix. A new stage, ``shift_hold``, runs after the clock tree with the ``scan_shift`` constraints alone in a
session of its own and calls ``repair_timing -hold``. The band session also releases ``scan_en`` and
``scan_in`` behind the tree, so shift paths (Q to SCD) get hold repair there too.

R4, after ``shift_hold`` with a margin of 0.05 ns, still failed ``slack``: hold in scan shift at the fast
corner, -0.0139 ns on 1 endpoint, from ``in_data[15]`` to the SRAM's ``A_DIN[15]``.

The SRAM's own hold requirement at the fast corner is 0.33 ns, more than the margin covered. The shift
hold margin was raised to 0.1 ns, the figure that the band sessions use.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R3 (no shift_hold)
     - R4 (shift_hold, 0.05 ns)
     - After the 0.1 ns margin (R8)
   * - Hold WNS, scan_shift, fast
     - -0.0153 ns
     - -0.0139 ns
     - +0.013 ns, worst of all modes (slack PASS)
   * - Endpoints failing hold
     - 7
     - 1
     - 0
   * - ``electrical``
     - FAIL (port_buffers)
     - PASS
     - FAIL (port_buffers again, see record 007)

Not checked in these runs: the other sign-off checks.
