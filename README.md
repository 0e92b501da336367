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

Both levels give SIGNOFF PASS from the sign-off command in all three modes (`band_a`, `band_b`,
`scan_shift`). Run R28 is `make signoff` from a clean checkout of commit `de221bf`: it rebuilt both
levels, signed off each, and passed the project's own checks. The same layouts had passed before as
R24 (partition) and R27 (top). The runs are in [runs/index.rst](runs/index.rst), with a
record of each. Setup and hold are the sign-off command's worst slack over the three modes and the slow,
typical and fast corners, on extracted parasitics. The top times each partition through the partition's
own timing views. The clock figures come from the project's flat timing across the hierarchy on the sign-off command's
netlists and extraction (`make check-timing`, run R28), worst over both bands and both corners.

| Target | Specification | Partition | Top | Run |
|---|---|---|---|---|
| Setup slack, with 5% OCV and 3% uncertainty | at least 0 | +0.687 ns | +0.649 ns | R28 |
| Hold slack, 50 ps uncertainty | at least 0 | +0.009 ns | +0.079 ns | R28 |
| Flat setup and hold across the hierarchy | at least 0 | | +0.648 ns, +0.039 ns | R28 |
| Clock insertion delay, pin to flop or SRAM | at most 5.1 ns | | 3.84 ns (write clock) | R28 |
| Skew within each clock domain | at most 0.7 ns | | 0.68 ns (write) | R28 |
| Write-clock skew across the 16 tracks' output registers | at most 0.5 ns | | 0.056 ns | R28 |
| Scan chains | at most 1,000 flops, none across a partition | 5 chains, longest 925 | 25 chains in all | R28 |
| Static IR drop per rail (estimate) | 1.5% per level, 3% in all | 0.084% | 0.161% | R28 |
| DRC (main and extra rules) and LVS | clean, no waiver | clean | clean | R28 |
| Throughput at 137.5 MHz | 32 cells a cycle, 4.4 Gb/s | | 32.0 cells a cycle | R28 bench |
| Band switch under sustained load | no cell lost, repeated or shifted | | passes, gap inside the bound | R28 bench |
| Placed cells (estimate, not a limit) | about 18,000 and 11,000, 83,000 in all | 26,780 | 7,746; 83,450 in all | R28 |
| Starting utilization of a partition | 53% | 52.3% | | R28 |

Figures that rest on the SRAM's Liberty alone (power, IR drop) are estimates, and DRC and LVS treat the
SRAM as a black box.

## Status

Closed:

- Both levels are signed off (R28, from a clean checkout), and the project's own checks pass on the same layouts: the
  four-state reset simulation on RTL and netlists, the scan shift through all 25 chains, flat timing with
  the clock targets, and utilization. Each of these checks fails on its bad input in `tests/cases/`.
- RTL freeze holds from `fd9ed98` ([doc/plan.rst](doc/plan.rst), RTL freeze).

Open and known weaknesses:

- The partition's hold margin is 9 ps, on a scan-shift path at the fast corner, and the write-clock
  skew within its domain keeps 17 ps against the 0.7 ns limit on the sign-off command's extraction.
- Four mutants survive at the top, exactly at the bar of 26 of 30, and one at the partition; each has its
  reason in [tb/README.rst](tb/README.rst).
- The hand-off SDC files source the sign-off command's helper (`/opt/signoff/sdc.tcl`) for the port
  budgets counted from the mean clock arrival.
- The top's own cell count is well under the planned 11,000, because the stages toward the partitions
  carry only the beat, its track and a valid bit. Nothing was added to reach a size.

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
