#!/usr/bin/env python3
"""Run each unit bench on the RTL, then on copies with one planted fault each."""

import argparse
import os
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "mutants"))
import mutate  # noqa: E402


def simulate(template, files, top, seed, plusargs, log, limit_s):
    command = template.format(files=" ".join(files), top=top, seed=seed)
    words = shlex.split(command) + list(plusargs)
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT, timeout=limit_s).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"unit: stopped after {limit_s} s\n")
            status = "time-out"
    lines = Path(log).read_text(errors="replace").splitlines()
    passed = any(line.startswith(f"PASS {top}") for line in lines)
    failed = any(line.startswith(f"FAIL {top}") for line in lines)
    return status, passed, failed, lines, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default="tests/cases/unit/faults.toml")
    parser.add_argument("--out", default="build/unit/faults")
    parser.add_argument("--only", action="append", default=[])
    parser.add_argument("--limit", type=int, default=600, help="seconds for one simulation")
    args = parser.parse_args()

    template = os.environ.get("UNIT_SIM", "")
    if not template:
        print("unit: UNIT_SIM must be set; run through make test-unit")
        print("0 passed, 1 failed")
        return 1

    with open(args.cases, "rb") as handle:
        document = tomllib.load(handle)
    benches = {bench["top"]: bench for bench in document["bench"]}
    faults = [fault for fault in document["fault"] if not args.only or fault["name"] in args.only]
    unknown = [name for name in args.only if name not in {fault["name"] for fault in document["fault"]}]
    if unknown:
        print(f"unit: no fault {' '.join(unknown)}")
        print("0 passed, 1 failed")
        return 1

    passed = 0
    failed = 0
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Every bench must pass on the RTL as it is
    clean = {}
    for top, bench in benches.items():
        if args.only and top not in {fault["bench"] for fault in faults}:
            continue
        status, bench_passed, bench_failed, _, seconds = simulate(
            template, bench["files"], top, bench.get("seed", 1), bench.get("plusargs", []), out / f"{top}.log", args.limit)
        clean[top] = status == 0 and bench_passed and not bench_failed
        verdict = "PASS" if clean[top] else "FAIL"
        print(f"unit: {top} on the RTL: exit {status}, {verdict}, {seconds:.1f} s", flush=True)
        passed += clean[top]
        failed += not clean[top]

    # Every fault must make its bench fail with the check named
    for fault in faults:
        name = fault["name"]
        top = fault["bench"]
        bench = benches[top]
        work = out / name
        try:
            mutate.make_copy(fault, Path("rtl"), work / "rtl")
        except (ValueError, OSError) as error:
            print(f"unit: {name}: the fault cannot be planted: {error}: FAIL", flush=True)
            failed += 1
            continue
        files = [str(work / "rtl" / Path(file).name) if file.startswith("rtl/") else file for file in bench["files"]]
        status, bench_passed, bench_failed, lines, seconds = simulate(
            template, files, top, bench.get("seed", 1), bench.get("plusargs", []), work / "sim.log", args.limit)
        named = [line for line in lines if fault["expect"] in line]
        caught = clean.get(top, False) and status not in (0, "time-out") and bench_failed and not bench_passed and bool(named)
        print(f"unit: {name} ({top}): {fault['what']}", flush=True)
        if named:
            print(f"  {named[0].strip()}")
        print(f"unit: {name}: exit {status}, {'caught' if caught else 'not caught'} by \"{fault['expect']}\", "
              f"{'PASS' if caught else 'FAIL'}, {seconds:.1f} s", flush=True)
        passed += caught
        failed += not caught

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
