ECO 1: UNDERFLOW_TRACKS on the routed top of release 1.0
=========================================================

Revision 1.1 adds the global register ``UNDERFLOW_TRACKS`` (the plan, Revision 1.1). It was carried out
as a functional ECO on the routed top of release 1.0, with the 1.0 RTL and scripts untouched: the RTL and
testbench changes are the patches in ``eco/underflow_tracks``, and the layout work is
``flow/functional_eco.tcl`` followed by the flow's own ECO and final stages (the plan, Release 1.1 ECO).
Run R40 is the sign-off command on the ECO top of the working build, which gave SIGNOFF PASS. Run R42 is
``make signoff`` from a clean checkout, which rebuilt release 1.0 and then the ECO. An earlier such run,
R41, gave SIGNOFF PASS at all three and the same layouts, and failed one bad input only: the utilization
check's case copies the project to rebuild a floorplan, and the copy lacked ``eco/``, which the Makefile
now includes. R42, at ``8b4ca82``, passed everything in 47 minutes and rebuilt the same DEF and GDS of all
three layouts as R38 and R41. The figures below are R42's, equal to R40's on the same layout::

  SIGNOFF PASS track_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS write_formatter: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS write_formatter_eco1: 32 passed; not applicable: rebuilt, faults
  PASS  frozen       5 of 5 items passed, 57 s
  PASS  equiv        6 of 6 items passed, 38 s
  PASS  goals        5 of 5 items passed, 0 s

Size of the change
------------------

Synthesis of the patched RTL gave 4,819 cells against 4,623 for 1.0, with the same names for every
register of 1.0. The patch found between the two netlists holds 296 cells, 55 of them flip-flops, and
reconnects the D pins of the 16 read registers ``read_value_q[2][15:0]``::

  added 296 cells (55 registers), 16 pins reconnected, 0 output ports changed

Synthesis had rebuilt the read multiplexer of bits 15 to 0, so its 85 old cells were left unread and
removed. The layout stage reported::

  functional eco: buffers that keep new loads off released logic: 44
  functional eco: cells added by the patch: 340, of which 55 flip-flops
  functional eco: cells left unread and removed: 85
  functional eco: scan: 35 flip-flops at the head of chain 24, now 376 long
  functional eco: scan: 20 flip-flops at the head of chain 21, now 540 long
  functional eco: cells that repair added to the new paths: 62
  functional eco: released cells moved: 0
  functional eco: largest move of a new cell from its estimate: 164.0 um

The flow's ECO stage then added 19 hold buffers for the shift paths of the new flip-flops, and its
legalizer moved one released repair buffer (``rebuffer464``) to make room for them. The sign-off
command's ``[frozen]`` check counts, against the released routed top:

.. list-table::
   :header-rows: 1

   * - Figure
     - R40
     - Goal
   * - ``cells_added``
     - 421
     - at most 450
   * - ``cells_removed``
     - 85
     -
   * - ``cells_resized``
     - 0
     -
   * - ``cells_moved``
     - 1
     - at most 10
   * - ``nets_rerouted``
     - 1,523
     - at most 2,000

The goals are derived in the plan (Release 1.1 ECO). Pins, pin order, outline and the placement of every
other released cell are unchanged. The 85 removed cells and ``rebuffer464`` are the frozen table's
exceptions.

What failed on the way
----------------------

* The first patch matched nets by random-pattern signature alone. Sign-off's equivalence check failed on
  the next state of all 16 bits of ``UNDERFLOW_TRACKS``. A net that differs from another only under a
  rare decode (a write to one global address) shares its signature over 4,096 patterns, and some new
  loads had joined nets at pins that repair had swapped. Nets that read up to 16 leaves are now compared by
  whole truth tables, wider ones on two more sets of 65,536 biased patterns, and a load joins a branch
  only where that branch traces back through buffers to the net's own driver. Equivalence then passed at
  both the synthesized and the RTL level.
* The new cells at first joined the released gates' nets directly, and a long wire on a net of the
  sequencer's next-state logic took band A's slow setup to -4.1 ns before repair and 0.06 ns after it.
  Loads on released gates now go behind one buffer beside the gate, each new cell is placed where the nets
  that it joins already run, and the new logic is repaired at the slow corner with every released cell and
  net held, before routing. The flow's ECO stage then found no setup or electrical work to do.
* A patch that named every cycle of a stall in its collect enable was reviewed before layout (design
  review V2) and changed to the stall's first cycle.

Timing before and after
-----------------------

The sign-off command's worst slack in each mode and corner, on the released top (run R38, the same
layout as R34) and on the ECO top (R40), in ns:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 1.0
     - Setup 1.1
     - Hold 1.0
     - Hold 1.1
   * - ``band_a`` slow
     - +0.705
     - +0.269
     - +0.422
     - +0.391
   * - ``band_a`` typical
     - +1.413
     - +1.413
     - +0.242
     - +0.233
   * - ``band_a`` fast
     - +1.543
     - +1.543
     - +0.133
     - +0.134
   * - ``band_b`` slow
     - +1.392
     - +0.269
     - +0.422
     - +0.391
   * - ``band_b`` typical
     - +2.217
     - +2.214
     - +0.242
     - +0.233
   * - ``band_b`` fast
     - +2.659
     - +2.658
     - +0.133
     - +0.134
   * - ``scan_shift`` slow
     - +14.228
     - +14.225
     - +0.320
     - +0.321
   * - ``scan_shift`` typical
     - +14.622
     - +14.619
     - +0.215
     - +0.215
   * - ``scan_shift`` fast
     - +14.829
     - +14.824
     - +0.133
     - +0.091

The worst setup path of 1.1 is new: from ``stopping`` through the parser's acceptance of a global write
to the clear of ``UNDERFLOW_TRACKS[5]`` on the host clock, +0.269 ns, which is the same in both bands.
The next is the sequencer's stall condition into ``pending``, +0.391 ns. The new cells sit up to 164 um
from their first estimate, since the spine's free sites near the host registers are few, and the repair
of the new paths aimed at 0.6 ns on estimated wires. The worst hold of 1.1 is a shift path into the new
flip-flops of chain 21 at the fast corner.

Other figures of R40: power 80.26 mW (79.69 mW for 1.0), static drop 0.198% on the top's worst rail
(0.166%), placed cells at the top 8,481 (8,145), cell area 155,585 um2 (149,525 um2). DRC and LVS are
clean, and the bench, its coverage and mutants, gate-level simulation of the synthesized and final
netlists, crossings and structure pass on the patched RTL.

The project's own checks on release 1.1 (R42, ``make eco1-checks``) passed: the four-state reset
simulation on the patched RTL and netlists, the scan shift through all 25 chains (17,214 flip-flops), flat
timing in all three modes (setup +0.268 ns, hold +0.008 ns at a PHY slot port in scan shift, against
+0.705 and +0.011 ns for 1.0), write-clock insertion 3.617 ns and skew 0.425 ns slow and 0.271 ns fast,
track skew 0.079 ns, utilization, the cell count (8,481 at the top, 115,837 in all), and the hand-off
timed port by port against sign-off.

CI (``.ci/run`` on a clean clone of ``8b4ca82`` with an empty home) passed its 11 steps in 11 minutes,
with the bench, coverage and mutants of the patched sources among them.

Not checked
-----------

* A track collected in the same write cycle as a send is lost by a variant of the RTL that no bench run
  catches (the testbench notes, Revision 1.1).
* The new cells were not placed by a placer that weighs timing, only by the mean place of the nets that
  they join.
