#!/usr/bin/env python3
import argparse
import csv
import os
import sys

MODES = ["band_a", "band_b", "scan_shift"]
BANDS = ["band_a", "band_b"]
CORNERS = ["slow", "fast"]
SESSIONS = [f"{mode}_{corner}" for mode in MODES for corner in CORNERS]
INSERTION_LIMIT_NS = 5.1      # the specification's, pin to flop or SRAM, every clock in every mode
SKEW_LIMIT_NS = 0.7           # the specification's, within each domain
TRACK_SKEW_LIMIT_NS = 0.5     # the specification's, across the 16 tracks' output registers, in both bands
NUMBERS = ["setup_wns", "setup_tns", "hold_wns", "hold_tns", "unannotated", "sinks", "insertion", "skew",
           "track_skew", "track_registers"]
NAMES = ["insertion_clock", "skew_clock", "track_clock", "top_netlist", "partition_netlist", "top_spef",
         "partition_spef"]
CHECKS = ["FLAT TIMING", "CLOCK INSERTION", "CLOCK SKEW", "TRACK SKEW"]
ROW_KINDS = ["insertion", "domain", "tracks"]
ROW_FIELDS = ["kind", "clock", "root", "block", "sinks", "earliest", "mean", "latest"]
ROOTS = {
    "u_host_clock_mux.u_cell": "host clock tree, from the test mux on host_clk",
    "u_write_clock_mux.u_cell": "muxed write-clock tree, from the test mux after the glitch-free mux",
    "u_source_a_clock_mux.u_cell": "wclk_a side of the glitch-free mux, from the test mux on wclk_a",
    "u_source_b_clock_mux.u_cell": "wclk_b side of the glitch-free mux, from the test mux on wclk_b",
}


def fail_all(message):
    for check in CHECKS:
        print(f"{check} FAIL: {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail_all(f"cannot read {path}: {error.strerror}")


def read_session(path):
    values = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            fail_all(f"{path}:{number} is not a key and a value")
        values[fields[0]] = fields[1]
    for key in NUMBERS + NAMES:
        if key not in values:
            fail_all(f"{path} has no {key}")
    for key in NUMBERS:
        try:
            values[key] = float(values[key])
        except ValueError:
            fail_all(f"{path}: {key} is not a number")
    return values


def read_rows(path):
    rows = list(csv.DictReader(read_lines(path), delimiter="\t"))
    if not rows or list(rows[0].keys()) != ROW_FIELDS:
        fail_all(f"{path} has no rows under the header {' '.join(ROW_FIELDS)}")
    for number, row in enumerate(rows, 2):
        if row["kind"] not in ROW_KINDS or None in row.values():
            fail_all(f"{path}:{number} is not a row of the clocks table")
        try:
            row["sinks"] = int(row["sinks"])
            for key in ["earliest", "mean", "latest"]:
                row[key] = float(row[key])
        except ValueError:
            fail_all(f"{path}:{number} has a field that is not a number")
    for kind in ROW_KINDS:
        if not any(row["kind"] == kind for row in rows):
            fail_all(f"{path} has no {kind} row")
    return rows


def worst(sessions, key, larger=True):
    name = (max if larger else min)(sessions, key=lambda session: sessions[session][key])
    return sessions[name][key], name


def over(names):
    return f"; over the limit in {', '.join(names)}" if names else ""


def rows_of(rows, kind):
    for session in SESSIONS:
        mode, corner = session.rsplit("_", 1)
        for row in rows[session]:
            if row["kind"] == kind:
                yield mode, corner, row


def write_report(path, sessions, rows):
    lines = ["Clock insertion delay and skew of write_formatter, flat across both levels", ""]
    lines.append("Written by scripts/timing_summary.py from the flat timing of make check-timing, on")
    for key in ["top_netlist", "partition_netlist", "top_spef", "partition_spef"]:
        lines += [f"  {source}" for source in sorted({values[key] for values in sessions.values()})]
    lines += [
        "",
        "Latency counts from each clock's own edge at its source pin to the rising clock input of each",
        "register or SRAM, with propagated clocks and the constraints of each mode. In the bands a domain is",
        "one clock behind one root cell, over all its sinks in both levels (block all). In scan_shift every",
        "register runs on scan_clk, and skew is given for each tree that the scan chains keep to, at the top",
        "and in each partition, over the chains' registers. The root cells are:",
        "",
    ]
    roots = sorted({row["root"] for mode, corner, row in rows_of(rows, "domain")})
    width = max(len(root) for root in roots)
    lines += [f"  {root:<{width}}  {ROOTS.get(root, '')}".rstrip() for root in roots]

    lines += ["", "Insertion delay (ns)", ""]
    lines.append(f"{'mode':<11} {'corner':<7} {'clock':<9} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7}")
    for mode, corner, row in rows_of(rows, "insertion"):
        lines.append(f"{mode:<11} {corner:<7} {row['clock']:<9} {row['sinks']:>6} {row['earliest']:>7.3f} "
                     f"{row['mean']:>7.3f} {row['latest']:>7.3f}")

    lines += ["", "Skew within each domain (ns)", ""]
    lines.append(f"{'mode':<11} {'corner':<7} {'clock':<9} {'tree':<{width}} {'block':<14} {'sinks':>6} "
                 f"{'min':>7} {'max':>7} {'skew':>7}")
    for mode, corner, row in rows_of(rows, "domain"):
        lines.append(f"{mode:<11} {corner:<7} {row['clock']:<9} {row['root']:<{width}} {row['block']:<14} "
                     f"{row['sinks']:>6} {row['earliest']:>7.3f} {row['latest']:>7.3f} "
                     f"{row['latest'] - row['earliest']:>7.3f}")

    lines += ["", "Write-clock skew across the 16 tracks' output registers (ns)", ""]
    lines.append(f"{'mode':<11} {'corner':<7} {'clock':<9} {'registers':>9} {'min':>7} {'max':>7} {'skew':>7}")
    for mode, corner, row in rows_of(rows, "tracks"):
        lines.append(f"{mode:<11} {corner:<7} {row['clock']:<9} {row['sinks']:>9} {row['earliest']:>7.3f} "
                     f"{row['latest']:>7.3f} {row['latest'] - row['earliest']:>7.3f}")

    lines += [
        "",
        f"Limits: insertion {INSERTION_LIMIT_NS} ns for every clock, skew {SKEW_LIMIT_NS} ns within each domain, and "
        f"{TRACK_SKEW_LIMIT_NS} ns",
        "across the tracks' output registers in both bands.",
    ]
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--report", help="skew report to write")
    arguments = parser.parse_args()

    if arguments.report and os.path.exists(arguments.report):
        os.remove(arguments.report)
    sessions = {name: read_session(os.path.join(arguments.directory, f"{name}.tsv")) for name in SESSIONS}
    rows = {name: read_rows(os.path.join(arguments.directory, f"{name}.clocks.tsv")) for name in SESSIONS}
    bands = {name: values for name, values in sessions.items() if name.rsplit("_", 1)[0] in BANDS}
    failed = False

    setup, setup_session = worst(sessions, "setup_wns", larger=False)
    hold, hold_session = worst(sessions, "hold_wns", larger=False)
    setup_tns = min(values["setup_tns"] for values in sessions.values())
    hold_tns = min(values["hold_tns"] for values in sessions.values())
    unannotated = max(values["unannotated"] for values in sessions.values())
    missed = [name for name, values in sessions.items()
              if values["setup_wns"] < 0 or values["hold_wns"] < 0 or values["unannotated"] > 0]
    verdict = "FAIL" if missed else "PASS"
    failed |= verdict == "FAIL"
    print(f"FLAT TIMING {verdict}: setup WNS {setup:.3f} ns ({setup_session}), TNS {setup_tns:.3f} ns; "
          f"hold WNS {hold:.3f} ns ({hold_session}), TNS {hold_tns:.3f} ns; "
          f"{int(unannotated)} loaded nets without parasitics{over(missed)}")

    insertion, session = worst(sessions, "insertion")
    missed = [name for name, values in sessions.items() if values["insertion"] > INSERTION_LIMIT_NS]
    verdict = "FAIL" if missed else "PASS"
    failed |= verdict == "FAIL"
    print(f"CLOCK INSERTION {verdict}: {insertion:.3f} ns on {sessions[session]['insertion_clock']} ({session}), "
          f"limit {INSERTION_LIMIT_NS} ns{over(missed)}")

    skew, session = worst(sessions, "skew")
    missed = [name for name, values in sessions.items() if values["skew"] > SKEW_LIMIT_NS]
    verdict = "FAIL" if missed else "PASS"
    failed |= verdict == "FAIL"
    print(f"CLOCK SKEW {verdict}: {skew:.3f} ns on {sessions[session]['skew_clock']} ({session}), "
          f"limit {SKEW_LIMIT_NS} ns{over(missed)}")

    track_skew, session = worst(bands, "track_skew")
    registers = int(bands[session]["track_registers"])
    missed = [name for name, values in bands.items() if values["track_skew"] > TRACK_SKEW_LIMIT_NS]
    verdict = "FAIL" if missed else "PASS"
    failed |= verdict == "FAIL"
    print(f"TRACK SKEW {verdict}: {track_skew:.3f} ns across {registers} output registers on "
          f"{bands[session]['track_clock']} ({session}), limit {TRACK_SKEW_LIMIT_NS} ns{over(missed)}")

    if arguments.report:
        write_report(arguments.report, sessions, rows)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
