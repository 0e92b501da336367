Hand-off timing against sign-off, port by port
==============================================

The 1.0 hand-off counted the port budgets from the mean clock arrival on the router's parasitics, and
shipped the router's extraction. Sign-off counts a budget from the committed constraints' reference
register, at its late arrival on setup paths and its early arrival on hold paths, with no clock
pessimism removed, and times its own extraction. Run R39 took the build of R34, found the cause of each
part of the difference, and changed the hand-off and its check. Nothing upstream was rebuilt.

For ``host_clk`` at the top, sign-off's reference register arrives at 2.6424 ns early and 2.9216 ns late.
The 1.0 files used 2.7730 ns, the mean in the router's session. That made input setup 0.1486 ns kinder
and input hold 0.1306 ns kinder than sign-off, and outputs 0.13 to 0.15 ns more pessimistic. The router's
extraction added up to 0.017 ns on the worst setup path, and up to 0.064 ns at single ports. The old check
compared only the worst port of each kind, within half the arrival spread plus 0.1 ns (0.239 ns here), so
it passed a hand-off that timed ``s_axis_tdata[42]`` 0.174 ns kinder than sign-off.

The hand-off now ships sign-off's own extraction of each corner, and writes each ``-max`` budget from the
late and each ``-min`` budget from the early arrival at sign-off's reference register, rounded to 0.1 ps
in the harsher direction. ``make check-handoff`` first re-times sign-off's netlist, parasitics and
constraints in the plain timer, which matched sign-off's table at all 8,270 endpoints of the top and
23,825 of the partition. It then fails on any port more than 1 ps kinder or 50 ps more pessimistic than
that::

  HANDOFF REFERENCE PASS write_formatter band_a slow: 8270 endpoint slacks within 0.000000 ns of the sign-off run's, 665 port slacks
  HANDOFF TIMING PASS write_formatter band_a slow: 665 port checks in 31 groups
  HANDOFF TIMING FAIL write_formatter band_a slow: kinder than sign-off by more than 0.001 ns at 1 of 665 port checks, the most at s_axis_tvalid input setup (0.0049 ns)

The last line is the new bad input, one port made 4.9 ps kinder, which the old rule passed. A second new
bad input makes one port 60.1 ps more pessimistic and fails too.

.. list-table::
   :header-rows: 1

   * - Top, band_a, slow corner
     - Sign-off
     - Hand-off before
     - Hand-off after
   * - input setup, worst port
     - +1.534 ns
     - +1.700 ns
     - +1.534 ns
   * - input hold, worst port
     - +0.648 ns
     - +0.781 ns
     - +0.648 ns
   * - most kinder port, top and partition
     -
     - 0.174, 0.118 ns
     - none

Across 9,528 port checks of both levels no port is kinder, and none is more than 0.1 ps more
pessimistic. A cold ``check-handoff`` now takes about 9 minutes instead of 4, for the reference sessions.
