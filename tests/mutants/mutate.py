#!/usr/bin/env python3
"""Mutated copy of the RTL for one mutant."""

import argparse
import shutil
import sys
import tomllib
from pathlib import Path


def load_cases(path):
    with open(path, "rb") as handle:
        cases = tomllib.load(handle)
    return {case["name"]: case for case in cases["mutant"]}


def make_copy(case, source_dir, out_dir):
    """Copy every RTL file and apply the case's edits; return the edited files."""
    if out_dir.exists():
        shutil.rmtree(out_dir)
    out_dir.mkdir(parents=True)
    for source in sorted(source_dir.glob("*.sv")):
        shutil.copy2(source, out_dir / source.name)

    edited = []
    for edit in case["edit"]:
        target = out_dir / Path(edit["file"]).name
        if not target.exists():
            raise ValueError(f"{case['name']}: no file {edit['file']}")
        text = target.read_text()
        count = text.count(edit["find"])
        if count != 1:
            raise ValueError(f"{case['name']}: the text to change occurs {count} times in {edit['file']}, not once")
        target.write_text(text.replace(edit["find"], edit["replace"]))
        edited.append(target)
    return edited


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases")
    parser.add_argument("name")
    parser.add_argument("out_dir")
    parser.add_argument("--rtl", default="rtl")
    args = parser.parse_args()
    try:
        case = load_cases(args.cases)[args.name]
        edited = make_copy(case, Path(args.rtl), Path(args.out_dir))
    except (KeyError, ValueError, OSError) as error:
        print(f"mutate: {error}")
        return 1
    for path in edited:
        print(f"mutate: {args.name} changes {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
