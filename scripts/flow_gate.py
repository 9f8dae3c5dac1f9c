#!/usr/bin/env python3
"""Hold a level's last flow reports to zero slack and clean checks, or to signoff/pending"""

import argparse
import math
import os
import sys

PENDING = "signoff/pending"

# Routed reports: one a mode and corner, and the summary of the router
CORNER_REPORTS = ("final_func_slow.txt", "final_func_fast.txt", "final_shift_slow.txt", "final_shift_fast.txt")
SUMMARY = "final_summary.txt"

# Lines that every routed timing report ends its sections with, so that a
# report cut short at a line boundary is found too
CORNER_KEYS = ("check_setup", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
               "max_slew_violations", "max_capacitance_violations", "max_fanout_violations")
TOP_KEYS = ("scan_into_partitions_setup_slack_ps", "scan_into_partitions_hold_slack_ps",
            "scan_out_of_partitions_setup_slack_ps", "scan_out_of_partitions_hold_slack_ps")
REVB_KEYS = ("revb_setup_wns_ps", "revb_setup_tns_ps", "revb_hold_wns_ps", "revb_hold_tns_ps")
SUMMARY_KEYS = ("router_markers", "antenna_violations")


def pending_keys(path):
    # Keys of the open items, one row each
    keys = {}
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    key, _, reason = line.partition(" ")
                    keys[key] = reason.strip()
    return keys


def read_figures(path, problems):
    # Read "key value" lines. A line without a value, or a last line without
    # its newline, means that the writer stopped short.
    name = os.path.basename(path)
    figures = {}
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        problems.append(f"cannot read {name}: {error.strerror}")
        return figures
    if not text.strip():
        problems.append(f"{name} is empty")
        return figures
    if not text.endswith("\n"):
        problems.append(f"{name} ends in the middle of a line, so it was cut short")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) < 2:
            problems.append(f"{name} line {number} has no value: {line.strip()}")
            continue
        figures[words[0]] = words[1]
    return figures


def number(figures, key, name, problems, kind=float):
    # A figure that the gate judges must be a finite number
    if key not in figures:
        problems.append(f"{name} has no {key}")
        return None
    try:
        value = kind(figures[key])
    except ValueError:
        problems.append(f"{name}: {key} is not a number: {figures[key]}")
        return None
    if not math.isfinite(value):
        problems.append(f"{name}: {key} is not a finite number: {figures[key]}")
        return None
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--build", help="folder of the level's reports (default build/LEVEL)")
    parser.add_argument("--pending", default=PENDING, help="open-item list")
    parser.add_argument("--routed", action="store_true",
                        help="the level must have its routed reports, with no fallback to an earlier stage")
    args = parser.parse_args()
    build = args.build or os.path.join("build", args.level)
    pending = pending_keys(args.pending)
    problems = []
    failures = []

    # Take the routed reports where the level is routed, else the placed ones
    routed = [name for name in CORNER_REPORTS + (SUMMARY,) if os.path.exists(os.path.join(build, name))]
    stage = "routed"
    reports = [os.path.join(build, name) for name in CORNER_REPORTS]
    if not routed and not args.routed:
        if os.path.exists(os.path.join(build, "global_route_summary.txt")):
            reports = [os.path.join(build, "global_route_summary.txt")]
            stage = "global-routed"
        else:
            reports = [path for path in (os.path.join(build, "place_summary.txt"),
                                         os.path.join(build, "place_shift_summary.txt")) if os.path.exists(path)]
            stage = "placed"
        if not reports:
            print(f"gate: {args.level} has no timing summary in {build}")
            print("0 passed, 1 failed")
            return 1
    print(f"gate: {args.level} {stage}, reports in {build}")

    # Timing of each mode and corner: constraints, setup and hold
    for path in reports:
        name = os.path.basename(path)
        if stage == "routed" and not os.path.exists(path):
            problems.append(f"no {name}")
            continue
        figures = read_figures(path, problems)
        if not figures:
            continue
        print(f"gate: {name}")
        keys = ("setup_wns_ps", "hold_wns_ps")
        if stage == "global-routed":
            keys = ("slow_setup_wns_ps", "slow_hold_wns_ps", "fast_setup_wns_ps", "fast_hold_wns_ps")
        if stage == "routed":
            required = CORNER_KEYS
            if args.level.startswith("kmb_top"):
                required += TOP_KEYS
            if any(key.startswith("revb_") for key in figures) or (args.level.startswith("kmb_join")
                                                                    and name == "final_func_slow.txt"):
                required += REVB_KEYS
                keys += ("revb_setup_wns_ps", "revb_hold_wns_ps")
            for key in required:
                if key not in figures and key not in keys:
                    problems.append(f"{name} has no {key}, so it was cut short")
            if figures.get("parasitics", "extracted") != "extracted":
                failures.append(("parasitics", f"{name}: parasitics {figures['parasitics']}, not extracted"))
        if stage != "global-routed" and "check_setup" in figures:
            print(f"gate:   check_setup {figures['check_setup']}")
            if figures["check_setup"] != "clean":
                failures.append(("constrained", f"{name}: check_setup {figures['check_setup']}"))
        elif stage == "placed":
            problems.append(f"{name} has no check_setup")
        for key in keys:
            value = number(figures, key, name, problems)
            if value is None:
                continue
            print(f"gate:   {key} {value}")
            if value < 0:
                failures.append(("slack", f"{name}: {key} {value}"))

    # Crowded grid edges of a level that reached global route only, from
    # the one report read above
    if stage == "global-routed":
        value = number(figures, "congested_edges", os.path.basename(reports[0]), problems, int)
        if value is not None:
            print(f"gate:   congested_edges {value}")
            if value != 0:
                failures.append(("routing", f"global_route_summary.txt: congested_edges {value}"))

    # Router markers and antennas of a routed level
    if stage == "routed":
        path = os.path.join(build, SUMMARY)
        if not os.path.exists(path):
            problems.append(f"no {SUMMARY}")
        else:
            figures = read_figures(path, problems)
            for key, check in zip(SUMMARY_KEYS, ("routing", "antenna")):
                value = number(figures, key, SUMMARY, problems, int)
                if value is None:
                    continue
                print(f"gate:   {key} {value}")
                if value != 0:
                    failures.append((check, f"{SUMMARY}: {key} {value}"))

    # Judge: a report that is missing, cut short or unreadable always
    # fails, and every other miss must be listed as open
    for text in problems:
        print(f"gate: FAIL, report not usable: {text}")
    unlisted = 0
    for check, text in failures:
        key = f"{args.level}:{check}"
        if key in pending:
            print(f"gate: listed as open, {key}: {text}")
        else:
            print(f"gate: FAIL, not listed as {key}: {text}")
            unlisted += 1
    failed = unlisted + len(problems)
    print(f"{0 if failed else 1} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
