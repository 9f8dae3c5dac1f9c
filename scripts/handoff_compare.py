#!/usr/bin/env python3
"""Hand-off constraints against the flow's routed timing."""

import argparse
import math
import pathlib
import re
import sys

SLACK_LINE = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((?:MET|VIOLATED)\)\s*$")

# Setup at the slow corner and hold at the fast one are the figures that
# sign-off holds to zero; the other two are compared as well
CHECKS = [("setup", "slow"), ("hold", "fast"), ("setup", "fast"), ("hold", "slow")]


def flow_slack(path):
    """Worst slack of a routed report, or an error text."""
    if not path.is_file():
        return None, f"missing report {path}"
    slacks = []
    for line in path.read_text().splitlines():
        match = SLACK_LINE.match(line)
        if match:
            slacks.append(float(match.group(1)))
    if not slacks:
        return None, f"no slack line in {path}"
    return min(slacks), None


def readback_figures(path):
    """Figures of one read-back session, or an error text."""
    if not path.is_file():
        return None, f"missing read-back {path}"
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        key, _, value = line.partition(" ")
        if not value:
            return None, f"{path} line {number} is not 'name value': {line!r}"
        figures[key] = value.strip()
    for check in ("setup", "hold"):
        key = f"{check}_worst_slack_ps"
        try:
            figures[key] = float(figures[key])
        except KeyError:
            return None, f"{path} has no {key}"
        except ValueError:
            return None, f"{path}: {key} is not a number: {figures[key]!r}"
        if not math.isfinite(figures[key]):
            return None, f"{path}: {key} is {figures[key]}"
    return figures, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="level name, such as kmb_top")
    parser.add_argument("--readback-dir", required=True, type=pathlib.Path)
    parser.add_argument("--report-dir", required=True, type=pathlib.Path)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, ps")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    rows = []
    errors = []
    for mode in args.modes:
        for check, corner in CHECKS:
            name = f"{mode} {check} {corner}"
            print(f"handoff compare: {args.level} {name}", flush=True)
            report = args.report_dir / f"final_{mode}_{corner}_{check}.rpt"
            readback = args.readback_dir / f"{args.level}_{mode}_{corner}_readback.txt"
            flow, error = flow_slack(report)
            if error:
                errors.append(f"{name}: {error}")
                rows.append((name, "-", "-", "-", "ERROR"))
                continue
            figures, error = readback_figures(readback)
            if error:
                errors.append(f"{name}: {error}")
                rows.append((name, f"{flow:.1f}", "-", "-", "ERROR"))
                continue
            plain = figures[f"{check}_worst_slack_ps"]
            difference = plain - flow
            within = abs(difference) <= args.tolerance
            if not within:
                errors.append(f"{name}: hand-off {plain:.2f} ps, flow {flow:.1f} ps, "
                              f"{difference:+.2f} ps beyond {args.tolerance} ps")
            rows.append((name, f"{flow:.1f}", f"{plain:.2f}", f"{difference:+.2f}", "ok" if within else "FAIL"))

    header = ("check", "flow_ps", "handoff_ps", "difference_ps", "result")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = [f"level {args.level}", f"tolerance_ps {args.tolerance}"]
    for row in [header] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [f"error {error}" for error in errors]
    verdict = "FAIL" if errors else "PASS"
    lines.append(f"result {verdict}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"handoff compare: {verdict}: {args.level}, {len(rows) - len(errors)} of {len(rows)} within "
          f"{args.tolerance} ps")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
