# Write formatter

The write formatter of a 16-track tape drive channel chip turns per-track write data from the buffer
manager into precompensated bit-cell transition positions for the write-driver PHY, and keeps writing
through a change of tape speed. It is built in IHP SG13G2 with a 137.5 MHz write clock. The top level,
`write_formatter`, holds the parser, the speed-change sequencer and the glitch-free write-clock mux in
a west spine, beside four copies of the hardened partition `track_partition`, each of which serves four
tracks with one two-port SRAM per track. The specification is [the plan](doc/plan.rst), and the ports
and registers are in [the interface specification](doc/interface.rst).

![The routed top with its four partitions (left) and one routed partition (right)](doc/layout.png)

The picture is written by `make doc-picture` from the layouts of run R42: the routed top of release 1.1.

## Targets and results

Release 1.1 adds the register `UNDERFLOW_TRACKS` (specification revision 1.1) as an ECO on the routed
top of release 1.0, which leaves the partitions, pins and outline as they were. It is run R42: `make
signoff` from a clean checkout of commit `8b4ca82`, which rebuilt release 1.0 from synthesis to GDS, byte for byte as in run
R38, then the ECO, and gave SIGNOFF PASS from the sign-off command for the partition, the 1.0 top and the
ECO top in all three modes (`band_a`, `band_b`, `scan_shift`) against the specification's limits and
goals, with every check of the project's own passing on the ECO's layout. Setup and hold are the sign-off
command's worst slack over the three modes and the slow, typical and fast corners, on extracted
parasitics. The top times each partition through the partition's own timing views. The clock figures
come from the project's flat timing across the hierarchy on the sign-off command's netlists and
extraction (`make check-timing`), worst over the three modes and both corners. Figures of release 1.0
(run R34) follow in parentheses where they differ. The runs are listed in [Runs](runs/index.rst), with a
record of each, and the releases in [the release notes](doc/release_notes.rst).

| Target | Specification | Partition | Top | Run |
|---|---|---|---|---|
| Setup slack, with 5% OCV and 3% uncertainty | at least 0 | +0.893 ns | +0.269 ns (+0.705 ns) | R42 |
| Hold slack, 50 ps uncertainty | at least 0 | +0.076 ns | +0.091 ns (+0.133 ns) | R42 |
| Flat setup and hold across the hierarchy | at least 0 | | +0.268 ns, +0.008 ns (+0.705, +0.011 ns) | R42 |
| Clock insertion delay, pin to flop or SRAM | at most 5.1 ns | | 3.62 ns, write clock (3.60 ns) | R42 |
| Skew within each clock domain | at most 0.7 ns | | 0.43 ns, write clock (0.44 ns) | R42 |
| Write-clock skew across the 16 tracks' output registers | at most 0.5 ns | | 0.079 ns (0.073 ns) | R42 |
| Scan chains | at most 1,000 flops, none across a partition | 5 chains, longest 925 | 25 chains in all, the top's longest 540 (520) | R42 |
| Static IR drop per rail (estimate) | 1.5% per level, 3% in all | 0.085% | 0.198% (0.166%) | R42 |
| DRC (main and extra rules) and LVS | clean, no waiver | clean | clean | R42 |
| Die area (outline goal) | at most 1,405,000 and 6,620,000 um2 | 1,404,491 um2 | 6,618,008 um2 | R42 |
| Throughput at 137.5 MHz | 32 cells a cycle, 4.4 Gb/s | 32.0 cells a cycle | 32.0 cells a cycle | R42 bench |
| Band switch under sustained load | no cell lost, repeated or shifted | | passes on RTL and netlists | R42 bench |
| ECO: cells added, moved, nets routed again (goals of the ECO) | at most 450, 10, 2,000 | | 421, 1, 1,523 | R42 |
| ECO: pins, pin order, outline, placement of released cells | unchanged | | unchanged, but 85 cells removed and 1 moved, as listed | R42 |
| Placed cells, fill and macros left out (estimate, not a limit) | about 83,000 in all | 26,839 | 8,481 (8,145); 115,837 in all | R42 |
| Starting utilization of a partition | 53% | 52.3% | | R42 |

Figures that rest on the SRAM's typical Liberty alone (power, IR drop) are estimates, DRC and LVS treat
the SRAM as a black box, and metal density was not checked. Placed cells count the logic from synthesis,
cells rebuilt by repair, the functional ECO's cells, the clock trees, the repair, hold and port buffers,
tie cells and antenna diodes (`make cell-count`).

## Status

Closed:

- Release 1.1 is signed off (R42, from a clean checkout). The ECO's equivalence to the patched RTL and to
  its synthesized netlist is proved by the sign-off command, and its `[frozen]` check holds the released
  pins, outline and placement. The design review of revision 1.1 (V1 to V5) is entered in [the design
  review](doc/design_review.rst).
- Release 1.0 is signed off (R34), with the release bars passing on its build (R37), and `make` still
  rebuilds it byte for byte (R38, R42).
- The hand-off times every port as sign-off did, from sign-off's own parasitics, and its check fails on any
  port more than 1 ps kinder than sign-off (record 025).
- The project's own checks pass on the layouts of both releases, and each fails on its bad input in
  `tests/cases/`.

Open and known weaknesses:

- The ECO's new host-clock path from the parser to the clear of `UNDERFLOW_TRACKS` keeps +0.269 ns of
  setup at the slow corner, against +0.705 ns for release 1.0, because the spine's free sites lie up to
  164 um from where the new cells' nets run (record 026).
- Flat hold in scan shift keeps 8 ps at the fast corner (11 ps in 1.0), at a PHY slot port against the
  tester's budget counted from the mean scan-clock arrival over both levels, which the new flip-flops moved.
  The top's own sign-off gives every hold path at least 0.091 ns.
- Four mutants survive at the top, at the bar of 26 of 30, and one at the partition. None is in the new
  logic. Each has its reason in [the testbench notes](tb/README.rst), which also list an RTL variant of the
  new logic that no bench run catches.
- The top's spine registers are the early end of the write-clock domain. Their lead of 0.45 ns (record 014)
  was set while the capture registers were late. A lead of 0.15 ns did not lower the slow corner's skew and
  broke the flat scan-shift hold (run R36).
- A partition holds 26,839 placed cells against the planned 18,000, and the whole design 115,837 against
  the specification's estimate of about 83,000, which its synthesized logic meets. Repair, hold, tie, clock
  and port cells make the difference. Nothing was added or removed to reach a size.

## Use

The tests run with

    make ci

which [.ci/run](.ci/run) calls after installing what the checks need. It runs the sign-off command's
source, bench, coverage and mutant checks at both levels and on the ECO's patched sources, the partition through detailed placement with
the floorplan and scan check, equivalence, the top's synthesis and the early sign-off checks of both
levels, the four-state reset simulation, and a check that every document parses.

    make signoff

builds both levels of release 1.0 from synthesis to GDS, rerunning only the stages whose inputs changed,
writes the partition's views, checks the top's feed points against its routed straps, then builds the ECO
of release 1.1 on the routed top: it applies the patches in `eco/` to a copy of the sources, synthesizes
them, brings the difference into the routed top, repairs and extracts it, and writes its views. It runs the
sign-off command on the partition, the 1.0 top and the ECO top, then every check of the project's own on
both releases, collects the hand-off of release 1.1 and draws the layout pictures. It fails at the end if
any step failed, and is not part of CI.

    make handoff

collects the views of release 1.1 (the 1.0 partition and the ECO top) for chip integration in
`build/handoff/`: for each level the GDS, LEF, Liberty at the slow, typical and fast corners, the final
netlist, the sign-off run's SPEF at each corner, stand-alone constraints of each mode and corner, and the
IR report, with the skew report of the flat timing. It needs the sign-off runs and `make eco1-checks`
first. [The integration notes](doc/integration.rst) describe the block for the chip. `make help` lists the
single steps.

## Tools

The project needs the sign-off command, `signoff`, which checks every level against the limits in
`signoff/`. The flow's synthesis, layout, simulation and equivalence tools, their versions and the steps
each one runs are listed in [Tools](tools/README.rst). Layout pictures come from OpenROAD,
and the GDS is streamed with KLayout's Python module.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, with wrappers for the SRAM, clock gates and synchronizers |
| `tb/` | the self-checking testbench and reference model ([the testbench notes](tb/README.rst)) |
| `tests/` | the project's own checks (reset state, scan shift) and their bad inputs in `tests/cases/` |
| `constraints/` | SDC of each level for `band_a`, `band_b` and `scan_shift` |
| `flow/` | layout scripts, one per stage from the floorplan to the ECO and the final database, and each level's floorplan, power grid and clock tree settings |
| `scripts/` | floorplan and scan check, flat timing and skew report, utilization, cell count, hand-off constraints and their check, IR report, CI steps and the make includes of the checks |
| `signoff/` | sign-off configuration and limits of each level, and the top's feed points |
| `designs/` | the design descriptions that the sign-off configuration reads |
| `doc/` | the plan, interface, constraints, integration notes, design review and release notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `eco/` | the RTL and testbench patches of revision 1.1 and the make include of its ECO |
| `tools/` | everything that names the flow's tools |
