#!/usr/bin/env python3
"""Outline, pin sides and pin layers of a LEF view."""

import argparse
import collections
import re
import sys

# A pin shape this close to an edge is on that edge, in um
EDGE_UM = 0.5


def read_lef(path):
    """Macro name, size and each pin's direction, use and shapes."""
    size = None
    macro = None
    pins = {}
    pin = None
    layer = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and macro is None:
                macro = words[1]
            elif words[0] == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    sys.exit(f"handoff pins: unreadable SIZE at line {number} of {path}")
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": "", "use": "", "shapes": []}
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif pin is not None and words[0] == "USE":
                pins[pin]["use"] = words[1].lower()
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                numbers = [float(word) for word in words[1:5]]
                pins[pin]["shapes"].append((layer, *numbers))
    if macro is None or size is None:
        sys.exit(f"handoff pins: no MACRO or SIZE in {path}")
    if not pins:
        sys.exit(f"handoff pins: no PIN in {path}")
    return macro, size, pins


def side_of(shape, size):
    """Edge that a shape touches, or 'inside'."""
    _, left, bottom, right, top = shape
    width, height = size
    if left <= EDGE_UM:
        return "west", (bottom + top) / 2
    if right >= width - EDGE_UM:
        return "east", (bottom + top) / 2
    if bottom <= EDGE_UM:
        return "south", (left + right) / 2
    if top >= height - EDGE_UM:
        return "north", (left + right) / 2
    return "inside", None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--rst", action="store_true", help="print the pin groups as a reStructuredText table")
    parser.add_argument("--prefixes", default="", help="comma-separated name prefixes whose pins form one group each")
    args = parser.parse_args()

    macro, size, pins = read_lef(args.lef)
    prefixes = {prefix for prefix in args.prefixes.split(",") if prefix}
    print(f"macro {macro}")
    print(f"outline_um {size[0]:g} x {size[1]:g}")
    print(f"aspect {size[1] / size[0]:.3f}")

    # Group the signal pins by bus
    groups = collections.OrderedDict()
    for name in sorted(pins, key=lambda name: (re.sub(r"\[\d+\]$", "", name), name)):
        pin = pins[name]
        if not pin["shapes"]:
            sys.exit(f"handoff pins: pin {name} has no shape")
        base = re.sub(r"\[\d+\]$", "", name)
        if re.search(r"\[\d+\]$", name):
            base += "[*]"
        prefix = name.split("_")[0]
        if "_" in name and prefix in prefixes:
            base = prefix + "_*"
        group = groups.setdefault(base, {"count": 0, "direction": set(), "use": set(), "sides": set(),
                                         "layers": set(), "along": []})
        group["count"] += 1
        group["direction"].add(pin["direction"])
        group["use"].add(pin["use"])
        for shape in pin["shapes"]:
            group["layers"].add(shape[0])
            side, along = side_of(shape, size)
            group["sides"].add(side)
            if along is not None:
                group["along"].append(along)

    rows = []
    for base, group in groups.items():
        if group["use"] & {"power", "ground"}:
            side = "straps"
            span = "whole block"
        else:
            side = ", ".join(sorted(group["sides"]))
            low, high = min(group["along"]), max(group["along"])
            span = f"{low:.1f}" if high - low < 0.05 else f"{low:.1f} to {high:.1f}"
        rows.append((base, str(group["count"]), ", ".join(sorted(group["direction"])), side,
                     ", ".join(sorted(group["layers"])), span))

    sides = collections.Counter(row[3] for row in rows for _ in range(int(row[1])))
    for side, count in sorted(sides.items()):
        print(f"pins_{side.replace(', ', '_')} {count}")
    layers = collections.Counter(layer for pin in pins.values() if pin["use"] not in ("power", "ground")
                                 for layer in {shape[0] for shape in pin["shapes"]})
    for layer, count in sorted(layers.items()):
        print(f"signal_pins_on_{layer} {count}")

    header = ("Pins", "Count", "Direction", "Edge", "Layers", "Along the edge, um")
    if args.rst:
        print()
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        for row in [header] + rows:
            print(f"   * - {row[0]}")
            for cell in row[1:]:
                print(f"     - {cell}")
    else:
        widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
        for row in [header] + rows:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
