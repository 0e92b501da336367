Timing constraints
==================

The write formatter is timed at two levels, ``track_partition`` and ``write_formatter``, in three modes
each: ``band_a``, ``band_b`` and ``scan_shift``. Every level and mode has its own SDC under
``constraints/LEVEL/MODE.sdc``. The two band files of a level source one shared file
(``constraints/track_partition/band.sdc`` and ``constraints/write_formatter/crossings.sdc``), so that both
bands carry the same port budgets and exceptions. Paths in these files count from the project's root. Sign-off
reads the layout flat, so the files name ports and leaf pins only, never the pins of a module.

Each file is laid out by clock and interface: clocks and their uncertainty, derates, the mode's case
analysis, port drive and load, then each interface's delays and last the exceptions. Derates are 5% early
and late on cells and nets at both levels and in every mode.

Clocks
------

Clock periods and uncertainties are the specification's. Setup uncertainty is 3% of the period, and hold
uncertainty is 0.05 ns on every clock.

.. list-table::
   :header-rows: 1
   :widths: 20 22 22 18 18

   * - Level
     - Mode
     - Clock and source
     - Period
     - Setup uncertainty
   * - top
     - ``band_a``, ``band_b``
     - ``host_clk`` port
     - 8.0 ns
     - 0.24 ns
   * - top
     - ``band_a``, ``band_b``
     - ``wclk_a`` port
     - 7.272 ns
     - 0.22 ns
   * - top
     - ``band_a``, ``band_b``
     - ``wclk_b`` port
     - 10.0 ns
     - 0.30 ns
   * - top
     - ``band_a`` (``band_b``)
     - ``phy0_fwd_clk`` to ``phy3_fwd_clk``, generated on the ports from ``wclk_a`` (``wclk_b``), inverted
     - 7.272 ns (10.0 ns)
     - 0.22 ns (0.30 ns)
   * - top
     - ``scan_shift``
     - ``scan_clk`` port, and the four forwarded clocks from it
     - 40.0 ns
     - 1.2 ns
   * - partition
     - ``band_a``, ``band_b``
     - ``host_clk`` port
     - 8.0 ns
     - 0.24 ns
   * - partition
     - ``band_a`` (``band_b``)
     - ``wclk`` port, and ``phy_fwd_clk`` generated on its port, inverted
     - 7.272 ns (10.0 ns)
     - 0.22 ns (0.30 ns)
   * - partition
     - ``scan_shift``
     - ``scan_clk`` on both ``host_clk`` and ``wclk``, and ``phy_fwd_clk`` from it
     - 40.0 ns
     - 1.2 ns

Release 3.0 runs ``wclk_a`` at 150 MHz. The band files of both levels first source
``constraints/speed_grade.sdc``, which sets the period of ``wclk_a`` (and of the partition's ``wclk`` and
the forwarded clocks in ``band_a``), its setup uncertainty and the bound on crossings from the environment
variable ``SPEED_GRADE``. Every tool that reads the constraints of a 3.0 level gets ``SPEED_GRADE=150``:
the flow's stages, synthesis, the views, the project's checks and, through each mode's ``vars``, the
sign-off command. Without the variable the files give release 2.0's figures, and any other value stops
the read.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``SPEED_GRADE``
     - Period of ``wclk_a``
     - Setup uncertainty
     - Crossing bound
   * - unset or 137 (releases 1.0 to 2.0)
     - 7.272 ns
     - 0.22 ns
     - 7.0 ns
   * - 150 (release 3.0)
     - 6.666 ns
     - 0.20 ns
     - 6.5 ns

Both source write clocks are defined in both bands, so that the select synchronizer and the falling-edge
enable of each side of the glitch-free mux are timed in either band. No clock groups are used. The muxed
write clock needs no clock of its own, because in each band only one source clock passes the mux.

The forwarded clocks are created only once the clock tree is built, when ``::clock_tree_built`` is 1,
because the tree builder stops where two generated clocks share a pin. Each mode's file has one clock on
each forwarded-clock port, but a file that merged both bands would have two. Until the tree is built the
PHY slots are timed against the falling edge of the write clock, which is where the forwarded clock rises
with ideal clocks. At the top that stand-in allows 1.0 ns of the partition's write-tree insertion (1.2 ns
at the slow corner), which the partition's timing view counts into the slots' clock-to-output and which
the forwarded clock cancels once it exists. Without the allowance the slots led timing-driven placement
(run R30). The flow reads the SDC again after clock tree synthesis with the variable set, as sign-off
does.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Held by case analysis
     - ``band_a``, ``band_b``
     - ``scan_shift``
   * - ``test_mode``
     - 0: the test clock muxes pass the functional clocks, the reset synchronizers are not bypassed
     - 1: every register runs on ``scan_clk``, raw resets pass the synchronizers
   * - ``scan_en``
     - 0: scan flops take their functional input
     - 1: scan flops take their scan input
   * - ``host_rst_n``, ``wclk_rst_n``
     - free
     - 1: the tester holds both resets inactive, since a reset would clear the chains
   * - ``scan_in``
     - 0: scan flops ignore it while ``scan_en`` is low
     - free
   * - top, ``u_clock_mux.u_or`` input of the other side
     - ``B`` held 0 in ``band_a``, ``A`` held 0 in ``band_b``
     - free (the test mux after it selects ``scan_clk``)

The glitch-free mux ends in one OR cell fed by the two clock gates. Holding the other side's OR input low
lets only the band's source clock reach the sequencer and the partitions, while the other side's clock
still reaches that side's synchronizer, enable and clock gate.

West ports
----------

The west ports of the top are timed against ``host_clk`` (against ``scan_clk`` in ``scan_shift``) with the
specification's budgets.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``s_axis_tdata``, ``s_axis_tdest``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``,
       ``m_axis_tready``
     - 0.4, 3.6 ns
     -
   * - ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid``
     -
     - 0.0, 3.6 ns

Every input is driven by ``sg13g2_buf_4``, and every output carries 10 fF (20 fF on the PHY ports).

The delays are given through ``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``. Before the tree it
returns ``-clock host_clk``. Once the tree is built it adds a ``-reference_pin``, the clock pin of the
register whose arrival lies nearest the mean arrival of ``host_clk`` at the top's registers, at every
corner. The 3.6 ns therefore counts from the mean clock arrival at our registers and not from the
``host_clk`` pin. The sign-off timer takes that register's late arrival on a setup path and its early arrival on
a hold path, 0.14 ns either side of its middle for ``host_clk`` at the slow corner, and removes no common
path pessimism against it.

Counted from the pin, the 3.6 ns would leave 8.0 - 3.6 - 0.24 = 4.16 ns for an insertion delay of up to
4.3 ns as well as the flop and the output buffer, and no west output could meet it once the host tree is
built. The budget, however, describes the buffer manager's share of a register-to-register path on one
clock. *Timequest Timing Analyzer for timing Analysis (iv)*, in its section "Set input/output delay",
constrains such a path with the input or output delay alone because it assumes that the delay from the
clock source to the external register equals the delay to the register in the device (its "CLK1 equals
CLK2"). Under that assumption the buffer manager's register sees the same insertion as ours, and the
insertion cancels. Counted from the mean arrival, a west output keeps 4.16 ns for clock-to-output, the
output buffer, the wire to the pin and its own register's offset from the mean, and a west input keeps the
same less the first register's setup. No west register needs to be clocked early.

Two conditions keep the assumption true:

- The port registers stay close to the mean arrival. Sign-off holds every register on a port path to
  within 0.5 ns of its clock's mean at each corner (on a level with macros), so a register clocked 0.6 ns
  early to win time at the pin would fail that check.
- The chip delivers ``host_clk`` to the buffer manager's registers with the insertion delay that our
  Liberty view gives, within the chip's own skew budget. This is the chip's part, and the integration
  notes state it.

Forwarded clocks and the PHY window
-----------------------------------

Each partition's forwarded clock is its write clock inverted by one cell at the east edge. It is defined
as a generated clock on the output port (``phyK_fwd_clk`` at the top, ``phy_fwd_clk`` in the partition)
with ``-invert``, so its rising edge follows the falling edge of the write clock. The slots are timed
against that clock at the pin with ``set_output_delay -max 1.6 -min -0.8``: data must be valid from
1.6 ns before to 0.8 ns after each rising edge.

With d the slot's delay less the forwarded clock's, both from the write clock, setup needs
d <= T/2 - 1.6 - setup uncertainty and hold needs d >= 0.8 - T/2 + hold uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Band
     - T/2
     - Data may trail the clock by
     - Data may lead the clock by
   * - A
     - 3.636 ns
     - 3.636 - 1.6 - 0.22 = 1.82 ns
     - 3.636 - 0.8 - 0.05 = 2.79 ns
   * - B
     - 5.0 ns
     - 5.0 - 1.6 - 0.30 = 3.10 ns
     - 5.0 - 0.8 - 0.05 = 4.15 ns

Between the partition's pins and the top's, the slots and the forwarded clock each pass a port buffer and
a short wire in the east strip. We keep 0.2 ns on each side for the mismatch of those two paths, so the
partition is timed with ``-max 1.8 -min -1.0``. In band A the partition's slots may then trail by 1.62 ns
and lead by 2.59 ns. Flat timing across the hierarchy checks the sum.

Partition ports
---------------

The partition's port budgets are derived from the top's register stage on the other side of each port and
from the wiring between them. Every partition port except the clocks, resets, test ports and PHY ports
meets a register at the top with no logic between:

- The host buses (``in_*``, ``cfg_*``) meet ``partition_stage``, whose registers stand at the partition's
  west edge, within about 200 um of the pins, the channel included.
- The broadcast (``seq_ratio``, ``seq_band``, ``seq_run``) and the run status (``track_primed``,
  ``track_low``) meet ``sequencer_stage`` in the spine. We allow for that stage at the spine's middle, up to
  about 1.8 mm of buffered wire from the outer partitions' pins.

Like the west ports, these budgets count from the mean clock arrival at the partition's own registers. The
top balances its stage registers to that arrival (trunk tap plus the partition's own insertion). We allow
0.35 ns, half the 0.7 ns skew limit within a domain, for the difference between the two levels.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Share of the top, slow corner
     - Host buses
     - Broadcast and run status
   * - Clock-to-output of the top's register (scan flop, loaded)
     - 0.45 ns
     - 0.45 ns
   * - Wire and buffers to the partition pin (estimate)
     - 0.30 ns
     - 0.90 ns
   * - Arrival difference between the levels
     - 0.35 ns
     - 0.35 ns
   * - Inputs: the three above, against the input budget
     - 1.10 of 2.0 ns
     - 1.70 of 3.0 ns
   * - Outputs: wire, setup of the top's register (0.40 ns) and arrival difference, against the output
       budget
     - 1.05 of 2.0 ns
     - 1.65 of 3.0 ns

The minimum delays drop the top's clock-to-output (0.12 ns at the fast corner) as margin and keep only the
arrival difference, so inputs may change 0.35 ns before the partition's mean arrival and outputs must hold
0.35 ns after it. The partition keeps 8.0 - 2.0 - 0.24 = 5.76 ns on its host ports and
7.272 - 3.0 - 0.22 = 4.05 ns on its write-clock ports in band A (6.70 ns in band B).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Partition ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``in_valid``, ``in_track``, ``in_data``, ``cfg_valid``, ``cfg_write``, ``cfg_track``,
       ``cfg_address``, ``cfg_wdata``
     - ``host_clk``
     - -0.35, 2.0 ns
     -
   * - ``in_ready``, ``cfg_rdata``
     - ``host_clk``
     -
     - -0.35, 2.0 ns
   * - ``seq_ratio``, ``seq_band``, ``seq_run``
     - ``wclk``
     - -0.35, 3.0 ns
     -
   * - ``track_primed``, ``track_low``
     - ``wclk``
     -
     - -0.35, 3.0 ns
   * - ``phy_slot``
     - ``phy_fwd_clk`` at the pin
     -
     - -1.0, 1.8 ns
   * - ``scan_in``, ``scan_out`` (``scan_shift`` only)
     - ``scan_clk``
     - 0.4, 5.0 ns
     - 0.0, 5.0 ns

In ``scan_shift`` the same budgets hold against ``scan_clk``. The partition's scan ports are wired
straight to the top's west scan ports, so their budget is the west budget plus up to 1.4 ns across the
spine. Inputs are driven by ``sg13g2_buf_4`` and outputs carry 20 fF, the wire to the top's first buffer.
The SRAM read path (``B_CLK`` to ``B_DOUT``, 5.15 to 5.57 ns) lies inside the partition and has no budget
at its ports.

Crossings and asynchronous inputs
---------------------------------

Every path between two asynchronous clocks and every path from an asynchronous input keeps a bound of
7.0 ns, the specification's (6.5 ns in release 3.0), with ``set_max_delay -ignore_clock_latency``, and its
hold check is removed with ``set_false_path -hold``. The bound is shorter than every period of its grade,
so a Gray pointer, a toggle or a held word settles within one cycle of the fastest clock that takes it. No full false path and no clock group is
used.

The bounds are written between clocks: ``host_clk`` and ``wclk`` in the partition, and the six ordered
pairs of ``host_clk``, ``wclk_a`` and ``wclk_b`` at the top. Each pair carries paths in both bands. The
crossing entries of the sign-off configuration name the synchronizers' sources by their synthesized names
(registers of ``sync_2ff`` and ``reset_sync`` are ``stage1_q`` and ``stage2_q``).

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Crossing
     - Scheme
     - Source in the netlist
   * - FIFO write pointer to the read side, read pointer to the write side
     - synchroniser
     - ``g_track*.u_write.write_gray_q``, ``g_track*.u_read.read_gray_q`` (the top bit may be shared with
       ``write_count_q[8]`` and ``read_count_q[8]``)
   * - Write-side reset release to the FIFO write side
     - synchroniser
     - ``u_write_reset.stage2_q``
   * - Tables and trims to the write pipeline
     - static
     - ``u_registers.g_track*.g_band*.g_entry*.entry_q``, ``u_registers.g_track*.trim_q``
   * - Speed-change command
     - synchroniser
     - ``u_host_interface.u_registers.cmd_toggle``
   * - Command data, held from its toggle
     - qualified
     - ``u_host_interface.u_registers.cmd_*``
   * - Sequencer events and band
     - synchroniser
     - ``u_sequencer.event_toggles_q``, ``u_sequencer.seq_band_q``
   * - Watchdog verdict
     - synchroniser
     - ``u_watchdog.done_toggle_q``, ``u_watchdog.failed_toggle_q``
   * - Mux select and sides to the watchdog
     - synchroniser
     - ``u_sequencer.select_q``, ``u_clock_mux.enable_a``, ``u_clock_mux.enable_b``
   * - Each side's request of the glitch-free mux
     - synchroniser
     - ``u_sequencer.select_q``, ``u_watchdog.reselect_q`` and the other side's enable, which gate each
       other
   * - Watchdog clear of a failed side
     - reset
     - ``u_watchdog.clear_q``
   * - Raw resets to the partitions' reset pins (bands only)
     - other
     - ``host_rst_n``, ``wclk_rst_n``, ending at ``u_partition_*.host_rst_n`` and ``u_partition_*.wclk_rst_n``,
       which each partition synchronizes and checks at its own level
   * - Raw resets (bands only)
     - reset
     - ``host_rst_n``, ``wclk_rst_n``

The tables and trims cross without a synchronizer because the parser refuses a write to any table or trim
while the tracks use it, and the testbench asserts that no such write reaches the registers.

Exceptions
----------

.. list-table::
   :header-rows: 1
   :widths: 32 22 46

   * - Exception
     - Where
     - Reason
   * - ``set_case_analysis`` on ``test_mode``, ``scan_en``
     - every file
     - Selects the mode (see Modes).
   * - ``set_case_analysis 0`` on one input of ``u_clock_mux.u_or``
     - top, bands
     - Only the band's write clock passes the glitch-free mux.
   * - ``set_case_analysis 1`` on ``host_rst_n``, ``wclk_rst_n``
     - ``scan_shift``
     - The tester holds the resets inactive while it shifts.
   * - ``set_max_delay 7.0``, ``set_false_path -hold`` between asynchronous clocks
     - bands
     - The clocks are asynchronous and every crossing is synchronized or static.
   * - ``set_max_delay 7.0``, ``set_false_path -hold`` from ``host_rst_n``, ``wclk_rst_n``
     - bands
     - Raw resets are asynchronous. They reach the reset synchronizers and, unsynchronized, the gating of
       ``s_axis_tready`` and ``m_axis_tvalid`` and the skid buffer's and return FIFO's registers behind it.
   * - ``set_case_analysis 0`` on ``scan_in``
     - bands
     - Scan flops ignore their scan input while ``scan_en`` is low, so only checks that cannot matter are
       removed. The scan ports are timed in ``scan_shift``.
   * - ``set_max_delay 7.0`` to ``scan_out``
     - bands
     - The chain outputs carry nothing in the bands and are timed in ``scan_shift``.
   * - Generated clocks on the forwarded-clock ports
     - every file
     - The PHY slots are timed against the forwarded clock at the pin.

The false paths are hold-only and each is paired with a bound. Before the chains are stitched the
partition's scan outputs are tied low, so the bound on them matches paths only in a stitched layout. An
early sign-off run on the synthesized partition therefore reports it as matching nothing, and the early run
in CI must be given the placed layout with its chains.

Scan shift
----------

In ``scan_shift`` only ``scan_clk`` is defined, and at the partition it is created on both clock ports,
which the top's test muxes feed from ``scan_clk``. Paths between what are the host and write domains in
the bands are then timed as paths of one clock. The west ports and the scan ports keep the west budgets
against ``scan_clk``, and the slots keep their window against the forwarded clock. No exception is needed
beyond the case analysis.

The top brings ``scan_clk`` to the two clock pins of each partition through two test muxes and two trunks,
so the pins see it at different times. The partition's file therefore gives ``scan_clk`` a source latency
of 0 ns early and 0.1 ns late, set after the port budgets. Paths between the partition's two trees are
timed with either pin up to 0.1 ns late, and the layout's hold repair meets them so. Paths within one tree
share the latency and keep it as reconvergence credit. The project's flat timing holds every copy's pins at
every top to that window.

Flow notes
----------

- The SDC is read from the project's root, and read again after clock tree synthesis with
  ``::clock_tree_built`` set to 1. Only then are the port budgets referred to the mean arrival and the
  forwarded clocks created.
- ``constraints/track_partition/*.sdc`` leave out ``set_driving_cell`` when ``::timing_view`` is 1. The
  partition's Liberty views are written that way, one corner per session, so that the top does not count
  a port driver twice.
- ``band_a.sdc`` and ``band_b.sdc`` source a shared file, and every file sources ``/opt/signoff/sdc.tcl``,
  so a rebuild rule that hashes the SDC must hash those files too. The hand-off constraints do not. They
  are written in the plain timer from the final netlist and the sign-off run's parasitics, one file for
  each mode and corner (``make handoff``). A budget that counts from a reference pin is given from the
  clock pin, with the late arrival at the sign-off run's reference register added to a ``-max`` input
  budget and the early one to a ``-min`` budget, and taken from an output budget in the same way. Each
  number is rounded away from the kind side, to 0.1 ps, so the hand-off times every port as sign-off
  does or slightly harsher. A bound that leaves out clock latency (``-ignore_clock_latency``) meets an
  output's budget as the committed file gives it, from the reference pin. Where such a bound reaches an
  output whose budget is so resolved, as the raw resets' gating of ``s_axis_tready`` and
  ``m_axis_tvalid`` does, the hand-off adds the same bound from the same start to that output, less the
  same late arrival, so the time from the reset port to the output stays that of sign-off.
- The timer lists each forwarded-clock port as an unconstrained endpoint, before the tree and after it,
  since the port is the end of a clock path. Sign-off passes over clock sources, and a check of the flow
  for unconstrained endpoints must pass over ``phy_fwd_clk`` and ``phyK_fwd_clk`` in the same way.
