#!/usr/bin/env python3
"""Parasitics of a small test netlist: each net a star from its driver"""

import re
import sys

OUTPUT_PINS = {"Y", "QN", "pair_valid", "stat_busy"}
RESISTANCE = 20.0
CAPACITANCE = 0.0004


def main():
    netlist, module, out = sys.argv[1:4]
    text = open(netlist).read()
    body = re.search(r"module\s+%s\b(.*?)endmodule" % module, text, re.S)
    if not body:
        sys.exit(f"no module {module} in {netlist}")
    body = body.group(1)

    # Ports and their directions
    ports = {}
    for direction, name in re.findall(r"^\s*(input|output)\s+(\w+)\s*;", body, re.M):
        ports[name] = "I" if direction == "input" else "O"

    # Each net's driver and loads
    nets = {}
    for name, direction in ports.items():
        nets.setdefault(name, {"driver": None, "loads": []})
        if direction == "I":
            nets[name]["driver"] = ("*P", name, "I")
        else:
            nets[name]["loads"].append(("*P", name, "O"))
    for instance, pins in re.findall(r"^\s*\w+\s+(\w+)\s*\((.*?)\);", body, re.M):
        for pin, net in re.findall(r"\.(\w+)\((\w+)\)", pins):
            entry = nets.setdefault(net, {"driver": None, "loads": []})
            if pin in OUTPUT_PINS:
                entry["driver"] = ("*I", f"{instance}:{pin}", "O")
            else:
                entry["loads"].append(("*I", f"{instance}:{pin}", "I"))

    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{module}"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
             '*VERSION ""', '*DESIGN_FLOW "NAME_SCOPE LOCAL"', "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER [ ]", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "",
             "*PORTS"]
    lines += [f"{name} {direction}" for name, direction in ports.items()]
    lines.append("")
    for net, entry in nets.items():
        if entry["driver"] is None or not entry["loads"]:
            sys.exit(f"net {net} lacks a driver or a load")
        nodes = [entry["driver"]] + entry["loads"]
        lines.append(f"*D_NET {net} {CAPACITANCE * len(nodes):.6f}")
        lines.append("*CONN")
        lines += [f"{kind} {name} {direction}" for kind, name, direction in nodes]
        lines.append("*CAP")
        lines += [f"{index + 1} {node[1]} {CAPACITANCE:.6f}" for index, node in enumerate(nodes)]
        lines.append("*RES")
        lines += [f"{index} {entry['driver'][1]} {load[1]} {RESISTANCE}" for index, load in enumerate(entry["loads"], 1)]
        lines += ["*END", ""]
    with open(out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"spef: wrote {out} with {len(nets)} nets")


if __name__ == "__main__":
    main()
