#!/usr/bin/env python3
import argparse
import os
import sys

SESSIONS = ["band_a_slow", "band_a_fast", "band_b_slow", "band_b_fast"]
INSERTION_LIMIT_NS = 5.1      # the specification's, pin to flop or SRAM
SKEW_LIMIT_NS = 0.7           # the specification's, within each domain
TRACK_SKEW_LIMIT_NS = 0.5     # the specification's, across the 16 tracks' output registers
NUMBERS = ["setup_wns", "setup_tns", "hold_wns", "hold_tns", "unannotated", "sinks", "insertion", "skew",
           "track_skew", "track_registers"]
NAMES = ["insertion_clock", "skew_clock", "track_clock"]
CHECKS = ["FLAT TIMING", "CLOCK INSERTION", "CLOCK SKEW", "TRACK SKEW"]


def fail_all(message):
    for check in CHECKS:
        print(f"{check} FAIL: {message}")
    sys.exit(1)


def read_session(path):
    values = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail_all(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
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


def worst(sessions, key, larger=True):
    name = (max if larger else min)(sessions, key=lambda session: sessions[session][key])
    return sessions[name][key], name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    arguments = parser.parse_args()

    sessions = {name: read_session(os.path.join(arguments.directory, f"{name}.tsv")) for name in SESSIONS}
    failed = False

    setup, setup_session = worst(sessions, "setup_wns", larger=False)
    hold, hold_session = worst(sessions, "hold_wns", larger=False)
    setup_tns = min(values["setup_tns"] for values in sessions.values())
    hold_tns = min(values["hold_tns"] for values in sessions.values())
    unannotated = max(values["unannotated"] for values in sessions.values())
    verdict = "PASS" if setup >= 0 and hold >= 0 and unannotated == 0 else "FAIL"
    failed |= verdict == "FAIL"
    print(f"FLAT TIMING {verdict}: setup WNS {setup:.3f} ns ({setup_session}), TNS {setup_tns:.3f} ns; "
          f"hold WNS {hold:.3f} ns ({hold_session}), TNS {hold_tns:.3f} ns; "
          f"{int(unannotated)} loaded nets without parasitics")

    insertion, session = worst(sessions, "insertion")
    verdict = "PASS" if insertion <= INSERTION_LIMIT_NS else "FAIL"
    failed |= verdict == "FAIL"
    print(f"CLOCK INSERTION {verdict}: {insertion:.3f} ns on {sessions[session]['insertion_clock']} ({session}), "
          f"limit {INSERTION_LIMIT_NS} ns")

    skew, session = worst(sessions, "skew")
    verdict = "PASS" if skew <= SKEW_LIMIT_NS else "FAIL"
    failed |= verdict == "FAIL"
    print(f"CLOCK SKEW {verdict}: {skew:.3f} ns on {sessions[session]['skew_clock']} ({session}), "
          f"limit {SKEW_LIMIT_NS} ns")

    track_skew, session = worst(sessions, "track_skew")
    registers = int(sessions[session]["track_registers"])
    verdict = "PASS" if track_skew <= TRACK_SKEW_LIMIT_NS else "FAIL"
    failed |= verdict == "FAIL"
    print(f"TRACK SKEW {verdict}: {track_skew:.3f} ns across {registers} output registers on "
          f"{sessions[session]['track_clock']} ({session}), limit {TRACK_SKEW_LIMIT_NS} ns")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
