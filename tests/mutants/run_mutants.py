#!/usr/bin/env python3
"""Settle the survivors of sign-off's mutant draws by test or by proof."""

import argparse
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import mutate  # noqa: E402


def simulate(template, files, top, seed, log):
    command = template.format(files=" ".join(files), top=top, seed=seed)
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT).returncode
    lines = Path(log).read_text(errors="replace").splitlines()
    passed = any(line.startswith(f"PASS {top}") for line in lines)
    failed = any(line.startswith(f"FAIL {top}") for line in lines)
    return status, passed, failed


def settle_by_test(case, copy_dir, out_dir, template):
    top = case["top"]
    seed = case.get("seed", 1)
    original = case["files"]
    mutated = [str(copy_dir / Path(name).name) if name.startswith("rtl/") else name for name in original]

    status, passed, failed = simulate(template, original, top, seed, out_dir / "original.log")
    if status != 0 or not passed or failed:
        return "error", f"the bench does not pass on the RTL (exit {status}), see {out_dir / 'original.log'}"

    status, passed, failed = simulate(template, mutated, top, seed, out_dir / "mutant.log")
    if failed and status != 0:
        return "killed", f"{top} fails on the copy"
    if passed and status == 0:
        return "survives", f"{top} passes on the copy"
    return "error", f"the bench neither passed nor failed on the copy (exit {status}), see {out_dir / 'mutant.log'}"


def settle_by_proof(case, copy_dir, out_dir, proof, libs, wall_s):
    mutated = [str(copy_dir / Path(name).name) if name.startswith("rtl/") else name for name in case["files"]]
    environment = dict(os.environ)
    environment.update({
        "PROOF_TOP": case["top"],
        "PROOF_DIR": str(out_dir / "proof"),
        "PROOF_GOLDEN": " ".join(case["files"]),
        "PROOF_CANDIDATE": " ".join(mutated),
        "PROOF_PARAMS": " ".join(case.get("params", [])),
        "PROOF_CLOCK": case.get("clock", ""),
        "PROOF_RESET": case.get("reset", ""),
        "PROOF_CONSTANTS": " ".join(case.get("constants", [])),
        "PROOF_LIBS": libs,
        "PROOF_WALL_S": str(wall_s),
        "PROOF_THREADS": "4",
        "PROOF_MEM_GB": "6",
    })
    log = out_dir / "proof.log"
    with open(log, "w") as handle:
        status = subprocess.run(["bash", proof], env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    verdicts = {0: "equivalent", 1: "different", 2: "undecided"}
    if status in verdicts:
        return verdicts[status], f"see {log}"
    return "error", f"the proof could not run (exit {status}), see {log}"


def check_requirements(case):
    """Confirm the facts that a proof's constants rest on."""
    for path, text in case.get("requires", []):
        if text not in Path(path).read_text():
            return f"{path} no longer holds {text!r}"
    for path, name in case.get("unpatched", []):
        if f"+++ b/{name}" in Path(path).read_text():
            return f"{path} now changes {name}"
    return None


def verdict_of(case, outcome):
    """Map an outcome to the mutant's verdict; the second value says whether it is as expected."""
    expect = case["expect"]
    if case["draw"] == "check":
        return f"check: found {outcome}", outcome == expect
    if outcome == "killed":
        return "killed", expect == "killed"
    if outcome == "equivalent":
        return "proved equivalent", expect == "equivalent"
    if outcome == "different":
        return "open (changes an output)", expect == "different"
    return f"open ({outcome})", False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default="tests/cases/mutants/mutants.toml")
    parser.add_argument("--out", default="build/mutants_settle")
    parser.add_argument("--only", action="append", default=[])
    args = parser.parse_args()

    template = os.environ.get("MUTANT_SIM", "")
    proof = os.environ.get("MUTANT_PROOF", "")
    libs = os.environ.get("MUTANT_LIBS", "")
    wall_s = int(os.environ.get("MUTANT_PROOF_WALL_S", "600"))
    if not template or not proof or not libs:
        print("mutants: MUTANT_SIM, MUTANT_PROOF and MUTANT_LIBS must be set; run through make test-mutants")
        return 1

    cases = mutate.load_cases(args.cases)
    names = args.only or [name for name in cases if "on_request" not in cases[name]]
    for name in cases:
        if name not in names and "on_request" in cases[name]:
            print(f"mutants: {name} skipped, it runs only when named: {cases[name]['on_request']}")
    unknown = [name for name in names if name not in cases]
    if unknown:
        print(f"mutants: no case {' '.join(unknown)}")
        return 1

    results = []
    for name in names:
        case = cases[name]
        out_dir = Path(args.out) / name
        print(f"mutants: {name} ({case['level']}, {case['draw']}) by {case['settle']}", flush=True)
        start = time.monotonic()
        problem = check_requirements(case)
        if problem:
            outcome, detail = "error", problem
        else:
            try:
                mutate.make_copy(case, Path("rtl"), out_dir / "rtl")
            except (ValueError, OSError) as error:
                outcome, detail = "error", str(error)
            else:
                if case["settle"] == "test":
                    outcome, detail = settle_by_test(case, out_dir / "rtl", out_dir, template)
                else:
                    outcome, detail = settle_by_proof(case, out_dir / "rtl", out_dir, proof, libs, wall_s)
        seconds = time.monotonic() - start
        verdict, expected = verdict_of(case, outcome)
        results.append((name, case, verdict, expected, seconds))
        print(f"mutants: {name}: {verdict}, {seconds:.1f} s, {detail}", flush=True)
        if verdict.startswith("open") and "open" in case:
            print(f"mutants: {name} stays open: {case['open']}", flush=True)

    print()
    print(f"{'mutant':<20} {'level':<15} {'draw':<8} {'verdict':<26} {'seconds':>7}  as expected")
    for name, case, verdict, expected, seconds in results:
        print(f"{name:<20} {case['level']:<15} {case['draw']:<8} {verdict:<26} {seconds:7.1f}  {'yes' if expected else 'NO'}")
    missed = [name for name, _, _, expected, _ in results if not expected]
    killed = sum(1 for result in results if result[2] == "killed")
    proved = sum(1 for result in results if result[2] == "proved equivalent")
    still_open = sum(1 for result in results if result[2].startswith("open"))
    print(f"mutants: {killed} killed, {proved} proved equivalent, {still_open} open; "
          f"{len(results) - len(missed)} of {len(results)} as expected")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
