First synthesis and the sizing parameter
========================================

Run: both levels synthesized from the full RTL at the slow corner (1.08 V, 125 C) with the band A
constraints, registers kept, then taken through the floorplan, scan swap, power grid, global and detailed
placement with ideal clocks. ``PRECOMP_ENTRIES`` was the only setting changed between the rows.

.. list-table::
   :header-rows: 1

   * - ``PRECOMP_ENTRIES``
     - Synthesis cells
     - Registers (host / write clock)
     - Placed cells
     - Placed WNS, band A
   * - 32
     - 11,494
     - 2,590
     - 14,376
     - +1.053 ns
   * - 64
     - 14,276
     - 3,886 (2,775 / 1,111)
     - 17,943
     - +0.927 ns

About 1,000 of the placed cells are tie cells for the SRAMs' tied BIST and mask pins. They stay in the
count because every one of them drives a macro pin.

Decision. ``PRECOMP_ENTRIES`` is 64, the setting nearest 18,000 placed cells, and the RTL default carries
it. At 64 a partition's host-clock tree holds 2,775 flops and its write-clock tree 1,111, so one clock tree
per chain at 1,000 flops a chain needs three chains on the host tree and two on the write clock. The
partition therefore has five scan chains (25 scan ports at the top with the top's five), and no chain
needs a lockup latch.

The top's own logic came to 4,617 cells and 1,391 registers with the partitions as black boxes, well under
the planned 11,000. The planned figure assumed wider per-partition buses in the spine. The parser takes the
configuration fields from the data register, so the stages toward the partitions carry only the beat, its
track and a valid bit. Nothing was added to reach the planned size.

An earlier version of the aligner stored {transition, index} pairs and gave 8,854 cells for the write
pipeline at 32 entries. The line of data bits gives the same cells with 4,912, and the first row above
already uses it.
