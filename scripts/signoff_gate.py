#!/usr/bin/env python3
"""Hold a partial sign-off run to the open-item list"""

import argparse
import json
import sys

PENDING = "signoff/pending"


def read_pending(path):
    # Keys of the open items, one row each, key first
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.add(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--level", required=True, help="level name of the open-item keys, such as kmb_top")
    parser.add_argument("--pending", default=PENDING)
    args = parser.parse_args()
    pending = read_pending(args.pending)

    # Read the run's checks
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        checks = report["checks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"gate: cannot read the checks of {args.report}: {error}")
        return 1
    if not checks:
        print(f"gate: {args.report} holds no check")
        return 1

    # Every check that did not pass must be listed as open
    passed = 0
    listed = 0
    unlisted = 0
    for name, check in sorted(checks.items()):
        status = check.get("status") if isinstance(check, dict) else None
        if status in ("pass", "n/a"):
            passed += 1
            continue
        key = f"{args.level}:{name}"
        if status in ("fail", "open") and key in pending:
            listed += 1
            print(f"gate: {key} {status}, listed as open")
        else:
            unlisted += 1
            print(f"gate: {key} {status} and not listed in {args.pending}")
    print(f"{passed} passed, {unlisted} failed, {listed} listed as open")
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
