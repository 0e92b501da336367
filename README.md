# Write formatter

The write formatter of a 16-track tape drive channel chip turns per-track write data from the buffer
manager into precompensated bit-cell transition positions for the write-driver PHY, and keeps writing
through a change of tape speed. It is built in IHP SG13G2 with a 137.5 MHz write clock, and in a faster
grade with write clock A at 150 MHz, which from release 3.1 carries spare cells for metal-only fixes. The top level, `write_formatter`, holds the parser, the speed-change
sequencer and the glitch-free write-clock mux in a west spine, beside four copies of the hardened
partition `track_partition`, each of which serves four tracks with one two-port SRAM per track. The
specification is [the plan](doc/plan.rst), and the ports and registers are in [the interface
specification](doc/interface.rst).

![The routed top of release 4.0 with its four partitions (left) and one routed partition (right), spare clusters in red](doc/layout_40.png)

The picture is written by `make doc-picture-40` from the layouts of run R79: the routed top and partition
of release 4.0, with each cluster of spare cells marked in red. `make doc-picture` draws [release
3.1](doc/layout.png) from the layouts of run R59, which release 3.2 changes in wires alone.

## Targets and results

Release 4.0 is the current release: release 3.2 with FIFOs of 512 words, on new outlines (Status, below).
Release 3.2 is release 3.1 with one rule of the speed-change sequencer changed as a
metal-only ECO. A change with `CHANGE_STEP` of 0 moves the ratio to its goal in the first write-clock cycle
of each ramp, without waiting for `CHANGE_INTERVAL` (the plan, Revision 3.2). The ECO takes ten spare
cells of the routed 3.1 top and changes wires and vias alone: no cell is added, moved or resized, and
the base layers, clock tree, pins and outline are those of 3.1. Release 3.1 is release 3.0 with spare
cells designed into both levels (the plan, Revision 3.1), a drop-in for 3.0 with the same pins, outlines
and feed points. Releases 1.0 to 4.0 are signed off together by run R79 (Status, below), and releases 1.0
to 3.2 were before by run R67, `make signoff` from a clean
clone of `1efde81`: SIGNOFF PASS at all ten levels in every mode with the lock check passing, every
project check passing on releases 1.0 to 3.2 with every bad input failing as it must, the layouts of
every level equal to `runs/layout_digests.txt`, and the release bars (`--release`) passing at the 3.1
partition, the 3.1 top and the 3.2 top in R68 ([record 033](runs/033-releases-3-1-3-2-clean-signoff.rst)).
The first sign-off of 3.1 and 3.2 was R59 at `43f56a2` ([record 031](runs/031-release-3-1-spares-3-2-eco.rst)).
Release 3.0 was first signed off by run R54 ([record 030](runs/030-release-3-0-signoff.rst)), and the
release notes list all releases.

Setup and hold are the sign-off command's worst slack over the three modes and the slow, typical and fast
corners, on extracted parasitics. The clock figures come from the project's flat timing across the
hierarchy (`make check-timing`). Each cell gives the partition's figure, then the top's. Release 3.2 keeps
the 3.1 partition, so its first figure is the partition's of 3.1.

| Target | Specification | Release 4.0, R79 at `6d4736e` | Release 3.2, R59 and R67 | Release 3.1, R59 and R67 | Release 3.0, R54 at `cec1987` |
|---|---|---|---|---|---|
| Write clock A | 150 MHz | 6.666 ns | 6.666 ns | 6.666 ns | 6.666 ns |
| Setup slack, with 5% OCV and 3% uncertainty | at least 0 | +0.367 ns, +0.476 ns | +0.297 ns, +0.262 ns | +0.297 ns, +0.514 ns | +0.452 ns, +0.560 ns |
| Hold slack, 50 ps uncertainty | at least 0 | +0.048 ns, +0.105 ns | +0.060 ns, +0.104 ns | +0.060 ns, +0.104 ns | +0.056 ns, +0.095 ns |
| Flat setup and hold across the hierarchy | at least 0 | +0.367 ns, +0.037 ns | +0.261 ns, +0.024 ns | +0.296 ns, +0.024 ns | +0.451 ns, +0.052 ns |
| Clock insertion delay, pin to flop or SRAM | at most 5.1 ns | 3.77 ns, write clock | 3.90 ns, write clock | 3.90 ns, write clock | 3.73 ns, write clock |
| Skew within each clock domain | at most 0.7 ns | 0.33 ns, write clock | 0.28 ns, host clock | 0.28 ns, host clock | 0.34 ns, host clock |
| Write-clock skew across the 16 tracks' output registers | at most 0.5 ns | 0.079 ns | 0.085 ns | 0.085 ns | 0.056 ns |
| Latency from the bit buffer to the pins, equal on all tracks | at most 7 cycles | 7 cycles | 7 cycles | 7 cycles | 7 cycles |
| Every crossing and asynchronous input bounded | 6.5 ns | met | met | met | met |
| Scan chains | at most 1,000 flops, none across a partition | 5 chains, longest 931; 25 in all | 5 chains, longest 925; 25 in all | 5 chains, longest 925; 25 in all | 5 chains, longest 925; 25 in all |
| Static IR drop per rail (estimate) | 1.5% per level, 3% in all | 0.097%, 0.175% | 0.087%, 0.190% | 0.087%, 0.190% | 0.081%, 0.185% |
| DRC (main and extra rules) and LVS | clean, no waiver | clean | clean | clean | clean |
| Power on the sustained workload, typical corner (estimate) | no goal | 14.45 mW, 73.46 mW in all | 14.45 mW, 73.47 mW in all | 14.45 mW, 73.47 mW in all | 14.16 mW, 72.16 mW in all |
| Throughput | 32 cells a cycle (4.8 Gb/s) | 32.0 cells a cycle | 32.0 cells a cycle | 32.0 cells a cycle | 32.0 cells a cycle |
| Band switch under sustained load | no cell lost, repeated or shifted | passes on RTL and netlists | passes on RTL and netlists | passes on RTL and netlists | passes on RTL and netlists |
| Die area (outline goal) | at most 1,405,000 and 6,620,000 um2 (4.0: 1,842,000 and 8,762,000 um2) | 1,822,164 and 8,579,077 um2 | 1,404,491 and 6,618,008 um2 | 1,404,491 and 6,618,008 um2 | 1,404,491 and 6,618,008 um2 |
| Pins, pin order and outline against the layout replaced | unchanged | new outlines and pins | unchanged (3.1), base layers and clock tree too | unchanged (3.0) | unchanged (2.0) |
| Spare cells: clusters, share of cell area, largest distance (plan) | 1 to 3% of cell area | 32 and 22; 1.87% and 3.74%; 183.8 um (220) and 236.5 um (250), every placed cell | as 3.1, 10 of the top's in use | 42 and 15; 2.46% and 2.65%; 198.6 um (220) and 224.5 um (250) | none |
| Metal-only ECO: cells changed, nets routed again (plan) | none changed; at most 100 |  | 0; 98 |  |  |
| Placed cells, fill and macros left out (estimate, not a limit) | about 83,000 in all | 26,837, 9,034; 116,382 in all | 27,097, 8,715; 117,103 in all | 27,097, 8,715; 117,103 in all | 25,613, 8,356; 110,808 in all |
| Starting utilization of a partition | 53% | 53.0% | 53.2% | 53.2% | 52.3% |

Figures that rest on the SRAM's typical Liberty alone (power, IR drop) are estimates; the SRAMs carry
about 1.6 mW of either figure. DRC and LVS treat the SRAM as a black box, and metal density was not
checked. Release 1.1's figures (run R42) are in [the release notes](doc/release_notes.rst).

## Status

Release 4.0 is the current release, signed off with every earlier one by run R79, `make signoff` from a
clean clone of `6d4736e`: SIGNOFF PASS at all twelve levels in every mode with the lock check passing
(the 4.0 die goals included), every project check passing on releases 1.0 to 4.0 with every bad input
failing as it must, and the layouts of releases 1.0 to 3.2 equal to `runs/layout_digests.txt`. Its release
bars (`--release`) passed at both 4.0 levels in run R80 ([record 035](runs/035-release-4-0-closure.rst)).
It is release 3.2 with each track's FIFO a two-port 512x32 SRAM, read over two cycles (the plan, Revision
4.0), on new outlines: a partition of 1,261.92 x 1,443.96 um (1,822,164 um2, 53.0% starting utilization)
and a top of 1,453.92 x 5,900.58 um (8,579,077 um2). It is not a drop-in for 3.2 (the release notes). The
RTL is frozen at `1efde81`, and closure changed only the flow's scripts and the partition's scan-shift
constraints (the plan, Revision 4.0, Closure).

Closed:

- Release 4.0's closure: flat hold in scan shift between a partition's two trees went from +16 to +37 ps,
  with every partition clock pin's leaf one cell and a window of 0.1 ns between the two pins in the
  partition's own constraints (Z1); the hand-off constraints carry the two-cycle read, and the hand-off
  check fails without it (Z2); the partition starts at 53.0% (Z3); the east strip is 32 um (Z4); the
  shares of the write-clock skew count the SRAMs' read clocks and add up to the flat figure (Z6); the
  feed points are the strap ends at the die's edge, from which the top's IR drop is 0.175% (Z8); and every
  placed cell of the top lies within 236.5 um of a spare cluster (Z12).
- Release 3.2 moves the ratio for a step of 0 in the ramp's first cycle, made on the routed 3.1 top
  with ten spare cells and new wires alone (run R59, commit `43f56a2`). A review of the revision found
  two serious faults in the text, the interface's old rule and an undefined cycle, both fixed (design
  review, Y1 to Y12). The extra testbench holds the rule to its cycle and fails on the 3.1 RTL and on
  each of its mutants.
- Release 3.1 carries 42 clusters of spare cells in each partition and 15 at the top, 2.46% and 2.65% of
  the cell area, at the starting utilization of 53.2% (run R59). The spare-cell check fails as it must on
  a partition with a cluster removed.
- Release 3.0 meets every target at 150 MHz. Timing the 2.0 layouts under its constraints (run R49) showed
  one failing class, the partition's table read, add and re-slot in one cycle (-0.335 ns). The re-slot now
  takes both cycles from registers, which spends the cycle of latency that the plan kept in reserve, and
  both levels closed at the first build with the flow of release 2.0 ([record 029](runs/029-release-3-0-150mhz.rst),
  and the plan's Revision 3.0). A review of the revision found no serious fault (design review, X1 to X5).
- Release 2.0 is signed off (R47), release 1.1 (R42, and again in R43 and R47), and release 1.0 (R34, and
  again in R47).

Open and known weaknesses:

- Release 4.0's top spares take 3.74% of its cell area, beyond the spare plan's 1 to 3%. Covering every
  row of the spine within 250 um takes 18 clusters and the PHY groups four more, so the share and the
  distance cannot both be met at this outline, and the distance was kept. The partition's worst path keeps +0.367 ns, and one build on the way
  left +0.210 ns there, with its placement driving the table read through weaker cells.
- Release 4.0's partition is signed off in scan shift with its two clock pins up to 0.1 ns apart, so its
  worst hold is now in scan shift, +0.048 ns against +0.066 ns in the bands, and shift repair added 115
  hold buffers. The top keeps the pins
  within 22 ps, and a shift-only delay that would centre them was dropped because placement misjudged it.
- The tops of releases 1.0 to 3.2 keep three feed points at strap ends inside the die, which the chip
  grid cannot reach. Their layouts and sign-off stay as released.
- Neither bench that the sign-off command runs makes a step-0 change while the grid runs, so its mutant
  draw cannot catch a fault in the new rule of 3.2. The extra testbench does, on the RTL alone; the
  netlists are tied to the rule by equivalence.
- Release 3.2 routed 98 nets again against a goal of 100, among them 60 neighbours that the router moved
  and one host clock net.
- Release 3.1's partition keeps +0.297 ns of setup against +0.452 ns in 3.0, and flat hold in scan shift
  24 ps at the fast corner (52 ps in 3.0).
- The top's PHY slot buffers along the east edge lie 1.3 mm from the nearest spare cluster.
- The spares in use in 3.2 join the logic that scan tests, so the chip's test patterns must be made again.
- Release 3.0 has no latency in reserve. Its gap bounds and latency differ from 2.0's, which the chip's
  head-skew calibration and software must take (the integration notes).
- The locked bench runs unchanged on release 3.0 with write clock A at 7.272 ns, and its gap bounds count
  six stages. A legal 3.0 switch can leave them, and they held at seed 1 only (design review, X4).
- A step of 0 moves the ratio to its goal at the end of the first interval, in every release. The plan and
  the interface used to say "at once", and now state what the logic does (design review, X5).
- The top keeps no clock gate of its own, because the tree builder does not balance the trees behind a
  gate against the others (record 027). So the top draws what release 1.1 drew.
- Flat hold in scan shift keeps 52 ps at the fast corner in release 3.0 and 54 ps in 2.0, into a
  partition's write-pointer synchronizer. In release 1.1 it keeps 8 ps, at a PHY slot port.
- In releases 2.0 and 3.0 four mutants of the sign-off command's draw over all modules and three in
  control logic survive at the top, and one at the partition, each with its reason in [the testbench
  notes](tb/README.rst). The extra testbench catches two of the top's, both in control logic.
- Metal density and the SRAMs' insides are not checked, and power and IR rest on the SRAM's typical view.
- A partition holds about 25,600 placed cells against the planned 18,000, and the whole design about
  111,000 against the specification's estimate of about 83,000, which its synthesized logic meets. Repair,
  hold, tie, clock and port cells make the difference. Nothing was added or removed to reach a size.

## Use

The tests run with

    make ci

which [.ci/run](.ci/run) calls after installing what the checks need. It runs the sign-off command's
source, bench, coverage and mutant checks at both levels of releases 1.0, 2.0 and 3.0 and at the ECO top
of 1.1, each partition of 1.0, 2.0 and 3.0 through detailed placement with its equivalence (for 2.0 also
against release 1.1), the floorplan and scan check, each top's synthesis and the early sign-off checks,
the extra testbench on the 2.0 and 3.0 sources and netlists with its mutants, the locked testbench on
the 3.0 RTL and netlists, the four-state reset simulation, and a check that every document parses. For
release 3.2 it runs the top's synthesis and early checks, the sign-off command's source and bench checks,
and the extra and locked testbenches on its RTL and netlists, and for release 3.1 the partition through
detailed placement with its spares against the spare plan and the spare check's bad input. For release
4.0 it runs the sign-off command's source, bench, coverage and mutant checks at the partition, the top's
synthesis, early checks and bench, and the partition through detailed placement with its equivalence,
floorplan and scan check and early checks. The steps run
in five lanes side by side, each on three cores of its own at a pinned thread count, and each step's log
and verdict stay in `build/ci/`. With release 4.0 in it, 53 steps passed in 1,081 s from a clean clone of `06e2986`
with an empty HOME and nothing else running (run R81, [record 035](runs/035-release-4-0-closure.rst)),
within the 20 minutes aimed at. The four tops' function checks, mostly mutants, take 741 to 837 s each
on three cores and set the longest lanes. Before release 4.0, 45 steps took 814 s (run R61).

Three checks of releases 3.1 and 3.2 are left to `make signoff`, which runs them all. The sign-off
command's mutants of the 3.2 top would be a fifth top's draw of about 800 s on three cores, in a lane
that is already full, and would take CI past 20 minutes. The 3.1 levels' function checks are those of
release 3.0, whose RTL and bench they keep, and CI runs them once, for 3.0. The spare check on the routed
3.1 and 3.2 levels needs their full layouts.

    make check-extra check-extra-mutants
    make check-extra-150 check-extra-mutants-150 check-locked-bench-150
    make check-extra-32 check-extra-mutants-32 check-locked-bench-32

run the extra testbench in `tests/` on the sources and synthesized netlists of release 2.0, 3.0 or 3.2,
and require it to fail on each mutant in `tests/mutants/` ([the testbench notes](tb/README.rst)). The
last target of each line runs the locked testbench on that release's RTL and netlists. Each line takes
about two minutes.

    make spares eco32 check-spares check-spares-case

build both levels of release 3.1 with their spare cells and the 3.2 ECO on the routed 3.1 top, and check
each level's spares against the plan, and the check against a partition with a cluster removed.

    make signoff

builds releases 1.0 to 4.0 from synthesis to GDS, rerunning only the stages whose inputs changed: both
levels of 1.0 with the partition's views, the ECO of 1.1 on the routed 1.0 top, both 2.0 levels from the
sources patched with `low_power/`, both 3.0 levels from the 2.0 sources patched with `grade_150/`, both
3.1 levels from the 3.0 netlists with their spares (`spares/`), the 3.2 ECO on the routed 3.1 top
(`eco/step_zero/`), and both 4.0 levels from the 3.2 sources patched with `deep_fifo/`. It checks the top's feed points against its routed straps and the 2.0 pin lists
against the released layouts, runs the sign-off command on all twelve levels in five lanes (1.0 and 1.1,
2.0, 3.0, 3.1 and 3.2, 4.0), then every check of the project's own on releases 1.0 to 4.0 with the extra
testbench and the spare check, the locked testbench's function checks on 3.0, 3.2 and 4.0, collects the
hand-off of releases 2.0, 3.0, 3.1, 3.2 and 4.0 and draws the layout pictures. It fails at the end if any step
failed, and is not part of CI. From a clean clone of `6d4736e`, with nothing else running, it took 135
minutes (run R79, [record 035](runs/035-release-4-0-closure.rst)). `make layout-digests` then compares the final DEF and GDS
of every level with `runs/layout_digests.txt`.

    make deep-fifo-signoff deep-fifo-checks deep-fifo-check-spares deep-fifo-pin-window-case
    make check-extra-40 check-extra-mutants-40 check-locked-bench-40

build both levels of release 4.0 alone, run the sign-off command on them, then the project's checks with
their bad inputs, the spare check of both levels, and the extra and locked testbenches on the 4.0 RTL and
netlists. `make doc-picture-40` draws [both 4.0 levels](doc/layout_40.png) with their spare clusters,
from the layouts of run R79.

    make handoff
    make handoff-3.0 handoff-3.1 handoff-3.2 handoff-4.0

collect the views of release 2.0 in `build/handoff/` and of releases 3.0 to 4.0 in `build/handoff_3_0/`
to `build/handoff_4_0/` for chip integration (`make handoff-1.1` those of release 1.1 in
`build/handoff_1_1/`): for each level the GDS,
LEF, Liberty at the slow, typical and fast corners, the final netlist, the sign-off run's SPEF at each
corner, stand-alone constraints of each mode and corner, and the IR report, with the skew report of the
flat timing. They need the sign-off runs and the release's checks first. [The integration
notes](doc/integration.rst) describe the block for the chip. `make help` lists the single steps.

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
| `tests/` | the project's own checks (reset state, scan shift), their bad inputs in `tests/cases/`, and the extra testbench with its checkers and mutants |
| `constraints/` | SDC of each level for `band_a`, `band_b` and `scan_shift`, and the figures of each speed grade |
| `flow/` | layout scripts, one per stage from the floorplan to the ECO and the final database, and each level's floorplan, power grid and clock tree settings |
| `scripts/` | floorplan and scan check, flat timing and skew report, utilization, cell count, hand-off constraints and their check, IR report, CI steps and the make includes of the checks |
| `signoff/` | sign-off configuration and limits of each level, and the top's feed points |
| `designs/` | the design descriptions that the sign-off configuration reads |
| `doc/` | the plan, interface, constraints, integration notes, design review and release notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `eco/` | the RTL and testbench patches of revision 1.1 and the make include of its ECO, and the RTL patch, net list and spare-cell patch of revision 3.2 with the make include of its metal-only ECO |
| `low_power/` | the RTL patch of revision 2.0, the released pin lists and the make include of release 2.0 |
| `grade_150/` | the RTL patch of revision 3.0 (write clock A at 150 MHz) and the make include of release 3.0 |
| `spares/` | the make include of release 3.1, whose spare cells `flow/spare_cells.tcl` makes and places |
| `deep_fifo/` | the RTL and testbench patches of revision 4.0 (512-word FIFOs) and the make include of its levels |
| `tools/` | everything that names the flow's tools |
