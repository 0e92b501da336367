Partition sign-off
==================

Run R24: ``signoff run signoff/track_partition.toml --record`` on the partition of R18 with the bench of
``372befb``. Every check passed::

  SIGNOFF PASS track_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, all modes and corners
     - +0.687 ns
   * - Hold slack, all modes and corners
     - +0.009 ns
   * - Clock skew at its own registers
     - 0.624 ns
   * - Power on the workload (typical corner)
     - 16.2 mW
   * - Static IR drop
     - 0.084% (limit 1.5%)
   * - Placed cells, utilization
     - 26,780, 61.2%
   * - Die
     - 1,259.5 x 1,115.1 um
   * - Router violations, DRC and LVS
     - 0, clean, clean

Its figures stand in ``runs/signoff.csv``. The hold slack of 9 ps is the smallest margin in the run, on a
scan-shift path at the fast corner (``cfg_address[5]`` to a table entry). The SRAM is a black box in DRC
and LVS, and power and IR drop rest on its Liberty, so those figures are estimates.
