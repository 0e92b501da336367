Top channels and the slots before the tree
==========================================

Run R30 routed the top against the partition views of R29. Global routing failed::

  [WARNING GRT-1285] 264 nets must cross the edge of the area from (158.4, 1166.4) to (1101.6, 2318.4) um,
  but at these settings the router counts 224 tracks across it, so the route can't finish.
  [ERROR GRT-0116] Global routing finished with congestion.

The congestion report had 771 entries, against 330 in R27, up to 22 tracks over capacity, and 145 gcells
with no capacity at all in use at the west end of the channel between partitions 1 and 2. The sequencer's
and host interface's own nets ran through them.

Diagnosis. The same top with R28's timing views and R29's abstract routed as before, so the timing views
alone moved the placement. Two things changed:

- Timing-driven placement put 360 of the spine's cells into the channel between partitions 1 and 2, against
  120 in R27. The channels are plain by the specification, and cells there block the wires along them.
- Before the tree the PHY slots are timed against the write clock's falling edge, and the partition's view
  counts its write-tree insertion into their clock-to-output. With the deeper tree of R29 they kept
  0.10 ns at placement and led the timing-driven weights. After the tree the forwarded clock cancels that
  insertion.

Trials, each on the same inputs:

.. list-table::
   :header-rows: 1

   * - Change
     - Global route
     - WNS after repair at global route
   * - none
     - fails, 771 entries
     - n/r
   * - one site of padding beside every cell
     - fails, 2,248 entries
     - n/r
   * - placement without timing
     - routes, 316 crowded edges, all with free tracks
     - +0.267 ns
   * - slots' stand-in eased by 1.0 ns
     - routes, 198 edges short of free tracks
     - +0.558 ns
   * - placement blockages over the channels
     - routes, 1,728 crowded edges, all with free tracks
     - +0.553 ns
   * - both of the last two
     - routes, 1,224 crowded edges, all with free tracks
     - +0.781 ns

Fix. Both of the last two (``052fb11``). The stand-in applies only before the tree and is not read by the
sign-off command, whose early run on the placed top still passed its constraint checks. The routed top then
gave setup +1.072 ns and hold +0.135 ns in the flow, with no router violation, and its whole sign-off (with
R29's partition) passed every check but levels, which waited on the partition, and record.
