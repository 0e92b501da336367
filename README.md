# Write formatter

The write formatter of a 16-track tape drive channel chip turns per-track write data from the buffer
manager into precompensated bit-cell transition positions for the write-driver PHY, and keeps writing
through a change of tape speed. It is built in IHP SG13G2 with a 137.5 MHz write clock. The top level,
`write_formatter`, holds the parser, the speed-change sequencer and the glitch-free write-clock mux in
a west spine, beside four copies of the hardened partition `track_partition`, each of which serves four
tracks with one two-port SRAM per track. The specification is [doc/plan.rst](doc/plan.rst), and the
ports and registers are in [doc/interface.rst](doc/interface.rst).

![The routed top with its four partitions (left) and one routed partition (right)](doc/layout.png)

## Targets and results

The design is not signed off. Figures come from the runs in [runs/index.rst](runs/index.rst), where
each run names the commit of its RTL and constraints. Setup and hold are the sign-off command's worst
slack over the three modes and the slow, typical and fast corners, on extracted parasitics. Where a row
names two runs, the first is the partition's and the second the top's. The top times each partition
through the partition's own timing views.

| Target | Specification | Partition | Top | Run | Commit |
|---|---|---|---|---|---|
| Setup slack, slow corner with 5% OCV | at least 0 | +0.687 ns | +0.814 ns | R17 / R19 | `bc3d162` / `7a111a4` |
| Hold slack, slow and fast corners | at least 0 | +0.009 ns | +0.080 ns | R17 / R19 | `bc3d162` / `7a111a4` |
| Clock insertion delay, pin to flop or SRAM | at most 5.1 ns | | 3.456 ns (write), 2.726 ns (host), flat | R6 | before `1857c8e` |
| Skew within each clock domain | at most 0.7 ns | | 0.478 ns (host), flat | R6 | before `1857c8e` |
| Write-clock skew across the 16 tracks' output registers, both bands, slow and fast | at most 0.5 ns | | 0.040 ns, flat | R6 | before `1857c8e` |
| Scan chain length | at most 1,000 flops | 925 | 520 | R18 | `7a111a4` |
| Static IR drop per rail, estimate | 3% in all, 1.5% per level | 0.084% (VDD), 0.078% (VSS) | 0.14% on each rail | R18 / R19 | `7a111a4` |
| DRC and LVS, no waiver | clean | PASS | TBD | R17 | `bc3d162` |
| Throughput at 137.5 MHz | 4.4 Gb/s | 32 cells a cycle, 4.4 Gb/s (RTL bench) | | R17 | `bc3d162` |
| Band switch under sustained load | no cell lost, repeated or shifted | PASS on RTL, FAIL on netlists | | R17 | `bc3d162` |
| Placed cells (estimate, not a limit) | about 18,000 and 11,000 | 26,780 | 7,813 | R18 | `7a111a4` |

The clock figures of R6 were measured by the project's flat timing script on older layouts and have not
been measured on the current ones. The partition's SRAM is a black box in DRC and LVS, and power and IR
drop rest on its Liberty figures, so they are estimates.

## Status

Closed:

- Both levels are routed to GDS with no router DRC or antenna violation (R18).
- The top passes setup and hold in all three modes at every corner (R19), after the PHY slots in scan
  shift were given the tester's budget (record 011).
- The partition passes 24 checks of the sign-off command in all three modes (R17), among them DRC, LVS,
  slack, clocks, electrical, crossings, equivalence, 100% line and branch coverage and 29 of 30 mutants.
  Parasitics, power and IR drop pass on the current layout (R18).

Open:

- Gate-level simulation of the partition fails in 8 of 10 tests on both netlists, while the same tests
  pass on RTL (R17). It has not been diagnosed.
- The top's sign-off run R19, which leaves out coverage, mutants and gate-level simulation, is in
  progress. Slack, clocks, electrical, crossings, equivalence, the bench, power and IR drop pass. Its
  structure check fails on 12 constant `m_axis_tdata` outputs that are not listed, and LVS cannot take the partition as clean until the
  partition's current GDS has its own passing run.
- The scan shift simulation has not been run since the stitch put falling-edge registers first
  (record 005), and the flat timing and clock targets have not been measured on the current layouts.
- The sign-off record `runs/signoff.csv` has no row yet, and RTL freeze has not been declared.

## Use

The tests run with

    make ci

which [.ci/run](.ci/run) calls after installing what the checks need. It runs the sign-off command's
source, bench, coverage and mutant checks at both levels, the partition through detailed placement with
the floorplan and scan check, equivalence, the early sign-off checks of both levels and the four-state
reset simulation.

    make signoff

builds both levels from synthesis to GDS, rerunning only the stages whose inputs changed, writes the
partition's views, checks the top's feed points
against its routed straps, runs the sign-off command on each level and then the project's own checks.
It is not part of CI.

    make handoff

routes both levels if needed and collects the views for chip integration in `build/handoff/`: for each
level the GDS, LEF, Liberty at the slow, typical and fast corners, the final netlist, SPEF at each corner
and the SDC of each mode. `make help` lists the single steps.

## Tools

The project needs the sign-off command, `signoff`, which checks every level against the limits in
`signoff/`. The flow's synthesis, layout, simulation and equivalence tools, their versions and the steps
each one runs are listed in [tools/README.rst](tools/README.rst). Layout pictures come from OpenROAD,
and the GDS is streamed with KLayout's Python module.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, with wrappers for the SRAM, clock gates and synchronizers |
| `tb/` | the self-checking testbench and reference model ([tb/README.rst](tb/README.rst)) |
| `tests/` | the project's own checks (reset state, scan shift) and their bad inputs in `tests/cases/` |
| `constraints/` | SDC of each level for `band_a`, `band_b` and `scan_shift` |
| `flow/` | layout scripts, one per stage, and each level's floorplan, power grid and clock tree settings |
| `scripts/` | floorplan and scan check, flat timing, utilization, CI steps and the make include of the checks |
| `signoff/` | sign-off configuration and limits of each level, and the top's feed points |
| `designs/` | the design descriptions that the sign-off configuration reads |
| `doc/` | the plan, interface, constraints, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the flow's tools |
