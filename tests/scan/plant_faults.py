#!/usr/bin/env python3
# Scan fault planting

import argparse
import re
import sys


class FaultError(Exception):
    pass


def read_cases(path):
    cases = {}
    current = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "case" and len(words) == 3:
                current = {"name": words[1], "cause": words[2], "edits": []}
                cases[words[1]] = current
            elif current and words[0] == "connect" and len(words) == 4:
                current["edits"].append(("connect", words[1], words[2], words[3]))
            elif current and words[0] in ("add", "replace") and len(words) >= 3:
                pins = [word.split("=", 1) for word in words[3:]]
                if any(len(pin) != 2 for pin in pins):
                    raise FaultError(f"{path}:{number}: connections must read PIN=NET")
                current["edits"].append((words[0], words[1], words[2], dict(pins)))
            else:
                raise FaultError(f"{path}:{number}: unparsed line: {line.strip()}")
    return cases


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


# Output pins of the kit's cells, by which a driver is found
OUTPUT_PINS = ("Y", "Q", "QN", "H", "L", "CON", "SN")


class Netlist:
    def __init__(self, text):
        self.text = text
        self.new_nets = []
        self.resolved = []

    # A name may refer to the layout's own names, which change with each
    # run: "@INSTANCE/PIN" is the net on that pin, and "@driver:NET" is the
    # instance whose output drives NET (a port or a wire)
    def resolve(self, name):
        if name.startswith("@driver:"):
            net = name[len("@driver:"):]
            forms = "|".join(re.escape(form) for form in {net, escaped(net).strip()})
            found = []
            for match in re.finditer(rf"\.(?:{'|'.join(OUTPUT_PINS)})\( *(?:{forms}) *\)", self.text):
                header = self.text[self.text.rindex(";", 0, match.start()) + 1:match.start()]
                words = re.match(r"\s*\S+\s+(\\\S+|\S+)\s*\(", header)
                if not words:
                    raise FaultError(f"cannot read the statement that drives {net}")
                found.append(words.group(1).lstrip("\\"))
            if len(found) != 1:
                raise FaultError(f"driver of {net} found {len(found)} times")
            self.resolved.append(f"{name} = {found[0]}")
            return found[0]
        if name.startswith("@"):
            instance, _, pin = name[1:].rpartition("/")
            _, pins, _, _ = self.statement(instance)
            if not pins.get(pin, "").strip():
                raise FaultError(f"{instance} has no net on pin {pin}")
            self.resolved.append(f"{name} = {pins[pin].strip()}")
            return pins[pin].strip().lstrip("\\")
        return name

    # Find one instance statement: cell, name, connections and its span
    def statement(self, instance):
        pattern = rf"(?m)^ *(\S+) +{re.escape(escaped(instance))} *\("
        matches = list(re.finditer(pattern, self.text))
        if len(matches) != 1:
            raise FaultError(f"instance {instance} found {len(matches)} times")
        start = matches[0].start()
        end = self.text.index(";", matches[0].end()) + 1
        body = self.text[matches[0].end():end]
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        return matches[0].group(1), pins, start, end

    def net(self, name):
        if name == "-":
            return ""
        if "[" not in name and name not in self.new_nets and \
                not re.search(rf"(?m)^ *(wire|input|output) +(\[\d+:\d+\] +)?{re.escape(escaped(name))} *;", self.text):
            self.new_nets.append(name)
        return escaped(name)

    def write_statement(self, cell, instance, pins, start=None, end=None):
        connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
        line = f" {cell} {escaped(instance)} ({connections});"
        if start is None:
            self.text = self.text.replace("\nendmodule", f"\n{line}\nendmodule", 1)
        else:
            self.text = self.text[:start] + line + self.text[end:]

    def apply(self, edit):
        kind = edit[0]
        if kind == "connect":
            _, instance, pin, net = edit
            instance, net = self.resolve(instance), self.resolve(net)
            cell, pins, start, end = self.statement(instance)
            if pin not in pins:
                raise FaultError(f"{instance} has no connection on pin {pin}")
            pins[pin] = self.net(net)
            self.write_statement(cell, instance, pins, start, end)
        elif kind == "add":
            _, cell, instance, pins = edit
            pins = {pin: self.resolve(net) for pin, net in pins.items()}
            if re.search(rf"(?m)^ *\S+ +{re.escape(escaped(instance))} *\(", self.text):
                raise FaultError(f"instance {instance} already exists")
            self.write_statement(cell, instance, {pin: self.net(net) for pin, net in pins.items()})
        elif kind == "replace":
            _, instance, cell, pins = edit
            pins = {pin: self.resolve(net) for pin, net in pins.items()}
            _, _, start, end = self.statement(instance)
            self.write_statement(cell, instance, {pin: self.net(net) for pin, net in pins.items()}, start, end)

    # Declare the new nets after the last wire of the module
    def declare(self):
        if not self.new_nets:
            return
        last = None
        for last in re.finditer(r"(?m)^ *wire .*;\n", self.text):
            pass
        if last is None:
            raise FaultError("netlist declares no wire")
        declarations = "".join(f" wire {name};\n" for name in self.new_nets)
        self.text = self.text[:last.end()] + declarations + self.text[last.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--faults", required=True)
    parser.add_argument("--list", action="store_true", help="print each case and its cause")
    parser.add_argument("--case")
    parser.add_argument("--netlist")
    parser.add_argument("--out")
    args = parser.parse_args()
    cases = read_cases(args.faults)
    if not cases:
        raise FaultError(f"no case in {args.faults}")

    if args.list:
        for case in cases.values():
            print(case["name"], case["cause"])
        return 0
    if not (args.case and args.netlist and args.out):
        raise FaultError("give --case, --netlist and --out, or --list")
    if args.case not in cases:
        raise FaultError(f"no case {args.case} in {args.faults}")

    with open(args.netlist) as file:
        netlist = Netlist(file.read())
    if netlist.text.count("\nendmodule") != 1:
        raise FaultError(f"{args.netlist} must hold one module")
    for edit in cases[args.case]["edits"]:
        netlist.apply(edit)
        words = [word if isinstance(word, str) else " ".join(f"{pin}={net}" for pin, net in word.items())
                 for word in edit]
        print(f"plant: {args.case}: {' '.join(words)}")
        for line in netlist.resolved:
            print(f"plant: {args.case}:   {line}")
        netlist.resolved.clear()
    netlist.declare()
    with open(args.out, "w") as file:
        file.write(netlist.text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (FaultError, OSError) as error:
        print(f"plant: cannot plant: {error}")
        sys.exit(1)
