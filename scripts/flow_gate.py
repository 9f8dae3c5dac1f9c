#!/usr/bin/env python3
"""Hold a level's last flow reports to zero slack and clean checks, or to signoff/pending"""

import argparse
import glob
import os
import sys

PENDING = "signoff/pending"


def pending_keys():
    # Keys of the open items, one row each
    keys = {}
    if os.path.exists(PENDING):
        with open(PENDING) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    key, _, reason = line.partition(" ")
                    keys[key] = reason.strip()
    return keys


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2:
                figures[words[0]] = words[1]
            elif words:
                figures[words[0]] = ""
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    args = parser.parse_args()
    build = os.path.join("build", args.level)
    pending = pending_keys()

    # Take the routed reports where the level is routed, else the placed ones
    reports = sorted(glob.glob(os.path.join(build, "final_*_*.txt")))
    stage = "routed"
    if not reports and os.path.exists(os.path.join(build, "global_route_summary.txt")):
        reports = [os.path.join(build, "global_route_summary.txt")]
        stage = "global-routed"
    if not reports:
        reports = [path for path in (os.path.join(build, "place_summary.txt"),
                                     os.path.join(build, "place_shift_summary.txt")) if os.path.exists(path)]
        stage = "placed"
    if not reports:
        print(f"gate: {args.level} has no timing summary in {build}")
        return 1

    failures = []
    for path in reports:
        figures = read_figures(path)
        name = os.path.basename(path)
        print(f"gate: {args.level} {stage}: {name}")
        if stage != "global-routed" and figures.get("check_setup") != "clean":
            failures.append(("constrained", f"{name}: check_setup is not clean"))
        keys = ("setup_wns_ps", "hold_wns_ps", "revb_setup_wns_ps")
        if stage == "global-routed":
            keys = ("slow_setup_wns_ps", "slow_hold_wns_ps", "fast_setup_wns_ps", "fast_hold_wns_ps")
        for key in keys:
            check = "slack"
            if key not in figures:
                if key.startswith("revb"):
                    continue
                failures.append(("report", f"{name}: no {key}"))
                continue
            value = float(figures[key])
            print(f"gate:   {key} {value}")
            if value < 0:
                failures.append((check, f"{name}: {key} {value}"))

    # Crowded grid edges of a level that reached global route only
    if stage == "global-routed":
        figures = read_figures(reports[0])
        value = int(figures.get("congested_edges", "-1"))
        print(f"gate:   congested_edges {value}")
        if value != 0:
            failures.append(("routing", f"global_route_summary.txt: congested_edges {value}"))

    # Router markers and antennas of a routed level
    final = os.path.join(build, "final_summary.txt")
    if stage == "routed":
        figures = read_figures(final)
        for key, check in (("router_markers", "routing"), ("antenna_violations", "antenna")):
            value = int(figures.get(key, "-1"))
            print(f"gate:   {key} {value}")
            if value != 0:
                failures.append((check, f"final_summary.txt: {key} {value}"))

    unlisted = 0
    for check, text in failures:
        key = f"{args.level}:{check}"
        if key in pending:
            print(f"gate: listed as open, {key}: {text}")
        else:
            print(f"gate: FAIL, not listed as {key}: {text}")
            unlisted += 1
    print(f"{len(reports)} passed, {unlisted} failed")
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
