#!/usr/bin/env python3
"""Open-item gate for the project's own checks"""

import argparse
import re
import sys

PENDING = "signoff/pending"


def read_pending():
    # Read the keys of the open items: one row each, key first
    keys = {}
    try:
        with open(PENDING) as handle:
            for line in handle:
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                key, _, reason = line.partition(" ")
                keys[key] = reason.strip()
    except FileNotFoundError:
        pass
    return keys


def slug(text):
    return re.sub(r"[^a-z0-9]+", "_", text.lower()).strip("_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", help="a check's log with one 'NAME: ITEM ... PASS|FAIL' line an item")
    parser.add_argument("--key", required=True, help="key prefix, or the whole key with --failed")
    parser.add_argument("--failed", action="store_true", help="the check failed as a whole")
    args = parser.parse_args()
    pending = read_pending()

    # A whole check that failed or could not run
    if args.failed:
        if args.key in pending:
            print(f"open: {args.key} is listed: {pending[args.key]}")
            print("0 passed, 0 failed, 1 skipped: listed as open")
            return 0
        print(f"open: {args.key} failed and is not listed in {PENDING}")
        return 1

    # Items of a check's log: each FAIL must be listed
    try:
        with open(args.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"open: cannot read {args.log}: {error}")
        return 1
    closing = [line for line in lines if re.fullmatch(r"\d+ passed, \d+ failed", line)]
    if not closing:
        print(f"open: {args.log} has no closing line, so the check did not finish")
        return 1
    unlisted = 0
    listed = 0
    for line in lines:
        match = re.match(r"^\w+: (.+?)\s{2,}.*: FAIL$", line)
        if not match:
            continue
        key = f"{args.key}_{slug(match.group(1))}"
        if key in pending:
            listed += 1
            print(f"open: {key} is listed: {pending[key]}")
        else:
            unlisted += 1
            print(f"open: {key} failed and is not listed in {PENDING}")
    passed, failed = (int(n) for n in re.findall(r"\d+", closing[-1]))
    if failed != listed + unlisted:
        print(f"open: {failed} items failed but {listed + unlisted} FAIL lines were read")
        return 1
    print(f"{passed} passed, {unlisted} failed, {listed} skipped: listed as open")
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
