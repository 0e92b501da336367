# Write formatter

The write formatter of a 16-track tape drive channel chip turns per-track write data from the buffer
manager into precompensated bit-cell transition positions for the write-driver PHY, and keeps writing
through a change of tape speed. It is built in IHP SG13G2 with a 137.5 MHz write clock. The top level,
`write_formatter`, holds the parser, the speed-change sequencer and the glitch-free write-clock mux in
a west spine, beside four copies of the hardened partition `track_partition`, each of which serves four
tracks with one two-port SRAM per track. The specification is [the plan](doc/plan.rst), and the ports
and registers are in [the interface specification](doc/interface.rst).

![The routed top with its four partitions (left) and one routed partition (right)](doc/layout.png)

The picture is written by `make doc-picture` from the layouts of run R44: the routed top of release 2.0.

## Targets and results

Release 2.0 is the current release: the function of specification revision 1.1 with less power, as a
drop-in for release 1.1 with the same pins, outlines and feed points. Both levels are new layouts built
from the 1.1 sources with the patch in `low_power/`, which puts clock gates in front of the partition's
rarely loaded registers. The figures are those of run R44 on the working build, where both 2.0 levels
passed the sign-off command's checks and the project's flat timing and clock checks. Run R45, `make
signoff` from a clean checkout of `e49162f`, builds and signs off all five levels (the 1.0 partition and
top, the 1.1 ECO top and both 2.0 levels) with every project check on releases 1.1 and 2.0; its result is
in [Runs](runs/index.rst). Setup and hold are the sign-off command's worst slack over the three modes and
the slow, typical and fast corners, on extracted parasitics. The clock figures come from the project's
flat timing across the hierarchy (`make check-timing`). Release 1.1's figures (run R42) follow in
parentheses where they differ, and [the release notes](doc/release_notes.rst) list all releases.

| Target | Specification | Partition | Top | Run |
|---|---|---|---|---|
| Power on the sustained workload, typical corner (estimate; goal of release 2.0) | at most 68.2 mW | 12.56 mW (16.26 mW) | 65.48 mW in all (80.26 mW), 15.24 mW own (15.22 mW) | R44 |
| Setup slack, with 5% OCV and 3% uncertainty | at least 0 | +0.251 ns (+0.893 ns) | +0.588 ns (+0.269 ns) | R44 |
| Hold slack, 50 ps uncertainty | at least 0 | +0.055 ns (+0.076 ns) | +0.096 ns (+0.091 ns) | R44 |
| Flat setup and hold across the hierarchy | at least 0 | | +0.251 ns, +0.054 ns (+0.268, +0.008 ns) | R44 |
| Clock insertion delay, pin to flop or SRAM | at most 5.1 ns | | 3.92 ns, write clock (3.62 ns) | R44 |
| Skew within each clock domain | at most 0.7 ns | | 0.44 ns, write clock B (0.43 ns) | R44 |
| Write-clock skew across the 16 tracks' output registers | at most 0.5 ns | | 0.081 ns (0.079 ns) | R44 |
| Scan chains | at most 1,000 flops, none across a partition | 5 chains, longest 925 | 25 chains in all, the top's longest 530 (540) | R44 |
| Static IR drop per rail (estimate) | 1.5% per level, 3% in all | 0.071% (0.085%) | 0.196% (0.198%) | R44 |
| DRC (main and extra rules) and LVS | clean, no waiver | clean | clean | R44 |
| Die area (outline goal) | at most 1,405,000 and 6,620,000 um2 | 1,404,491 um2 | 6,618,008 um2 | R44 |
| Throughput at 137.5 MHz | 32 cells a cycle, 4.4 Gb/s | 32.0 cells a cycle | 32.0 cells a cycle | R44 bench |
| Band switch under sustained load | no cell lost, repeated or shifted | | passes on RTL and netlists | R44 bench |
| Pins, pin order and outline against the layout replaced | unchanged | unchanged | unchanged | R44 |
| Placed cells, fill and macros left out (estimate, not a limit) | about 83,000 in all | 25,616 (26,839) | 8,567 (8,481); 111,031 in all (115,837) | R44 |
| Starting utilization of a partition | 53% | 52.1% (52.3%) | | R44 |

Figures that rest on the SRAM's typical Liberty alone (power, IR drop) are estimates; the SRAMs carry
1.62 mW of the 2.0 figure. DRC and LVS treat the SRAM as a black box, and metal density was not checked.

## Status

Closed:

- Release 2.0 meets the power goal with 65.48 mW, 18.4% below release 1.1, and both of its levels passed
  the sign-off command on the working build (R44). The breakdown before and after, each change with its
  reason, and the changes that were tried and taken out are in [the plan](doc/plan.rst) (Revision 2.0)
  and [record 027](runs/027-release-2-0-power.rst). The partition's 2.0 netlist is proved equal to 1.1's
  with the gates of registers that may differ while unused held open.
- Release 1.1 is signed off (R42, and again R43 on this build, byte for byte), and release 1.0 (R34).

Open and known weaknesses:

- Run R45, `make signoff` from a clean checkout of `e49162f`, gave SIGNOFF PASS at all five levels and
  rebuilt the 1.0, 1.1 and 2.0 layouts byte for byte as R42 and R44, and every project check on 2.0 passed
  but the hand-off timing check. That check failed in both lanes, because the two lanes' checks wrote
  the same hand-off folder at the same time and each read the other's files. The lanes now keep
  separate folders, and the 2.0 hand-off check run alone on the same layouts (the working build of R44)
  passes at every level, mode and corner. A clean run with the fix has not been made, so the one clean
  run that the release asks for is still open.
- The top keeps no clock gate of its own: its gates cost about 1 ns of clock arrival, which broke the port
  skew, the domain skew or setup (record 027). The partition's setup slack fell to +0.251 ns, on the table
  read and add, which revision 2.0 leaves as they were.
- Flat hold in scan shift keeps 54 ps at the fast corner. Four mutants survive at the top and one at the
  partition, each with its reason in [the testbench notes](tb/README.rst), which also list a weakness found
  by an earlier draw. An extra testbench (`make check-extra-mutants`) catches that weakness and two of the
  top's survivors. The sign-off figures stay those of the locked testbench.
- A partition holds 25,616 placed cells against the planned 18,000, and the whole design 111,031 against
  the specification's estimate of about 83,000, which its synthesized logic meets. Repair, hold, tie,
  clock and port cells make the difference. Nothing was added or removed to reach a size.

## Use

The tests run with

    make ci

which [.ci/run](.ci/run) calls after installing what the checks need. It runs the sign-off command's
source, bench, coverage and mutant checks at both levels, on the ECO's patched sources and on the 2.0
sources, the 1.0 and 2.0 partitions through detailed placement with their equivalence (for 2.0 also
against release 1.1), the floorplan and scan check, the top's synthesis and the early sign-off checks,
the four-state reset simulation, and a check that every document parses.

    make check-extra check-extra-mutants

runs the extra testbench in `tests/` on the 2.0 sources and synthesized netlists, and requires it to fail
on each mutant in `tests/mutants/` ([the testbench notes](tb/README.rst)). Together they take about a
minute.

    make signoff

builds releases 1.0, 1.1 and 2.0 from synthesis to GDS, rerunning only the stages whose inputs changed:
both levels of 1.0 with the partition's views, the ECO of 1.1 on the routed 1.0 top, and both 2.0 levels
from the sources patched with `low_power/`. It checks the top's feed points against its routed straps and
the 2.0 pin lists against the released layouts, runs the sign-off command on all five levels in two lanes
(1.0 and 1.1 in one, 2.0 in the other), then every check of the project's own on releases 1.1 and 2.0,
collects the hand-off of release 2.0 and draws the layout pictures. It fails at the end if any step
failed, and is not part of CI.

    make handoff

collects the views of release 2.0 for chip integration in `build/handoff/` (`make handoff-1.1` those of
release 1.1 in `build/handoff_1_1/`): for each level the GDS, LEF, Liberty at the slow, typical and fast
corners, the final netlist, the sign-off run's SPEF at each corner, stand-alone constraints of each mode
and corner, and the IR report, with the skew report of the flat timing. It needs the sign-off runs and
the release's checks first. [The integration notes](doc/integration.rst) describe the block for the
chip. `make help` lists the single steps.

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
| `low_power/` | the RTL patch of revision 2.0, the released pin lists and the make include of release 2.0 |
| `tools/` | everything that names the flow's tools |
