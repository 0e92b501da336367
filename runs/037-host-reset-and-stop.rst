Host-side reset and stop during a change, every release
=======================================================

Testing from the ports found three faults that release 1.0 introduced and every later release carried. A
change to 0.5 near the end of a record never ended, since steering moves the phase only with cells and the
grid had stalled on the last words, and the host refused a stop while changing. A reset of the write domain
alone cleared the skid buffer, the partition bus and the stage registers at once, so configuration writes
that the port had taken were lost. The same reset cleared, at an arbitrary time in the host cycle, the
registers that write the tables, trims, change registers, sticky bits and ``UNDERFLOW_TRACKS``, so those
could take a wrong value. These runs mended the three in the 1.0 sources and every later patch, laid every
level out again and signed each off. Layouts ran at eight threads on the working build.

R92: the mend in simulation
---------------------------

The locked bench passed its ten runs on the mended 1.0 sources, and its reset, configuration, run-control
and underflow runs on 1.1, 2.0 and 4.0. The extra testbench's new cases fail before the mend and pass after
it:

.. list-table:: New cases of the extra testbench, three seeds a release (RTL)
   :header-rows: 1
   :widths: 22 38 40

   * - Case
     - Sources of ``aa7150e``
     - Mended sources
   * - ``stop_while_steering``
     - fails at 2.0, 3.0, 3.2 and 4.0: ``stop refused while a change steers (STATUS 0c03)``
     - passes at every release, and at seeds 1 to 8
   * - ``reset_keeps_writes``
     - fails at every release: band B entry 0x75 and ``CHANGE_STEP`` keep their old values
     - passes at every release
   * - ``reset_drops_held``
     - not run
     - passes at every release; the mutants ``held_never`` and ``command_kept`` fail it at every release
       and seed

The reset-path check (``make check-reset-paths``) traces the synthesized top and partition together. On the
sources of ``aa7150e`` it lists 2,213 paths at 1.0, 2,224 at 1.1 and 2,142 at each of 2.0, 3.0, 3.2 and
4.0, from the stages' ``cfg_valid_q`` to every table entry's clock gate, from the skid buffer, ``changing``,
``stopping`` and the stages' ``in_ready_q`` to the change and command registers, from the event
synchronizers to ``sticky_q``, and from the underflow request to ``UNDERFLOW_TRACKS``. On the mended
sources it lists none. Its bad input, the stage of partition 0 cleared by either reset again, fails with 539
paths as it must. The raw resets' gating of ``s_axis_tready`` and ``m_axis_tvalid`` reaches the skid
buffer's and the return FIFO's registers through logic with no register between, which the report lists
apart and does not count.

The reset checker of release 4.0 now holds ``in_ready`` low from the fourth host edge of a write reset, and
fails at edge 3 on the mended RTL, so the bound is exact. The two reset mutants of 4.0 were taken to the new
structure and fail it.

R93: an unconstrained synchronizer
----------------------------------

The first mend took the host side's clear from a two-flop synchronizer of the raw ``wclk_rst_n`` pin.
Global placement of every partition stopped::

  Error: global_place.tcl, 38 track_partition: 1 unconstrained endpoints, such as
  {u_host_fifo_clear.u_sync.stage1_q$_DFF_PN0_/D}

An unclocked port into a register's data pin is unconstrained, which the flow and sign-off both refuse.
The clear now comes from the write domain's own synchronized reset through a synchronizer on the host clock
(``28a01d0``). It lasts until the write domain has left reset, and in the partition it is the output of the
existing flush synchronizer.

R94: the ECOs of 1.1 and 3.2
----------------------------

The functional ECO of release 1.1 stopped on the new 1.0 top::

  Error: functional_eco.tcl, 276 write_formatter: no driver _04606_/Y in the design

Repair had removed that NOR4 at detailed placement. The metal-only ECO of release 3.2 found no net to
join::

  FIND FAIL: interval_over: 0 nets carry true ((reg("u_sequencer.count_q") + 1) & 0xffff) >= reg("u_sequencer.interval_q") ()

The nearest net differed from the compare on 151 of 1,024 patterns, because synthesis had merged the
compare into the sequencer's next-state logic. Both tops are now laid out from their own netlists, 1.1 by
the flow of the 1.0 top and 3.2 by the flow of the 3.1 top (``e105ad5``). The ECO scripts stay in the tree
and run at ``aa7150e``.

R95: pins moved by the placer
-----------------------------

``make signoff`` stopped before sign-off::

  low_power/track_partition.pins differs from the pins of build/track_partition/final.def

The pin placer places west pins by the netlist, so 156 of the 1.0 partition's 250 signal pins had moved,
146 of the 1.1 top's, and, against builds of ``aa7150e``, 125 of the 4.0 top's and 126 of the 5.0 top's.
The 4.0 partition places every pin by rule and kept them. Those levels now take the pins of their released
layouts from files (``9f9e1d9``).

R96 and R97: sign-off with the figures recorded
-----------------------------------------------

``signoff run --record`` at each of the thirteen levels, in the five lanes of ``make signoff``, each lane
from a clone of its own on the shared build, so that no two runs wrote ``runs/signoff.csv`` at once; the
rows of each level were then taken from the clone that recorded it. Eleven passed at once. The kernel's
out-of-memory killer ended the 3.1 partition's run, with five partition sign-offs side by side and two ECO
stages run beside them, and 36 of 47 GB in use; run again, it passed. The 3.0 partition failed one item::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_wdata[2]

Repair had taken the port's buffer out and left it on a NAND3 and a hold cell. The routed database's ECO
stage now gives such a port its buffer back, ahead of every load but its antenna diode (``47da49f``). It
added that one buffer and none at any other level, where the stage's database stayed byte for byte as
before. The step's first version also put a buffer on the clock ports of the tops, which only the 3.0 top
had taken, so the clock ports were left out (``e96a97f``) and the 3.0 top was laid out and recorded again
(R97). Every level then passed.

.. list-table:: Sign-off, worst over modes and corners (ns and mW), as recorded at ``aa7150e`` and in R96 and R97
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Level
     - Setup, before
     - Setup
     - Hold, before
     - Hold
     - Power, before
     - Power
   * - 1.0 partition
     - +0.893
     - +0.883
     - +0.076
     - +0.038
     - 16.26
     - 16.18
   * - 1.0 top
     - +0.705
     - +1.135
     - +0.133
     - +0.092
     - 79.69
     - 79.13
   * - 1.1 top
     - +0.269
     - +0.746
     - +0.091
     - +0.112
     - 80.26
     - 80.04
   * - 2.0 partition
     - +0.251
     - +0.506
     - +0.055
     - +0.058
     - 12.56
     - 12.44
   * - 2.0 top
     - +0.588
     - +1.191
     - +0.096
     - +0.093
     - 65.48
     - 64.72
   * - 3.0 partition
     - +0.452
     - +0.303
     - +0.056
     - +0.059
     - 14.16
     - 14.30
   * - 3.0 top
     - +0.560
     - +0.576
     - +0.095
     - +0.098
     - 72.16
     - 72.67
   * - 3.1 partition
     - +0.297
     - +0.211
     - +0.060
     - +0.062
     - 14.45
     - 14.04
   * - 3.1 top
     - +0.514
     - +0.535
     - +0.104
     - +0.088
     - 73.47
     - 71.65
   * - 3.2 top
     - +0.262
     - +0.768
     - +0.104
     - +0.097
     - 73.47
     - 71.76
   * - 4.0 partition
     - +0.367
     - +0.104
     - +0.048
     - +0.023
     - 14.45
     - 14.70
   * - 4.0 top
     - +0.476
     - +0.538
     - +0.105
     - +0.122
     - 73.46
     - 74.71
   * - 5.0 top
     - +0.516
     - +0.520
     - +0.103
     - +0.097
     - 75.19
     - 75.98

The 4.0 partition lost most: its worst setup path is now the configuration read from ``cfg_address[3]`` to
``u_registers.read_value_q[2]`` at +0.104 ns, and its worst hold the port path from ``in_data[9]`` to an
SRAM's ``A_DIN[9]`` in scan shift at +0.023 ns. Neither path changed in the RTL. The 3.2 top gained, since
its step-0 compare is synthesized with the sequencer instead of wired through spare cells.

R98: make signoff on the working build
--------------------------------------

``make signoff`` at ``c0eaf3b`` on the working build, whose layouts the runs above had made, with nothing
else running. It ended with status 2 after 5,368 s (89 minutes). The sign-off command passed at all
thirteen levels, the record check included::

  SIGNOFF PASS track_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS write_formatter_eco1: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS write_formatter_32: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS write_formatter_50: 31 passed; not applicable: frozen, rebuilt, faults

The project's checks failed in three places:

- Flat timing of releases 1.0 and 1.1 in scan shift::

    FLAT TIMING FAIL: setup WNS 0.909 ns (band_a_slow), TNS 0.000 ns; hold WNS -0.029 ns (scan_shift_fast),
    TNS -0.701 ns; 0 loaded nets without parasitics; over the limit in scan_shift_slow, scan_shift_fast

  The worst path runs inside partition 3 from ``g_track[1].u_read.read_gray_q[7]`` (write-clock tree,
  1.029 ns) to ``g_track[1].u_write.u_read_pointer_sync.stage1_q[7]`` (host-clock tree, 1.262 ns). In
  shift the host tree's partition sinks average 1.25 to 1.30 ns and the write tree's 1.16 to 1.18 ns. The
  1.1 top misses by 0.038 ns. Releases 2.0 to 5.0 keep +0.028 ns or more.
- The hand-off check at every top::

    HANDOFF TIMING FAIL write_formatter band_a slow: kinder than sign-off by more than 0.001 ns at 4 of 665
    port checks, the most at wclk_rst_n input setup (2.3075 ns)

  The four are ``host_rst_n`` and ``wclk_rst_n`` into the return FIFO's registers and ``s_axis_tready`` and
  ``m_axis_tvalid`` out, the paths of the raw resets' gating. The stand-alone constraints carry the same
  bound of 6.5 ns from the reset ports as the sign-off constraints, but a plain timer gives these paths
  about 2 ns more slack than sign-off. The case that expects one kinder port then sees five.
- The cell count of the 3.0 partition::

    CELL COUNT FAIL track_partition: instances in no class or in more than one: 1, such as
    port_cfg_wdata_210365 (sg13g2_buf_1) in no class

Every other check and case passed: the flat timing of 2.0 to 5.0, the reset-path check at every release
and its bad input, the extra and locked testbenches with their mutants, the spare checks, the pin window
cases and the floorplan checks.

R99 to R101: count, CI and a shift-only delay
---------------------------------------------

R99 ran the cell count of release 3.0 on R98's build with the port buffers in the port class::

  CELL COUNT PASS write_formatter: 8,393 placed cells; design 4 x track_partition + write_formatter = 4 x
  25,754 + 8,393 = 111,409 placed cells

R100 ran CI from a clean clone of ``89cc0c7`` with an empty HOME and nothing else running::

  ci: 57 passed, 0 failed, 897 s in the lanes

R101 tried to close the flat hold of 1.0 and 1.1 with delay cells on the scan clock's input of the write
clock's test mux, placed at the tree's hold stage until the partitions' write-clock pins reach their
host-clock pins. At placement the write-clock pins already came 0.026 ns (1.0) and 0.018 ns (1.1) after the
host-clock pins on average, so no cell went in. The miss lies between the partition's own trees at the pins'
real slews, which the partition's stand-alone sign-off does not see. The change was taken back, and every
top was laid out again from the committed scripts, since the hook is in each top's stamps. Every final DEF
then equalled R98's, and ``make layout-digests`` wrote ``runs/layout_digests.txt`` from that build.

Not checked
-----------

- The layouts of R98 were made by several make runs on the working build, not by one run from a clean
  clone, so no run has yet rebuilt them from an empty folder.
- The release bars (``--release``) did not run.
