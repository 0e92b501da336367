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
Drawn from the layouts of run R47 it is the same file.

## Targets and results

Release 2.0 is the current release: the function of specification revision 1.1 with less power, as a
drop-in for release 1.1 with the same pins, outlines and feed points. Both levels are new layouts built
from the 1.1 sources with the patch in `low_power/`, which puts clock gates in front of the partition's
rarely loaded registers. It is signed off by run R47, `make signoff` from a clean clone of `1065c90`:
SIGNOFF PASS at all five levels (the 1.0 partition and top, the 1.1 ECO top and both 2.0 levels) in every
mode, with the lock check passing, and every project check passing on releases 1.0, 1.1 and 2.0
([record 028](runs/028-release-2-0-signoff.rst)). The sign-off command's release bars (`--release`)
passed at all five levels on that build (run R48). Setup and hold are the sign-off command's worst slack
over the three modes and the slow, typical and fast corners, on extracted parasitics. The clock figures
come from the project's flat timing across the hierarchy (`make check-timing`). Release 1.1's figures
(run R42, equal in R47) follow in parentheses where they differ, and [the release notes](doc/release_notes.rst)
list all releases.

| Target | Specification | Partition | Top | Run |
|---|---|---|---|---|
| Power on the sustained workload, typical corner (estimate; goal of release 2.0) | at most 68.2 mW | 12.56 mW (16.26 mW) | 65.48 mW in all (80.26 mW), 15.24 mW own (15.22 mW) | R47 |
| Setup slack, with 5% OCV and 3% uncertainty | at least 0 | +0.251 ns (+0.893 ns) | +0.588 ns (+0.269 ns) | R47 |
| Hold slack, 50 ps uncertainty | at least 0 | +0.055 ns (+0.076 ns) | +0.096 ns (+0.091 ns) | R47 |
| Flat setup and hold across the hierarchy | at least 0 | | +0.251 ns, +0.054 ns (+0.268, +0.008 ns) | R47 |
| Clock insertion delay, pin to flop or SRAM | at most 5.1 ns | | 3.92 ns, write clock (3.62 ns) | R47 |
| Skew within each clock domain | at most 0.7 ns | | 0.44 ns, write clock B (0.43 ns) | R47 |
| Write-clock skew across the 16 tracks' output registers | at most 0.5 ns | | 0.081 ns (0.079 ns) | R47 |
| Scan chains | at most 1,000 flops, none across a partition | 5 chains, longest 925 | 25 chains in all, the top's longest 530 (540) | R47 |
| Static IR drop per rail (estimate) | 1.5% per level, 3% in all | 0.071% (0.085%) | 0.196% (0.198%) | R47 |
| DRC (main and extra rules) and LVS | clean, no waiver | clean | clean | R47 |
| Die area (outline goal) | at most 1,405,000 and 6,620,000 um2 | 1,404,491 um2 | 6,618,008 um2 | R47 |
| Throughput at 137.5 MHz | 32 cells a cycle, 4.4 Gb/s | 32.0 cells a cycle | 32.0 cells a cycle | R47 bench |
| Band switch under sustained load | no cell lost, repeated or shifted | | passes on RTL and netlists | R47 bench |
| Pins, pin order and outline against the layout replaced | unchanged | unchanged | unchanged | R47 |
| Placed cells, fill and macros left out (estimate, not a limit) | about 83,000 in all | 25,616 (26,839) | 8,567 (8,481); 111,031 in all (115,837) | R47 |
| Starting utilization of a partition | 53% | 52.1% (52.3%) | | R47 |

Figures that rest on the SRAM's typical Liberty alone (power, IR drop) are estimates; the SRAMs carry
1.62 mW of the 2.0 figure. DRC and LVS treat the SRAM as a black box, and metal density was not checked.

## Status

Closed:

- Release 2.0 is signed off (R47). It meets the power goal with 65.48 mW, 18.4% below release 1.1. The
  breakdown before and after, each change with its reason, and the changes that were tried and taken out
  are in [the plan](doc/plan.rst) (Revision 2.0) and [record 027](runs/027-release-2-0-power.rst). The
  partition's 2.0 netlist is proved equal to 1.1's with the gates of registers that may differ while
  unused held open. R47 rebuilt the same DEF and GDS at all five levels as the clean run before it (R46),
  and `make layout-digests` compares a build with them. The files of R42 and R44 were not kept, so R47
  is held against them by its figures and picture, which are the same (record 028).
- Release 1.1 is signed off (R42, and again in R43 and R47), and release 1.0 (R34, and again in R47).

Open and known weaknesses:

- The top keeps no clock gate of its own. Behind a gate its registers clock about 1 ns later, and the
  tree builder does not balance the trees behind a gate against the others, which broke the port skew,
  the domain skew or setup (record 027). So the top draws what release 1.1 drew. The partition's setup
  slack fell to +0.251 ns, on the table read and add, which revision 2.0 leaves as they were.
- Flat hold in scan shift keeps 54 ps at the fast corner in release 2.0, into a partition's write-pointer
  synchronizer. In release 1.1 it keeps 8 ps, at a PHY slot port against the tester's budget.
- Four mutants survive the sign-off command's draw at the top and one at the partition, each with its
  reason in [the testbench notes](tb/README.rst). An extra testbench (`make check-extra-mutants`) catches
  the top's survivor in the sequencer's held command, one of release 1.1's and a weakness that an earlier
  draw found in the shadow grid. The sign-off figures stay those of the locked testbench. The locked model
  cannot follow a ramp step of 0, so no bench checks that jump while the grid runs.
- Metal density and the SRAMs' insides are not checked, and power and IR rest on the SRAM's typical view.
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
the extra testbench on the 2.0 sources and netlists with its mutants, the four-state reset simulation,
and a check that every document parses. The steps run in five lanes side by side, each on cores of its
own at a pinned thread count, and each step's log and verdict stay in `build/ci/`. On this machine it
took 750 s with nothing else running, against 1,064 s one step at a time (record 028).

    make check-extra check-extra-mutants

runs the extra testbench in `tests/` on the 2.0 sources and synthesized netlists, and requires it to fail
on each mutant in `tests/mutants/` ([the testbench notes](tb/README.rst)). Together they take about a
minute.

    make signoff

builds releases 1.0, 1.1 and 2.0 from synthesis to GDS, rerunning only the stages whose inputs changed:
both levels of 1.0 with the partition's views, the ECO of 1.1 on the routed 1.0 top, and both 2.0 levels
from the sources patched with `low_power/`. It checks the top's feed points against its routed straps and
the 2.0 pin lists against the released layouts, runs the sign-off command on all five levels in two lanes
(1.0 and 1.1 in one, 2.0 in the other), then every check of the project's own on releases 1.0, 1.1 and
2.0 with the extra testbench, collects the hand-off of release 2.0 and draws the layout pictures. It
fails at the end if any step failed, and is not part of CI. From a clean clone it took 68.5 minutes (run
R47). `make layout-digests` then compares the final DEF and GDS of every level with those of R47.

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
