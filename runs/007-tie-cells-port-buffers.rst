Tie cells on partition outputs and buffers on the scan inputs
=============================================================

Run R8 ran the sign-off command's ``slack`` and ``electrical`` checks at both levels, the top reading the
views of the routed partition. Run R9 repeated them with more checks after the fixes below.

What failed
-----------

R8 failed ``electrical`` at both levels:

- partition: ``port_buffers``, no buffer on ``scan_in[0..4]``
- top: ``capacitance/scan_shift/fast``, 108 pins over, ``u_partition_k/cfg_rdata[5..31]`` up to 38.5 fF
  against 11.1 fF
- top: ``port_buffers``, no buffer on ``scan_in``

Cause of the capacitance failure. ``cfg_rdata[31:5]`` of a partition are constant 0, because table
entries and trims are 5 bits wide. Synthesis tied all 27 outputs to one tie cell, and the partition's
view gives every one of those pins that cell's limit of 11.1 fF. At the top each of the pins drives a
wire to the parser of up to 38.5 fF.

Cause of the port buffer failure. The release of the scan input constants had moved behind the clock
tree with the scan hold work of record 003, so ``buffer_ports`` again saw ``scan_in`` as constant and
skipped it.

Fix. ``detail_place`` lifts the scan input constants before ``buffer_ports`` and gives each tied output
its own tie cell. The sign-off configuration lists the 27 constant outputs and the 27 unread
``cfg_wdata`` inputs under ``[[allow]]``, with the reason above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (R8)
     - After (R9)
   * - Partition ``electrical``
     - FAIL, 5 ports without a buffer
     - PASS
   * - Partition slack, setup / hold
     - +0.889 / +0.013 ns
     - +0.652 / +0.045 ns
   * - Top ``electrical``
     - FAIL, 108 pins over capacitance
     - PASS
   * - Top slack, setup / hold
     - +0.595 / +0.134 ns
     - +0.811 / +0.137 ns

The tie nets carried one more fault, in the parasitics, which record 012 describes.

Not checked in these runs: DRC, LVS, crossings, the bench and power.
