==================================
Write formatter: integration notes
==================================

The write formatter is one hard macro, ``write_formatter``, in IHP SG13G2, about 1,430 x 4,600 um with its
host interface on the west edge and the PHY interface on the east edge. It holds four partitions of four
tracks each, stacked north to south. The hand-off holds the GDS, LEF, Liberty for the slow, typical and
fast corners, the netlist, SPEF and one constraint file for each mode (``band_a``, ``band_b`` and
``scan_shift``). Ports and registers are specified in ``doc/interface.rst``.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - Clock
     - Frequency
     - Setup uncertainty
     - Notes
   * - ``host_clk``
     - 125 MHz
     - 240 ps
     - shared with the buffer manager, asynchronous to both write clocks, must run whenever the block is
       used, because the clock switch's watchdog runs on it
   * - ``wclk_a``
     - 137.5 MHz
     - 220 ps
     - synthesizer output A, high band, selected after every reset
   * - ``wclk_b``
     - 100 MHz
     - 300 ps
     - synthesizer output B, low band, asynchronous to A, may be stopped while band A is in use
   * - ``scan_clk``
     - 25 MHz
     - 1.2 ns
     - tester, used only with ``test_mode`` high

Hold uncertainty is 50 ps on every clock. Both write clocks enter the block's own glitch-free mux, so the
chip needs no clock switch of its own. Both may run at once. A switch toward a write clock that does not
run ends after about 8 us with the block still on the old clock and ``change_failed`` set, and is safe to
retry once the clock runs.

Insertion delay inside the block is at most 5.1 ns from each clock pin, and the Liberty view gives the
figure for each corner. The west port budgets are counted from the mean arrival of ``host_clk`` at the
port registers, and assume that the buffer manager's registers see the same arrival. The chip's host clock
tree must therefore deliver ``host_clk`` to the buffer manager with the delay that the Liberty view gives
for the block, within the chip's own skew budget.

Resets
======

``host_rst_n`` and ``wclk_rst_n`` are asynchronous, active low, and synchronized inside the block. Either
can be asserted alone, at any time, and they may be released in either order.

* Each reset must be held low for at least 30 ns. A shorter pulse, a glitch included, is not allowed.
* ``host_rst_n`` resets the whole block. ``wclk_rst_n`` alone resets the write path and keeps the
  precompensation tables, trims and change registers.
* The host domain leaves reset two ``host_clk`` edges after release, and the write domain about 47 ns after
  release, once the muxed clock runs again on ``wclk_a``. The host waits for ``s_axis_tready`` before the
  first beat.
* Every slot's valid bit is low during a reset, and the forwarded clocks may lose one pulse.
* In test mode the reset synchronizers are bypassed.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 20 40 12 28

   * - Edge
     - Ports
     - Count
     - Load
   * - west, mid-height
     - ``s_axis_*``, ``m_axis_*``
     - 107
     - 10 fF, driven by ``sg13g2_buf_4``
   * - west, mid-height
     - clocks, resets, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 44
     - 10 fF, driven by ``sg13g2_buf_4``
   * - east, level with partition k
     - ``phyK_slot[55:0]``, ``phyK_fwd_clk``
     - 4 x 57
     - 20 fF

The west streams use input delays of 0.4 ns minimum and 3.6 ns maximum and an output delay of 3.6 ns,
so the buffer manager must sit close to the west edge. The east pins of each partition are in track order,
with the forwarded clock in the middle of its 56 data pins. Signals reach the pins on the block's own
layers, up to TopMetal1.

PHY interface
=============

Each partition drives 56 slot bits and one forwarded clock. The forwarded clock is the partition's write
clock inverted, and the slots change on the write clock's rising edge. At the block's pins the slots are
valid from 1.6 ns before to 0.8 ns after each rising edge of the forwarded clock, in both bands and at both
corners. The PHY captures on that rising edge.

* The board or package wiring from the pins to the PHY must match each partition's slots to its forwarded
  clock, because any mismatch is charged to that window.
* Latency from the bit buffer to the pins is 6 write-clock cycles plus the track's trim, equal on every
  track, which the PHY's head-skew calibration assumes.
* A band switch leaves a gap of 132 to 223 ns in which no slot is valid. The forwarded clock changes
  frequency within that gap without a short pulse. It stays high for the mux's dead time, because the
  muxed clock stops low.

Power
=====

The block has one supply, ``VDD`` and ``VSS``, at 1.2 V. The SRAMs' array supply is joined to ``VDD``
inside the block. The top's grid runs TopMetal2 straps north and south over the whole block, and the chip
grid must join those straps at their ends, north and south. TopMetal2 carries only power.

The static drop limit of 3% per rail is taken inside the block, 1.5% in each partition and 1.5% in the top,
counted from the ends of the TopMetal2 straps. The drop of the chip grid up to those points belongs to the
chip's own budget.

Scan
====

Scan is full, with clock gating, in 25 chains of at most 1,000 flops each. ``scan_in[5k+i]`` and
``scan_out[5k+i]`` are chain i of partition k (i from 0 to 4), and bits 20 to 24 are the top's chains. Every chain stays
on one clock tree and within one partition.

* Shift: ``test_mode`` = 1, ``scan_en`` = 1, ``scan_clk`` at up to 25 MHz. In test mode ``scan_clk``
  replaces every clock, the mux's own clocks included, and the resets are bypassed.
* Capture: ``test_mode`` = 1, ``scan_en`` = 0.
* In functional use ``test_mode`` and ``scan_en`` are tied or driven to 0.

The SRAMs are not in the chains, and their BIST inputs are tied off inside the block, so their arrays are
not covered by scan and the chip cannot run their BIST.
