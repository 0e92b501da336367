Gate-level simulation from a random start
=========================================

Runs: R17 (the partition's second whole sign-off), R20 (its third). The bench passed on RTL, but the
sign-off command's gate-level simulation, which runs every bench run on the partition's synthesized and
final netlists from three random starts and from all ones, failed.

R17 gave 4 of 20 items. Seeds 1 and 2 failed, all ones and seed 3 passed::

  fail synth/test=configuration,seed=1: BENCH ERROR 12884.9 ns: STATUS after reset: read 00001200, expected 00000000
  fail synth/test=band_switch,seed=1: BENCH ERROR 12484.9 ns: change_failed set
  fail synth/test=workload,seed=1: BENCH ERROR 28796.9 ns: 1 answers on m_axis that no read asked for

Cause. The simulator clears an asynchronous register only on a falling edge of its reset. Both resets
clear the glitch-free mux's enables, so the muxed write clock stops while they are asserted. A write-domain
reset synchronizer that started at 0 behind that stopped clock gave the sequencer no reset edge, and its
random event toggles reached the host, whose ends had already left reset, as a stop and a failed switch.
Silicon clears these registers by level, so no RTL change follows. A first change to the bench, releasing
the resets for 60 ns before asserting them, made it worse (0 of 20): the design ran from its random state
and put words on the return stream that the bench took as answers to its first reads.

Fix. The bench now powers up with two reset pulses of the specified minimum length (30 ns). The first lets
the watchdog and the mux leave reset so that the write clock runs, and the second then reaches every
register. Observation starts with the second pulse.

.. list-table::
   :header-rows: 1

   * - Run
     - Gate-level items, partition
     - Gate-level items, top
   * - R17
     - 4 of 20
     - not run
   * - R20
     - 20 of 20
     - 20 of 20

Not checked. A single reset pulse from a random state is judged by the four-state reset simulation
(``tests/reset_state_tb.sv``), not by the gate-level runs.
