# Write formatter

The write formatter of a 16-track tape drive channel chip turns per-track write data from the buffer
manager into precompensated bit-cell transition positions for the write-driver PHY, and keeps writing
through a change of tape speed. It is built in IHP SG13G2 with a 137.5 MHz write clock. The top level,
`write_formatter`, holds the parser, the speed-change sequencer and the glitch-free write-clock mux in
a west spine, beside four copies of the hardened partition `track_partition`, each of which serves four
tracks with one two-port SRAM per track. The specification is [the plan](doc/plan.rst), and the ports
and registers are in [the interface specification](doc/interface.rst).

![The routed top with its four partitions (left) and one routed partition (right)](doc/layout.png)

The picture is written by `make doc-picture` from the layouts of run R34.

## Targets and results

Release 1.0 is run R34: `make signoff` from a clean checkout of commit `171f7e7`. It rebuilt both levels
from synthesis to GDS, with the ECO stage, gave SIGNOFF PASS from the sign-off command at both levels in
all three modes (`band_a`, `band_b`, `scan_shift`) against the specification's limits and the outline
goals, and passed every check of the project's own. Setup and hold are the sign-off command's worst
slack over the three modes and the slow, typical and fast corners, on extracted parasitics. The top
times each partition through the partition's own timing views. The clock figures come from the
project's flat timing across the hierarchy on the sign-off command's netlists and extraction (`make
check-timing`), worst over the three modes and both corners. The runs are listed in [Runs](runs/index.rst),
with a record of each, and the release in [the release notes](doc/release_notes.rst).

| Target | Specification | Partition | Top | Run |
|---|---|---|---|---|
| Setup slack, with 5% OCV and 3% uncertainty | at least 0 | +0.893 ns | +0.705 ns | R34 |
| Hold slack, 50 ps uncertainty | at least 0 | +0.076 ns | +0.133 ns | R34 |
| Flat setup and hold across the hierarchy | at least 0 | | +0.705 ns, +0.011 ns | R34 |
| Clock insertion delay, pin to flop or SRAM | at most 5.1 ns | | 3.60 ns (write clock) | R34 |
| Skew within each clock domain | at most 0.7 ns | | 0.44 ns (write clock) | R34 |
| Write-clock skew across the 16 tracks' output registers | at most 0.5 ns | | 0.073 ns | R34 |
| Scan chains | at most 1,000 flops, none across a partition | 5 chains, longest 925 | 25 chains in all | R34 |
| Static IR drop per rail (estimate) | 1.5% per level, 3% in all | 0.085% | 0.166% | R34 |
| DRC (main and extra rules) and LVS | clean, no waiver | clean | clean | R34 |
| Die area (outline goal) | at most 1,405,000 and 6,620,000 um2 | 1,404,491 um2 | 6,618,008 um2 | R34 |
| Throughput at 137.5 MHz | 32 cells a cycle, 4.4 Gb/s | 32.0 cells a cycle | 32.0 cells a cycle | R34 bench |
| Band switch under sustained load | no cell lost, repeated or shifted | | passes on RTL and netlists | R34 bench |
| Placed cells, fill and macros left out (estimate, not a limit) | about 83,000 in all | 26,839 | 8,145; 115,501 in all | R34 |
| Starting utilization of a partition | 53% | 52.3% | | R34 |

Figures that rest on the SRAM's typical Liberty alone (power, IR drop) are estimates, DRC and LVS treat
the SRAM as a black box, and metal density was not checked. Placed cells count the logic from synthesis, cells rebuilt by repair, the
clock trees, the repair, hold and port buffers, tie cells and antenna diodes (`make cell-count`).

## Status

Closed:

- Both levels are signed off in release 1.0 (R34, from a clean checkout), the sign-off command's release
  bars pass on the same build (R37), and the project's own checks
  pass on the same layouts: the four-state reset simulation on RTL and netlists, the scan shift through
  all 25 chains, flat timing in all three modes, the cell count, utilization, and the hand-off
  constraints timed in a plain timer against sign-off. Each of these checks fails on its bad input in
  `tests/cases/`.
- The write-clock domain keeps 0.26 ns of its skew limit (R34), since the capture registers meet the
  other leaves (the plan, Clock trees). An ECO stage repairs every mode at every corner on the routed
  database, so that the flow and sign-off agree within 0.05 ns on setup and 0.02 ns on hold, except at
  the top's PHY slot ports in scan shift (R32).
- RTL freeze holds from `fd9ed98` (the plan, RTL freeze).

Open and known weaknesses:

- Flat hold in scan shift keeps 11 ps at the fast corner, at a PHY slot port against the tester's budget
  counted from the mean scan-clock arrival over both levels. The top's own sign-off, which counts the
  mean over the top's registers, gives those ports 0.133 ns.
- Four mutants survive at the top, at the bar of 26 of 30, and one at the partition (R34). Each has its
  reason in [the testbench notes](tb/README.rst).
- The top's spine registers are now the early end of the write-clock domain. Their lead of 0.45 ns
  (record 014) was set while the capture registers were late. A lead of 0.15 ns did not lower the slow
  corner's skew and broke the flat scan-shift hold (run R36).
- A partition holds 26,839 placed cells against the planned 18,000, and the whole design 115,501 against
  the specification's estimate of about 83,000, which its synthesized logic (83,505 cells, R34) meets. Repair,
  hold, tie, clock and port cells make the difference. Nothing was added or removed to reach a size.

## Use

The tests run with

    make ci

which [.ci/run](.ci/run) calls after installing what the checks need. It runs the sign-off command's
source, bench, coverage and mutant checks at both levels, the partition through detailed placement with
the floorplan and scan check, equivalence, the top's synthesis and the early sign-off checks of both
levels, the four-state reset simulation, and a check that every document parses.

    make signoff

builds both levels from synthesis to GDS, rerunning only the stages whose inputs changed, writes the
partition's views, checks the top's feed points against its routed straps, runs the sign-off command on
each level and then every check of the project's own, collects the hand-off and draws the layout
pictures. It fails at the end if any step failed, and is not part of CI.

    make handoff

brings both levels and their views up to date if needed, then collects the views for chip integration
in `build/handoff/`: for each level the GDS, LEF, Liberty at the slow, typical and fast corners, the final
netlist, SPEF at each corner, stand-alone constraints of each mode and corner, and the IR report, with
the skew report of the flat timing. It needs a sign-off run and `make check-timing` first. [The
integration notes](doc/integration.rst) describe the block for the chip. `make help` lists the single
steps.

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
| `tools/` | everything that names the flow's tools |
