Whole sign-off runs of the partition
====================================

Runs R14 and R17 ran every check of the sign-off command on ``track_partition``, in all three modes, from
its routed database. R14 ran on the layout of R12 and R17 on the layout of R15. R18 rebuilt the
partition after the fix below and ran ``parasitics``, ``power`` and ``ir`` on it.

R14
---

::

  ERROR bench        0 of 1 items passed
          error run: the bench does not build: %Error: tb/write_formatter_tb.sv:9:3: Reference to
          'formatter_bench' before declaration (IEEE 1800-2023 6.18)
  FAIL  structure    4 of 6 items passed
          fail constant_output: 27 constant outputs not listed under [[allow]] ...: cfg_rdata[10], ...
          fail unread_input: 27 unread inputs not listed under [[allow]] ...: cfg_wdata[10], ...
  FAIL  crossings    7 of 8 items passed
          fail synchroniser/g_track*.u_write.write_gray_q: g_track*.u_write.write_count_q[8],
          g_track*.u_read.read_count_q[8]: matches no crossing that an earlier entry has not taken
  FAIL  parasitics   0 of 3 items passed
          fail slow_1p08V_125C: 27 of 23946 loaded nets have no or partial parasitics (unrouted or open?):
          cfg_rdata[10]_tied, cfg_rdata[11]_tied, ...
  SIGNOFF FAIL track_partition (not signed off): 19 passed; failed: bench, coverage, mutants, gatesim,
          structure, crossings, power, ir, parasitics, record

The bench did not build, so coverage, mutants, gate-level simulation and the activity for power could
not run either. DRC (612 s), LVS, routing, antenna, slack, electrical, clocks, sdc, equivalence and rtl
passed. Before R17 the bench was fixed, the constant ``cfg_rdata[31:5]`` outputs and the unread
``cfg_wdata[31:5]`` inputs were listed under ``[[allow]]`` with their reason (record 007), and the
FIFO pointers' crossing entry was cut down to the Gray-coded registers, because the names of the binary
counts' top bits matched no crossing of their own.

R17
---

::

  PASS  bench        14 of 14 items passed, 29 s
  PASS  coverage     3 of 3 items passed, 29 s
  PASS  mutants      2 of 2 items passed, 100 s
  FAIL  parasitics   0 of 3 items passed
          fail slow_1p08V_125C: 27 of 27025 loaded nets have no or partial parasitics (unrouted or open?):
          cfg_rdata[10]_tied, ...
  FAIL  gatesim      4 of 20 items passed
          fail synth/test=configuration,seed=1: ... BENCH ERROR 12884.9 ns: STATUS after reset:
          read 00001200, expected 00000000
          fail synth/test=workload,seed=1: ... running or stopping still set at stop_done (1209)
          fail synth/test=band_switch,seed=1: ... change_failed set
  ERROR power        0 of 1 items passed
          error run: the parasitics do not fit the layout (instance cfg_rdata\[10\]_tie:L_LO not found)
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for track_partition: run once with --record, and commit it
  SIGNOFF FAIL track_partition (not signed off): 24 passed; failed: gatesim, power, ir, parasitics, record

The bench passed on RTL, coverage reached 100% of lines (257) and branches (78), and 29 of 30 mutants
were caught, with every control mutant (20 of 20).

Cause of the parasitics and power failures. Each tied output of record 007 had its own tie cell, named
after the port with escaped brackets (``cfg_rdata\[10\]_tie``). The brackets did not survive into the
extracted parasitics, so 27 nets read as unannotated, and the power run could not find the cells.

Fix. The flow names the partition's own tie cells without brackets. R18 rebuilt both levels with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - R14
     - R17
     - R18
   * - Nets without parasitics
     - 27 of 23,946
     - 27 of 27,025
     - 0 of 27,025
   * - Setup / hold slack, all modes and corners
     - +1.124 / +0.059 ns
     - +0.687 / +0.009 ns
     - not run
   * - Power, band A workload, typical corner
     - not run
     - not run
     - 16.17 mW
   * - Static IR drop, VDD / VSS
     - not run
     - not run
     - 0.084% (1.01 mV) / 0.078% (0.94 mV), limit 1.5%
   * - DRC, LVS
     - PASS, PASS
     - PASS, PASS
     - not run
   * - Checks passed
     - 19
     - 24
     - 3 of 3 run

In R17 the worst setup path was ``cfg_address[4]`` to ``u_registers.read_value_q[1]`` (band A, slow) and
the worst hold path ``cfg_address[5]`` to a table entry's D pin (scan shift, fast). The surviving mutant
is ``current_valid_q`` stuck at 1 in ``rtl/elastic_fifo_read.sv`` line 68, and the bench needs a test
that tells it apart.

Open after these runs:

- Gate-level simulation fails on both the synthesized and the final netlists in 8 of 10 tests. The
  ``resets`` and ``reset_sweep`` tests pass. It has not been diagnosed yet. The bench that R17 used was
  not the committed one.
- The sign-off record ``runs/signoff.csv`` has no row yet, because no run has used ``--record``.
- The SRAM is a black box in DRC and LVS, and DRC density was not checked. Power and IR drop rest on the
  SRAM's Liberty power figures and on an activity without cell delays, so glitch power is left out.
