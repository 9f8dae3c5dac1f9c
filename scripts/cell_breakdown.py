#!/usr/bin/env python3
# Cell breakdown by unit

import argparse
import csv
import gzip
import re
import sys

KINDS = ["flops", "clock gates", "inverters", "buffers", "ties", "logic"]

# Module of each unit of the top and of the front end
MODULES = {
    "u_reset_sync": "kmb_reset_sync",
    "u_front": "kmb_front",
    "u_front.u_ingest": "kmb_ingest",
    "u_front.u_run_sort": "kmb_run_sort",
    "u_front.u_merge": "kmb_merge",
    "u_front.u_bank_a": "kmb_run_bank",
    "u_front.u_bank_b": "kmb_run_bank",
    "u_front.u_bcast": "kmb_bcast",
    "u_egress": "kmb_egress",
    "u_status": "kmb_status",
    "u_sync_halt": "kmb_sync",
    "u_sync_status": "kmb_sync",
    "u_sync_done": "kmb_sync",
    "u_sync_core_reset": "kmb_sync",
    "u_regs": "kmb_regs",
    # Synchronizers of the completion handshake in the RTL before 5b64020,
    # which size-growth still synthesizes
    "u_sync_request": "kmb_sync",
    "u_sync_acknowledge": "kmb_sync",
}
EXPANDED = ("u_front",)

# Cells that layout adds, by the instance names that it gives them
LAYOUT_ROLES = [
    ("spare cells", re.compile(r"spare_\d+_\w+$")),
    ("clock tree buffers", re.compile(r"clkbuf_\w+$")),
    ("hold buffers", re.compile(r"hold\d+$")),
    ("port buffers and ties", re.compile(r"(input|output)\d+$")),
    ("repair buffers", re.compile(r"(load_slew|rebuffer|max_length|wire|split)\d+$")),
]
OWN = "kmb_top (own)"
PORT_ROW = "port buffers and ties"
SHARED = "shared by units"


class BreakdownError(Exception):
    pass


# Abstracts

def read_lef(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"class": "", "area": 0.0, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and pin is None:
                    cells[name]["area"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    cells[name]["pins"][pin] = words[1].lower()
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    cells[name]["pins"].pop(pin, None)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    if not cells:
        raise BreakdownError("no cell abstracts read")
    return cells


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=]")


def statements(path):
    """Each statement of the netlist with its first line number."""
    opener = gzip.open if path.endswith(".gz") else open
    text = []
    start = None
    in_comment = False
    with opener(path, "rt") as file:
        for number, line in enumerate(file, 1):
            if in_comment:
                if "*/" not in line:
                    continue
                line = line.split("*/", 1)[1]
                in_comment = False
            line = re.sub(r"/\*.*?\*/", " ", line)
            if "/*" in line:
                line, in_comment = line.split("/*", 1)[0], True
            line = line.split("//", 1)[0].strip()
            if not line:
                continue
            if not text and line == "endmodule":
                yield number, "endmodule"
                continue
            if start is None:
                start = number
            text.append(line)
            if line.endswith(";"):
                yield start, " ".join(text)
                text = []
                start = None
    if text:
        raise BreakdownError(f"{path}:{start}: statement without an end: {text[0][:80]}")


def parse_tokens(number, statement):
    items = []
    position = 0
    for match in re.finditer(r"\s*(" + TOKEN.pattern + r")", statement):
        if match.start() != position:
            break
        items.append(match.group(1))
        position = match.end()
    if statement[position:].strip():
        raise BreakdownError(f"line {number}: unparsed text '{statement[position:position + 60].strip()}'")
    return items


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = []

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def bare(name):
    return name[1:] if name.startswith("\\") else name


def expression(items, position, netlist, number):
    """Bits of one connection, MSB first, and the position after it."""
    item = items[position]
    if item == "{":
        bits = []
        position += 1
        while True:
            part, position = expression(items, position, netlist, number)
            bits.extend(part)
            if items[position] == "}":
                return bits, position + 1
            if items[position] != ",":
                raise BreakdownError(f"line {number}: unparsed concatenation at '{items[position]}'")
            position += 1
    if re.match(r"\d+'", item):
        width, value = item.split("'")
        digits = value[1:].replace("_", "")
        if value[0] not in "bB" or set(digits) - {"0", "1"}:
            raise BreakdownError(f"line {number}: constant {item} is not read")
        return ["1'b" + digit for digit in digits.zfill(int(width))[-int(width):]], position + 1
    if not re.match(r"\\|[A-Za-z_]", item):
        raise BreakdownError(f"line {number}: unparsed connection at '{item}'")
    name = bare(item)
    if position + 1 < len(items) and items[position + 1] == "[":
        if items[position + 2].isdigit() and items[position + 3] == "]":
            return [f"{name}[{items[position + 2]}]"], position + 4
        raise BreakdownError(f"line {number}: part-select of {name} is not read")
    return netlist.bits(name), position + 1


def read_netlist(path):
    netlist = Netlist()
    ended = False
    for number, statement in statements(path):
        items = parse_tokens(number, statement)
        head = items[0]
        if head == "module":
            if netlist.name is not None:
                raise BreakdownError(f"line {number}: a second module; only a flat netlist is read")
            netlist.name = bare(items[1])
            continue
        if netlist.name is None or ended:
            raise BreakdownError(f"line {number}: unparsed text outside a module: {statement[:60]}")
        if head == "endmodule":
            ended = True
        elif head in ("input", "output", "inout", "wire"):
            position = 1
            width = None
            if items[1] == "[":
                if not (items[2].isdigit() and items[3] == ":" and items[4].isdigit() and items[5] == "]"):
                    raise BreakdownError(f"line {number}: unparsed range")
                width = (int(items[2]), int(items[4]))
                position = 6
            names = items[position:-1:2]
            separators = items[position + 1::2]
            if not names or any(separator != "," for separator in separators[:-1]) or separators[-1] != ";":
                raise BreakdownError(f"line {number}: unparsed declaration")
            for name in map(bare, names):
                if width:
                    netlist.vectors[name] = width
                if head != "wire":
                    netlist.ports[name] = head
        elif head == "assign":
            left, position = expression(items, 1, netlist, number)
            if items[position] != "=":
                raise BreakdownError(f"line {number}: unparsed assignment")
            right, position = expression(items, position + 1, netlist, number)
            if items[position:] != [";"] or len(left) != len(right):
                raise BreakdownError(f"line {number}: unparsed assignment")
            netlist.aliases.extend(zip(left, right))
        else:
            if len(items) < 5 or items[2] != "(" or items[-2:] != [")", ";"]:
                raise BreakdownError(f"line {number}: unparsed statement: {statement[:60]}")
            cell = bare(head)
            name = bare(items[1])
            pins = {}
            position = 3
            while position < len(items) - 2:
                if items[position] == ",":
                    position += 1
                    continue
                if items[position] != "." or items[position + 2] != "(":
                    raise BreakdownError(f"line {number}: unparsed connection of {name} at '{items[position]}'")
                pin = bare(items[position + 1])
                position += 3
                bits = []
                if items[position] != ")":
                    bits, position = expression(items, position, netlist, number)
                if items[position] != ")":
                    raise BreakdownError(f"line {number}: unparsed connection of {name}.{pin}")
                position += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if name in netlist.instances:
                raise BreakdownError(f"line {number}: instance {name} appears twice")
            netlist.instances[name] = (cell, pins)
    if netlist.name is None:
        raise BreakdownError(f"{path}: no module")
    if not ended:
        raise BreakdownError(f"{path}: module {netlist.name} has no end")
    return netlist


# Kinds and roles

def cell_kind(master, abstract):
    kind_class = abstract["class"]
    if kind_class.startswith("BLOCK"):
        return "block"
    if kind_class in ("CORE SPACER", "CORE WELLTAP", "ENDCAP") or re.match(r"(DECAP|FILLER|TAPCELL)", master):
        return "physical"
    if kind_class in ("CORE TIEHIGH", "CORE TIELOW") or master.startswith("TIE"):
        return "ties"
    if master.startswith("ICG"):
        return "clock gates"
    if re.match(r"(S?DFF|SDF|DHL|DLL)", master):
        return "flops"
    if master.startswith("INV"):
        return "inverters"
    if master.startswith(("BUF", "HB")):
        return "buffers"
    return "logic"


def unit_of(name, expanded=EXPANDED):
    """Unit of a hierarchical instance name, or None for a name of synthesis or layout."""
    if "." not in name:
        return None
    parts = name.split(".")
    depth = 1
    while len(parts) > depth + 1 and ".".join(parts[:depth]) in expanded:
        depth += 1
    return ".".join(parts[:depth])


# Attribution

class Design:
    def __init__(self, netlist, abstracts, routed, expanded=EXPANDED):
        self.netlist = netlist
        self.routed = routed
        self.expanded = expanded
        self.kind = {}
        self.area = {}
        self.unit = {}
        self.role = {}
        self.inputs = {}
        self.outputs = {}
        self.driver = {}
        self.loads = {}
        self.flop_inverters = set()

        alias = {}

        def root(net):
            while net in alias:
                net = alias[net]
            return net

        for left, right in netlist.aliases:
            left, right = root(left), root(right)
            if left != right:
                if right.startswith("1'b"):
                    left, right = right, left
                alias[right] = left

        for port, direction in netlist.ports.items():
            for bit in netlist.bits(port):
                net = root(bit)
                if direction == "input":
                    self.set_driver(net, ("port", bit))
                else:
                    self.loads.setdefault(net, []).append(("port", bit))

        for name, (master, pins) in netlist.instances.items():
            abstract = abstracts.get(master)
            if abstract is None:
                raise BreakdownError(f"cell {master} of {name} has no abstract")
            self.kind[name] = cell_kind(master, abstract)
            self.area[name] = abstract["area"]
            self.inputs[name] = []
            self.outputs[name] = []
            for pin, bit in pins.items():
                direction = abstract["pins"].get(pin)
                if direction is None:
                    raise BreakdownError(f"pin {pin} of {name} is not a signal pin of {master}")
                if bit.startswith("1'b"):
                    continue
                net = root(bit)
                if direction == "output":
                    self.set_driver(net, (name, pin))
                    self.outputs[name].append(net)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
                    self.inputs[name].append(net)
                else:
                    raise BreakdownError(f"pin {pin} of {name} is {direction}, which is not read")

    def set_driver(self, net, source):
        if net in self.driver:
            raise BreakdownError(f"net {net} has two drivers, {self.driver[net][0]} and {source[0]}")
        self.driver[net] = source

    def assign(self):
        generic = []
        for name in self.netlist.instances:
            kind = self.kind[name]
            if kind == "physical":
                self.role[name] = "physical"
                continue
            role = None
            if self.routed:
                role = next((label for label, pattern in LAYOUT_ROLES if pattern.match(name)), None)
            if role:
                self.role[name] = role
                continue
            unit = unit_of(name, self.expanded)
            if kind == "block":
                self.role[name] = "partitions" if self.netlist.instances[name][0] == "kmb_join" else "macros"
            elif unit is not None:
                self.unit[name] = unit
            else:
                generic.append(name)
        print(f"size: {len(self.unit)} cells named by the RTL, {len(generic)} to attribute by their connections",
              flush=True)

        # Take each inverter on a flop's output into the flop's unit. The
        # kit's scan-ready flops have only an inverted output, so most flops
        # come with one.
        for name in generic:
            if self.kind[name] == "inverters" and len(self.inputs[name]) == 1:
                source = self.driver.get(self.inputs[name][0], ("", ""))[0]
                if source in self.unit and self.kind[source] == "flops":
                    self.unit[name] = self.unit[source]
                    self.flop_inverters.add(name)

        # Take buffers on a port, and ties that drive nothing but ports, apart
        for name in generic:
            if name in self.unit or self.kind[name] not in ("buffers", "ties"):
                continue
            source = self.driver.get(self.inputs[name][0], ("", ""))[0] if self.inputs[name] else ""
            sinks = [load[0] for net in self.outputs[name] for load in self.loads.get(net, [])]
            if source == "port" or (sinks and all(sink == "port" for sink in sinks)):
                self.role[name] = PORT_ROW

        # Attribute the rest by the units that they feed, then by those that
        # feed them
        remaining = [name for name in generic if name not in self.unit and name not in self.role]
        self.seeds = dict(self.unit)
        for name, role in self.role.items():
            if role == "macros" and unit_of(name, self.expanded):
                self.seeds[name] = unit_of(name, self.expanded)
        forward = {}
        backward = {}
        for name in remaining:
            ahead = set()
            for net in self.outputs[name]:
                ahead |= self.reach(net, forward, True)
            units = {unit for unit in ahead if not unit.startswith("<")}
            if len(units) != 1:
                behind = set()
                for net in self.inputs[name]:
                    behind |= self.reach(net, backward, False)
                sources = {unit for unit in behind if not unit.startswith("<")}
                if len(units) > 1:
                    units = (units & sources) if len(units & sources) == 1 else units
                elif sources:
                    units = sources
            if len(units) == 1:
                self.unit[name] = units.pop()
            elif not units:
                self.unit[name] = OWN
            else:
                self.unit[name] = common_unit(units)

    def reach(self, start, memo, ahead):
        """Units that a net reaches through cells without a unit, forward or back."""
        if start in memo:
            return memo[start]
        stack = [(start, False)]
        visiting = set()
        while stack:
            net, revisited = stack.pop()
            if net in memo:
                continue
            neighbours = []
            found = set()
            if ahead:
                ends = self.loads.get(net, [])
            else:
                ends = [self.driver[net]] if net in self.driver else []
            for name, _ in ends:
                if name == "port":
                    found.add("<port>")
                elif name in self.seeds:
                    found.add(self.seeds[name])
                elif self.role.get(name) in ("partitions", "macros"):
                    found.add("<block>")
                else:
                    neighbours.extend(self.outputs[name] if ahead else self.inputs[name])
            pending = [other for other in neighbours if other not in memo and other not in visiting]
            if pending and not revisited:
                visiting.add(net)
                stack.append((net, True))
                stack.extend((other, False) for other in pending)
                continue
            for other in neighbours:
                found |= memo.get(other, set())
            memo[net] = frozenset(found)
            visiting.discard(net)
        return memo[start]

    def unobserved(self):
        """Cells from which no path leads to an output, a partition or a macro."""
        live = set()
        stack = [net for net, loads in self.loads.items()
                 if any(name == "port" or self.role.get(name) in ("partitions", "macros") for name, _ in loads)]
        seen = set(stack)
        while stack:
            net = stack.pop()
            name = self.driver.get(net, ("port", ""))[0]
            if name == "port" or name in live:
                continue
            live.add(name)
            for other in self.inputs[name]:
                if other not in seen:
                    seen.add(other)
                    stack.append(other)
        return sorted(name for name in self.netlist.instances
                      if name not in live and self.role.get(name) not in ("partitions", "macros", "physical", "spare cells"))

    def duplicates(self):
        """Flops that share their data and clock nets with another flop."""
        groups = {}
        for name, (master, pins) in self.netlist.instances.items():
            if self.kind[name] == "flops" and "D" in pins and "CLK" in pins and name not in self.role:
                groups.setdefault((pins["D"], pins["CLK"]), []).append(name)
        return [sorted(names) for names in groups.values() if len(names) > 1]

    def table(self):
        rows = {}
        flop_inverters = {}
        for name, kind in self.kind.items():
            row = self.unit.get(name) or self.role[name]
            entry = rows.setdefault(row, {key: 0 for key in KINDS + ["blocks", "physical", "area"]})
            entry["blocks" if kind == "block" else kind] += 1
            entry["area"] += self.area[name]
            if name in self.flop_inverters:
                flop_inverters[row] = flop_inverters.get(row, 0) + 1
        return rows, flop_inverters


def name_patterns(names):
    """Names with their indices and numbers folded, and how many fall under each."""
    counts = {}
    for name in names:
        pattern = re.sub(r"\[\d+\]", "[*]", name)
        pattern = re.sub(r"\$_\w+_$|(?<=[_a-z])\d+(?=_|$)", "*", re.sub(r"\$_\w+?_(?=\s|$)", "", pattern))
        counts[pattern] = counts.get(pattern, 0) + 1
    return sorted(counts.items(), key=lambda item: (-item[1], item[0]))


def common_unit(units):
    parts = [unit.split(".") for unit in units]
    prefix = []
    for level in zip(*parts):
        if len(set(level)) != 1:
            break
        prefix.append(level[0])
    return ".".join(prefix) if prefix else SHARED


# Reports

def row_order(rows):
    others = [OWN, SHARED, PORT_ROW] + [label for label, _ in LAYOUT_ROLES if label != PORT_ROW]
    apart = ["partitions", "macros", "physical"]
    units = sorted(row for row in rows if row not in others and row not in apart)
    return units + [row for row in others + apart if row in rows]


def module_of(row):
    return MODULES.get(row, "")


def report(rows, flop_inverters, csv_path):
    header = ["unit", "module"] + KINDS + ["total", "area_um2", "flop_inverters"]
    lines = []
    totals = {key: 0 for key in KINDS + ["total", "area", "flop_inverters"]}
    for row in row_order(rows):
        entry = rows[row]
        if row in ("partitions", "macros", "physical"):
            continue
        total = sum(entry[kind] for kind in KINDS)
        line = [row, module_of(row)] + [entry[kind] for kind in KINDS] + \
            [total, round(entry["area"], 2), flop_inverters.get(row, 0)]
        lines.append(line)
        for kind in KINDS:
            totals[kind] += entry[kind]
        totals["total"] += total
        totals["area"] += entry["area"]
        totals["flop_inverters"] += flop_inverters.get(row, 0)
    lines.append(["standard cells", ""] + [totals[kind] for kind in KINDS] +
                 [totals["total"], round(totals["area"], 2), totals["flop_inverters"]])
    for row in ("partitions", "macros", "physical"):
        if row in rows:
            count = rows[row]["blocks"] + rows[row]["physical"]
            lines.append([row, "", "", "", "", "", "", "", count, round(rows[row]["area"], 2), ""])

    widths = [max(len(str(line[column])) for line in [header] + lines) for column in range(len(header))]
    for line in [header] + lines:
        print("  ".join(str(value).ljust(widths[column]) if column < 2 else str(value).rjust(widths[column])
                        for column, value in enumerate(line)))
    if csv_path:
        with open(csv_path, "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(header)
            writer.writerows(lines)
    return totals


def compare(pairs, to_last=False):
    tables = []
    for pair in pairs:
        if "=" not in pair:
            raise BreakdownError(f"'{pair}' is not LABEL=FILE")
        label, path = pair.split("=", 1)
        with open(path, newline="") as file:
            rows = list(csv.DictReader(file))
        if not rows or "total" not in rows[0]:
            raise BreakdownError(f"{path} holds no breakdown")
        tables.append((label, {row["unit"]: row for row in rows}))
    order = []
    for _, rows in tables:
        order.extend(unit for unit in rows if unit not in order)
    order = [unit for unit in order if unit != "standard cells"] + ["standard cells"]

    # Steps from each breakdown to the next, or from each to the last
    last = len(tables) - 1
    steps = [(index, last) for index in range(last)] if to_last else [(index, index + 1) for index in range(last)]
    kinds = [("flops", step) for step in steps] if to_last else [(kind, (0, last)) for kind in ("flops", "inverters", "logic")]
    header = ["unit"] + [label for label, _ in tables]
    header += [f"{tables[old][0]}->{tables[new][0]}" for old, new in steps]
    header += [f"{kind} {tables[old][0]}->{tables[new][0]}" for kind, (old, new) in kinds]

    def count(index, unit, kind):
        value = tables[index][1].get(unit, {}).get(kind) or 0
        return int(value)

    lines = []
    for unit in order:
        line = [unit] + [count(index, unit, "total") for index in range(len(tables))]
        line += [f"{count(new, unit, 'total') - count(old, unit, 'total'):+d}" for old, new in steps]
        line += [f"{count(new, unit, kind) - count(old, unit, kind):+d}" for kind, (old, new) in kinds]
        lines.append(line)
    widths = [max(len(str(line[column])) for line in [header] + lines) for column in range(len(header))]
    for line in [header] + lines:
        print("  ".join(str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                        for column, value in enumerate(line)))


def main():
    parser = argparse.ArgumentParser(description="Break a flat netlist down by unit and kind of cell.")
    parser.add_argument("netlist", nargs="?", help="flat Verilog netlist")
    parser.add_argument("--lef", nargs="+", default=[], help="cell and block abstracts")
    parser.add_argument("--routed", action="store_true", help="list the cells that layout adds apart")
    parser.add_argument("--csv", help="write the table here too")
    parser.add_argument("--expand", nargs="+", default=[], metavar="UNIT",
                        help="split these units by their own sub-units")
    parser.add_argument("--compare", nargs="+", metavar="LABEL=CSV", help="compare earlier breakdowns")
    parser.add_argument("--to-last", action="store_true", help="compare each breakdown with the last one")
    args = parser.parse_args()
    try:
        if args.compare:
            compare(args.compare, args.to_last)
            return 0
        if not args.netlist or not args.lef:
            raise BreakdownError("a netlist and --lef are needed")
        print(f"size: reading {args.netlist}", flush=True)
        abstracts = read_lef(args.lef)
        netlist = read_netlist(args.netlist)
        if not netlist.instances:
            raise BreakdownError(f"{args.netlist}: module {netlist.name} holds no cells")
        print(f"size: {netlist.name}, {len(netlist.instances)} instances, {len(netlist.aliases)} assignments", flush=True)
        design = Design(netlist, abstracts, args.routed, EXPANDED + tuple(args.expand))
        design.assign()
        rows, flop_inverters = design.table()
        totals = report(rows, flop_inverters, args.csv)
        if totals["total"] == 0:
            raise BreakdownError("no standard cells")

        # List cells that serve no output and flops that repeat another
        dead = design.unobserved()
        print(f"size: {len(dead)} cells reach no output, partition or macro")
        for pattern, count in name_patterns(dead):
            print(f"  unobserved  {count:6d}  {pattern}")
        copies = design.duplicates()
        print(f"size: {len(copies)} groups of flops share one data and clock net "
              f"({sum(len(group) - 1 for group in copies)} flops beyond the first of each)")
        for pattern, count in name_patterns(["  ".join(group) for group in copies]):
            print(f"  duplicate   {count:6d}  {pattern}")
    except (BreakdownError, OSError, IndexError, ValueError) as error:
        print(f"size: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
