#!/usr/bin/env python3
"""Change one gate of a netlist for the equivalence fault tests"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+|\w+)(\s*\()(.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_case(path):
    # Read the case: one setting a line, name first
    settings = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                key, _, value = line.partition(" ")
                settings[key] = value.split()
    for key in ("register", "cell"):
        if key not in settings:
            raise ValueError(f"{path}: no {key} line")
    if ("replace" in settings) == ("swap" in settings):
        raise ValueError(f"{path}: needs exactly one of replace and swap")
    if "swap" in settings and len(settings["swap"]) != 2:
        raise ValueError(f"{path}: swap takes two pins")
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", help="case file: register prefix, cell kind, and replace or swap")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()
    try:
        case = read_case(args.case)
    except (OSError, ValueError) as error:
        print(f"mutate: {error}")
        return 1
    with open(args.netlist) as handle:
        text = handle.read()

    # Index the gates by the net on their output, and list the registers
    drivers = {}
    registers = []
    for match in INSTANCE.finditer(text):
        cell, name = match.group(2), match.group(4)
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(match.group(6)))
        for output in ("Y", "Q", "QN"):
            if output in pins:
                drivers[pins[output]] = match
        if "DFF" in cell or cell.startswith("SDF"):
            registers.append((name.lstrip("\\"), pins))

    # Take the first register of the prefix, by name, whose data input
    # comes straight from a gate of the kind asked for
    prefix = case["register"][0]
    kind = case["cell"][0]
    chosen = None
    for name, pins in sorted(registers):
        if not name.startswith(prefix) or "D" not in pins:
            continue
        gate = drivers.get(pins["D"])
        if gate and gate.group(2).startswith(kind + "_"):
            chosen = (name, gate)
            break
    if chosen is None:
        print(f"mutate: no register {prefix}* has a {kind} gate on its data input")
        return 1
    register, gate = chosen
    cell, name, body = gate.group(2), gate.group(4), gate.group(6)

    # Change the gate's kind, or swap two of its inputs
    if "replace" in case:
        new_cell = case["replace"][0] + cell[len(kind):]
        new_body = body
        change = f"{cell} becomes {new_cell}"
    else:
        first, second = case["swap"]
        pins = dict(PIN.findall(body))
        if first not in pins or second not in pins:
            print(f"mutate: gate {name} ({cell}) has no pin {first} or {second}")
            return 1
        new_cell = cell
        new_body = PIN.sub(lambda pin: f".{pin.group(1)}({pins[second] if pin.group(1) == first else pins[first] if pin.group(1) == second else pin.group(2)})", body)
        change = f"inputs {first} ({pins[first].strip()}) and {second} ({pins[second].strip()}) of {cell} swapped"
    replaced = gate.group(1) + new_cell + gate.group(3) + name + gate.group(5) + new_body + ");"
    text = text[:gate.start()] + replaced + text[gate.end():]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"mutate: gate {name} before register {register}: {change}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
