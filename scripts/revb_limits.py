#!/usr/bin/env python3
# Revision B's own limits

import argparse
import re
import sys
import time

SPARE_NAME = re.compile(r"^spare_(\d+)_")
TIE_NET = re.compile(r"^spare_\d+_low")
ASAP7_MASTER = re.compile(r"^(.*?)x(\d*p?\d+f?)_ASAP7_75t_(R|L|SL)$")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
SECTIONS = ("net", "released", "clusters", "used", "rewired", "nets_rerouted")


class InputError(Exception):
    pass


started = time.time()


def progress(message):
    print(f"revb_limits: {message} ({time.time() - started:.1f} s)", flush=True)


def cell_kind(master):
    if master.startswith("SDF"):
        return "scan_flop"
    if "DFF" in master or master.startswith(("DHL", "DLL")):
        return "flop"
    if master.startswith("ICG"):
        return "clock_gate"
    if master.startswith(("BUF", "HB", "CKBUF")):
        return "buffer"
    if master.startswith(("INV", "CKINV")):
        return "inverter"
    return "other"


def plain(name):
    return name.replace("\\", "")


# One database as the dump script wrote it
class Design:
    def __init__(self, path):
        self.path = path
        self.masters = {}      # master -> "cell" or "block"
        self.mterms = {}       # master -> {pin: (direction, use)}
        self.ports = {}        # port -> (direction, net)
        self.insts = {}        # instance -> (master, box, orient, status)
        self.pins = {}         # instance -> {pin: net}
        self.read()
        self.index()

    def read(self):
        try:
            file = open(self.path)
        except OSError as error:
            raise InputError(f"cannot read the dump {self.path}: {error.strerror}")
        counts = None
        with file:
            first = file.readline().split()
            if len(first) != 2 or first[0] != "dump":
                raise InputError(f"{self.path} is not a database dump")
            self.database = first[1]
            block = file.readline().split()
            if len(block) != 4 or block[0] != "block" or block[2] != "dbu":
                raise InputError(f"{self.path}: no block line")
            self.block = block[1]
            self.dbu = int(block[3])
            for number, line in enumerate(file, 3):
                words = line.split()
                if counts is not None:
                    raise InputError(f"{self.path}:{number}: text after the end line")
                kind = words[0] if words else ""
                if kind == "master" and len(words) == 3:
                    self.masters[words[1]] = words[2]
                    self.mterms.setdefault(words[1], {})
                elif kind == "mterm" and len(words) == 5:
                    self.mterms.setdefault(words[1], {})[words[2]] = (words[3], words[4])
                elif kind == "port" and len(words) == 4:
                    self.ports[words[1]] = (words[2], words[3])
                elif kind == "inst" and len(words) == 9:
                    if words[1] in self.insts:
                        raise InputError(f"{self.path}:{number}: {words[1]} is listed twice")
                    box = tuple(int(value) for value in words[3:7])
                    self.insts[words[1]] = (words[2], box, words[7], words[8])
                elif kind == "pin" and len(words) == 4:
                    if words[2] in self.pins.get(words[1], {}):
                        raise InputError(f"{self.path}:{number}: pin {words[1]}/{words[2]} is listed twice")
                    self.pins.setdefault(words[1], {})[words[2]] = words[3]
                elif kind == "end" and len(words) == 11:
                    counts = dict(zip(words[1::2], (int(value) for value in words[2::2])))
                else:
                    raise InputError(f"{self.path}:{number}: unparsed line: {line.strip()}")
        if counts is None:
            raise InputError(f"{self.path} has no end line, so the dump is cut short")
        found = {"masters": len(self.masters), "mterms": sum(len(pins) for pins in self.mterms.values()),
                 "ports": len(self.ports), "insts": len(self.insts),
                 "pins": sum(len(pins) for pins in self.pins.values())}
        for key, value in found.items():
            if counts.get(key) != value:
                raise InputError(f"{self.path}: {value} {key} read, the end line says {counts.get(key)}")
        for inst, pins in self.pins.items():
            if inst not in self.insts:
                raise InputError(f"{self.path}: pins of an unknown instance {inst}")
            for pin in pins:
                if pin not in self.mterms.get(self.insts[inst][0], {}):
                    raise InputError(f"{self.path}: {inst} has a pin {pin} that its master lacks")
        for inst, (master, *_) in self.insts.items():
            if master not in self.masters:
                raise InputError(f"{self.path}: {inst} has an unknown master {master}")

    def index(self):
        # Driver and loads of every net
        self.driver = {}
        self.loads = {}
        for port, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.driver[net] = ("port", port)
            else:
                self.loads.setdefault(net, []).append(("port", port))
        for inst, pins in self.pins.items():
            master = self.insts[inst][0]
            for pin, net in pins.items():
                direction = self.mterms[master].get(pin, ("", ""))[0]
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.insts[inst][0]

    def kind(self, inst):
        if self.masters[self.master(inst)] == "block":
            return "block"
        return cell_kind(self.master(inst))

    def outputs(self, inst):
        master = self.master(inst)
        return [pin for pin, (direction, _) in self.mterms[master].items() if direction == "OUTPUT"]

    def inputs(self, inst):
        master = self.master(inst)
        return [pin for pin, (direction, _) in self.mterms[master].items() if direction == "INPUT"]

    def net_of(self, inst, pin):
        return self.pins.get(inst, {}).get(pin)

    def microns(self, value):
        return value / self.dbu


# Nets below each clock port, through buffers, inverters and clock gates
class ClockTree:
    def __init__(self, design, clocks):
        self.nets = {}   # net -> (root, driver, path of drivers, gates on the path, sinks)
        self.roots = []
        for clock in clocks:
            if clock not in design.ports:
                continue
            self.roots.append(clock)
            root_net = design.ports[clock][1]
            queue = [(root_net, ("port", clock), (), ())]
            while queue:
                net, driver, path, gates = queue.pop()
                if net in self.nets:
                    continue
                sinks = 0
                for inst, pin in design.loads.get(net, []):
                    kind = design.kind(inst) if inst != "port" else "port"
                    if kind in ("buffer", "inverter", "clock_gate") and \
                            (kind != "clock_gate" or design.mterms[design.master(inst)][pin][1] == "CLOCK"):
                        below = gates + ((inst,) if kind == "clock_gate" else ())
                        for out in design.outputs(inst):
                            out_net = design.net_of(inst, out)
                            if out_net is not None:
                                queue.append((out_net, (inst, out), path + (inst,), below))
                    else:
                        sinks += 1
                self.nets[net] = (clock, driver, path, gates, sinks)

    def leaf(self, net):
        entry = self.nets.get(net)
        return entry is not None and entry[4] > 0 and entry[1][0] != "port"


class ChangeList:
    def __init__(self, path, required):
        self.path = path
        self.used = {}        # cell -> (master, x, y, pins or None)
        self.order = []
        self.sections = set()
        self.moved_net = None
        self.released = []
        self.clusters = {}
        self.rewired = []
        self.rerouted = None
        try:
            file = open(path)
        except OSError as error:
            raise InputError(f"cannot read the change list {path}: {error.strerror}")
        with file:
            for number, line in enumerate(file, 1):
                self.parse(number, line)
        for section in required:
            if section not in self.sections:
                raise InputError(f"{path} has no {section} line")

    def parse(self, number, line):
        words = [word[1:-1] if word.startswith("{") and word.endswith("}") else word for word in line.split()]
        if not words:
            return
        kind = words[0]
        where = f"{self.path}:{number}"
        if kind not in SECTIONS:
            raise InputError(f"{where}: unparsed line: {line.strip()}")
        if kind == "net" and len(words) == 4 and words[2] == "readers" and words[3].isdigit():
            self.moved_net = (words[1], int(words[3]))
        elif kind == "released" and len(words) == 3:
            self.released.append((words[1], words[2]))
        elif kind == "clusters" and len(words) >= 3 and len(words) % 2 == 1 and \
                all(word.isdigit() for word in words[2::2]):
            self.clusters = dict(zip(words[1::2], (int(word) for word in words[2::2])))
        elif kind == "used" and len(words) >= 6 and words[3] == "at":
            try:
                x, y = float(words[4]), float(words[5])
            except ValueError:
                raise InputError(f"{where}: unparsed place: {line.strip()}")
            pins = None
            if len(words) > 6:
                pins = {}
                for word in words[6:]:
                    pin, equals, net = word.partition("=")
                    if not equals or not pin or not net:
                        raise InputError(f"{where}: unparsed pin {word}")
                    pins[pin] = net
            if words[1] in self.used:
                raise InputError(f"{where}: {words[1]} is listed twice")
            self.used[words[1]] = (words[2], x, y, pins)
            self.order.append(words[1])
        elif kind == "rewired" and len(words) >= 2 and all("/" in word for word in words[1:]):
            self.rewired = [tuple(word.rsplit("/", 1)) for word in words[1:]]
        elif kind == "nets_rerouted" and len(words) == 2 and words[1].isdigit():
            self.rerouted = int(words[1])
        else:
            raise InputError(f"{where}: unparsed line: {line.strip()}")
        self.sections.add(kind)


def read_chain_list(path):
    chains = {}
    current = None
    try:
        file = open(path)
    except OSError as error:
        raise InputError(f"cannot read the chain list {path}: {error.strerror}")
    with file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 6 and words[2] == "clock" and words[4] == "length":
                current = int(words[1])
                chains[current] = {"clock": words[3], "length": int(words[5]), "flops": []}
            elif len(words) == 2 and words[0].isdigit() and current is not None:
                chains[current]["flops"].append(plain(words[1]))
            else:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not chains:
        raise InputError(f"{path} lists no chain")
    for chain, entry in chains.items():
        if len(entry["flops"]) != entry["length"]:
            raise InputError(f"{path}: chain {chain} lists {len(entry['flops'])} flops, its length is {entry['length']}")
    return chains


def read_cluster_list(paths):
    clusters = {}
    for path in paths:
        try:
            file = open(path)
        except OSError as error:
            raise InputError(f"cannot read the spare list {path}: {error.strerror}")
        with file:
            for number, line in enumerate(file, 1):
                match = re.match(r"^cluster (\d+) at (-?[\d.]+) (-?[\d.]+)\b", line)
                if not match:
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
                clusters[int(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    return clusters


def read_cluster_count(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read the spare summary {path}: {error.strerror}")
    match = re.search(r"^spare_clusters (\d+)$", text, re.M)
    if not match:
        raise InputError(f"{path} has no spare_clusters line")
    return int(match.group(1))


def master_change(before, after):
    old = ASAP7_MASTER.match(before)
    new = ASAP7_MASTER.match(after)
    if old and new and old.group(1) == new.group(1) and old.group(3) == new.group(3):
        return "resized"
    return "swapped"


def spare_free(design, inst):
    # A spare is free while no output is wired and every input but the
    # clock sits on a cluster tie net
    master = design.master(inst)
    for pin, (direction, use) in design.mterms[master].items():
        net = design.net_of(inst, pin)
        if direction == "OUTPUT" and net is not None:
            return False
        if direction == "INPUT" and use != "CLOCK" and net is not None and not TIE_NET.match(net):
            return False
    return True


# Follow a scan input back to a port through buffers, inverters, scan
# flops and partitions, and return the chain, the flops passed and the
# place where the path ends short of a scan input
def trace_back(design, net, limit=200000):
    flops = []
    seen = set()
    for _ in range(limit):
        if net is None:
            return None, flops, "an unconnected scan input"
        source = design.driver.get(net)
        if source is None:
            return None, flops, f"undriven net {net}"
        inst, pin = source
        if inst == "port":
            match = SCAN_IN.match(pin)
            if not match:
                return None, flops, f"port {pin}, which is no scan input"
            return int(match.group(1)), flops, None
        if source in seen:
            return None, flops, f"a loop at {inst}/{pin}"
        seen.add(source)
        kind = design.kind(inst)
        if kind == "scan_flop":
            flops.append(inst)
            net = design.net_of(inst, "SI")
        elif kind in ("buffer", "inverter"):
            net = design.net_of(inst, design.inputs(inst)[0])
        elif kind == "block" and SCAN_OUT.match(pin):
            net = design.net_of(inst, "scan_in[" + SCAN_OUT.match(pin).group(1) + "]")
        else:
            return None, flops, f"{design.master(inst)} {inst}/{pin}"
    return None, flops, "no end"


# Follow a flop's outputs forward to the scan outputs that they reach
# through buffers, inverters, scan inputs and partitions
def trace_forward(design, inst, limit=2000000):
    queue = [design.net_of(inst, pin) for pin in design.outputs(inst)]
    seen = set()
    reached = set()
    first = None
    steps = 0
    while queue and steps < limit:
        net = queue.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        steps += 1
        for load, pin in design.loads.get(net, []):
            if load == "port":
                match = SCAN_OUT.match(pin)
                if match:
                    reached.add(int(match.group(1)))
                continue
            kind = design.kind(load)
            if kind == "scan_flop" and pin == "SI":
                if first is None:
                    first = load
                queue.extend(design.net_of(load, out) for out in design.outputs(load))
            elif kind in ("buffer", "inverter"):
                queue.extend(design.net_of(load, out) for out in design.outputs(load))
            elif kind == "block" and SCAN_IN.match(pin):
                queue.append(design.net_of(load, "scan_out[" + SCAN_IN.match(pin).group(1) + "]"))
    return reached, first


# Follow a scan enable back to a port through buffers and inverters, and
# return the port and the number of inversions
def enable_root(design, net):
    inversions = 0
    for _ in range(64):
        source = design.driver.get(net) if net is not None else None
        if source is None:
            return None, inversions
        inst, pin = source
        if inst == "port":
            return pin, inversions
        kind = design.kind(inst)
        if kind not in ("buffer", "inverter"):
            return f"{design.master(inst)} {inst}", inversions
        inversions += kind == "inverter"
        net = design.net_of(inst, design.inputs(inst)[0])
    return None, inversions


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    return lines


def judge(args):
    breaches = []
    report = []

    changes = ChangeList(args.changes, args.sections.split(",") if args.sections else ["used"])
    progress(f"read {args.changes}: {len(changes.used)} cells listed as used")
    before = Design(args.a_dump)
    progress(f"read revision A: {before.database}, {len(before.insts)} instances")
    after = Design(args.b_dump)
    progress(f"read revision B: {after.database}, {len(after.insts)} instances")
    if before.block != after.block or before.dbu != after.dbu:
        raise InputError(f"revision A holds {before.block} at {before.dbu} per um, B {after.block} at {after.dbu}")
    chains = read_chain_list(args.chains)
    listed_clusters = read_cluster_list(args.spare_list) if args.spare_list else None
    cluster_count = read_cluster_count(args.spare_summary) if args.spare_summary else None

    # Compare every instance of A and B
    added = sorted(set(after.insts) - set(before.insts))
    removed = sorted(set(before.insts) - set(after.insts))
    moved = []
    changed = {"resized": [], "swapped": []}
    for inst in sorted(set(before.insts) & set(after.insts)):
        master_a, box_a, orient_a, _ = before.insts[inst]
        master_b, box_b, orient_b, _ = after.insts[inst]
        if box_a[:2] != box_b[:2] or orient_a != orient_b:
            moved.append(inst)
        if master_a != master_b:
            changed[master_change(master_a, master_b)].append(inst)
    for inst in added:
        breaches.append(f"{inst} ({after.master(inst)}) is added in revision B")
    for inst in removed:
        breaches.append(f"{inst} ({before.master(inst)}) of revision A is removed")
    for inst in moved:
        box_a, box_b = before.insts[inst][1], after.insts[inst][1]
        breaches.append(f"{inst} moves from {before.microns(box_a[0]):.3f} {before.microns(box_a[1]):.3f} "
                        f"{before.insts[inst][2]} to {after.microns(box_b[0]):.3f} {after.microns(box_b[1]):.3f} "
                        f"{after.insts[inst][2]}")
    for what, insts in changed.items():
        for inst in insts:
            breaches.append(f"{inst} is {what} from {before.master(inst)} to {after.master(inst)}")
    progress(f"compared {len(before.insts)} instances")

    # Find revision A's spare cells by name and hold them to the spare lists
    spares = {inst: int(SPARE_NAME.match(inst).group(1)) for inst in before.insts if SPARE_NAME.match(inst)}
    clusters_a = sorted(set(spares.values()))
    if not spares:
        raise InputError(f"revision A ({before.database}) holds no spare cell")
    if listed_clusters is not None and set(listed_clusters) != set(clusters_a):
        missing = sorted(set(clusters_a) - set(listed_clusters))
        extra = sorted(set(listed_clusters) - set(clusters_a))
        breaches.append(f"the spare list disagrees with revision A's clusters (not listed: {missing}, "
                        f"not in the database: {extra})")
    if cluster_count is not None and cluster_count != len(clusters_a):
        breaches.append(f"the spare summary counts {cluster_count} clusters, revision A holds {len(clusters_a)}")

    # Count a spare as used where its pins differ between A and B
    used_db = sorted(inst for inst in spares if inst in after.insts
                     and before.pins.get(inst, {}) != after.pins.get(inst, {}))
    rewired = sorted(inst for inst in before.insts if inst in after.insts and inst not in spares
                     and before.pins.get(inst, {}) != after.pins.get(inst, {}))
    used = changes.order + [inst for inst in used_db if inst not in changes.used]
    for inst in used_db:
        if inst not in changes.used:
            breaches.append(f"{inst} is wired in revision B but not in the change list")

    # Judge each used cell against A and the change list
    cell_rows = []
    for inst in used:
        master, x, y, pins = changes.used.get(inst, (None, None, None, None))
        in_a = inst in before.insts
        spare = inst in spares
        master_a = before.master(inst) if in_a else "-"
        box_a = before.insts[inst][1] if in_a else None
        place_a = f"{before.microns(box_a[0]):.3f} {before.microns(box_a[1]):.3f}" if in_a else "-"
        same_b = in_a and inst in after.insts and after.insts[inst][:3] == before.insts[inst][:3]
        status_a = before.insts[inst][3] if in_a else "-"
        free_a = spare and spare_free(before, inst)
        if inst not in changes.used:
            listed = "not listed"
        elif not in_a:
            listed = "no such cell"
            breaches.append(f"{inst} of the change list is not in revision A")
        else:
            faults = []
            if master != master_a:
                faults.append("master")
                breaches.append(f"{inst} is {master_a} in revision A, the change list says {master}")
            if abs(x - before.microns(box_a[0])) > 0.0015 or abs(y - before.microns(box_a[1])) > 0.0015:
                faults.append("place")
                breaches.append(f"{inst} stands at {place_a} in revision A, the change list says {x:.3f} {y:.3f}")
            if pins is not None and pins != after.pins.get(inst, {}):
                faults.append("pins")
                breaches.append(f"{inst}: the change list's pins differ from revision B's")
            if inst not in used_db and spare:
                faults.append("unchanged")
                breaches.append(f"{inst} is listed as used but has the same pins in A and B")
            listed = "as listed" if not faults else "differs: " + ",".join(faults)
        if in_a and not spare:
            breaches.append(f"{inst} ({master_a}) is not a spare cell of revision A")
        elif spare and not free_a:
            breaches.append(f"{inst} was already in use in revision A")
        if spare and status_a not in ("PLACED", "FIRM", "FIXED", "LOCKED"):
            breaches.append(f"{inst} is not placed in revision A ({status_a})")
        cluster = spares.get(inst, "-")
        if spare and listed_clusters is not None and cluster not in listed_clusters:
            breaches.append(f"{inst}: cluster {cluster} is not in the spare list")
        if spare and changes.clusters and cluster not in changes.clusters.values():
            breaches.append(f"{inst}: cluster {cluster} is not among the change list's clusters")
        cell_rows.append([inst, master_a, place_a, cluster, "yes" if spare else "no", "yes" if free_a else "no",
                          "yes" if same_b else "no", listed])

    flops = [inst for inst in used if inst in before.insts and before.kind(inst) in ("scan_flop", "flop")]
    if len(used) > args.max_cells:
        breaches.append(f"{len(used)} cells are used, more than the limit of {args.max_cells}")

    # Hold the other lines of the change list to revision B
    if changes.moved_net is not None:
        net, readers = changes.moved_net
        source = after.driver.get(net)
        count = sum(1 for load in after.loads.get(net, []) if load[0] != "port")
        if source is None or source[0] not in changes.used:
            breaches.append(f"net {net} of the change list is not driven by a listed cell in revision B")
        if count != readers:
            breaches.append(f"net {net} has {count} readers in revision B, the change list says {readers}")
    for inst, master in changes.released:
        if inst not in after.insts or after.master(inst) != master:
            breaches.append(f"released cell {inst} ({master}) is not in revision B as listed")
        elif any(after.net_of(inst, pin) is not None for pin in after.outputs(inst)):
            breaches.append(f"released cell {inst} still drives a net in revision B")
    named = {inst for inst, _ in changes.rewired} | {inst for inst, _ in changes.released}
    for inst in rewired:
        if inst not in named:
            breaches.append(f"{inst} ({after.master(inst)}) is rewired in revision B but not named in the change list")
    for inst, pin in changes.rewired:
        if inst not in after.insts or pin not in after.mterms[after.master(inst)]:
            breaches.append(f"rewired pin {inst}/{pin} is not in revision B")
        elif before.net_of(inst, pin) == after.net_of(inst, pin):
            breaches.append(f"rewired pin {inst}/{pin} is on the same net in A and B")
    progress(f"judged {len(used)} used cells, {len(flops)} flops")

    # Judge the clock leaf and the scan chain of each flop put to use
    tree_a = ClockTree(before, args.clocks)
    tree_b = ClockTree(after, args.clocks)
    if not tree_a.roots:
        raise InputError(f"revision A has none of the clock ports {' '.join(args.clocks)}")
    chain_of = {flop: chain for chain, entry in chains.items() for flop in entry["flops"]}
    flop_rows = []
    clock_good = 0
    scan_good = 0
    for flop in flops:
        clock_faults = []
        scan_faults = []
        net = after.net_of(flop, "CLK")
        entry_a = tree_a.nets.get(net)
        entry_b = tree_b.nets.get(net)
        root = entry_a[0] if entry_a else entry_b[0] if entry_b else "-"
        driver = "/".join(entry_a[1]) if entry_a else "-"
        same_driver = entry_a is not None and entry_b is not None and entry_b[1:3] == entry_a[1:3]
        gated = (",".join(entry_a[3]) if entry_a[3] else "no") if entry_a else "-"
        if net is None:
            clock_faults.append(f"{flop} has no clock in revision B")
        elif entry_a is None:
            where = "a net that revision A does not have" if net not in before.driver and \
                net not in before.loads else "not a net of revision A's clock tree"
            clock_faults.append(f"{flop} is clocked by {net}, {where}")
        else:
            if not tree_a.leaf(net):
                clock_faults.append(f"{flop} is clocked by {net}, which is not a buffered leaf of revision A's tree")
            if not same_driver:
                clock_faults.append(f"{flop}: {net} is not driven through the same buffers in B as in A ({driver})")
            if entry_a[3]:
                clock_faults.append(f"{flop}: {net} is behind the clock gate {gated}, not an ungated leaf")

        enable, inversions = enable_root(after, after.net_of(flop, "SE"))
        if enable != "scan_en" or inversions % 2:
            scan_faults.append(f"{flop}: SE comes from {enable or 'nothing'}, not from scan_en through buffers")
        chain_in, passed, fault = trace_back(after, after.net_of(flop, "SI"))
        if fault:
            scan_faults.append(f"{flop}: the scan path into SI ends at {fault}, not at a scan input")
        reached, next_flop = trace_forward(after, flop)
        if not reached:
            scan_faults.append(f"{flop}: its output reaches no scan output")
        elif chain_in is not None and reached != {chain_in}:
            scan_faults.append(f"{flop}: SI comes from scan_in[{chain_in}], its output reaches scan_out{sorted(reached)}")

        # Hold the traced chain to the chain list
        listed = chain_of.get(plain(flop))
        if listed is None:
            scan_faults.append(f"{flop} is in no chain of the chain list {args.chains}")
        else:
            if chain_in is not None and listed != chain_in:
                scan_faults.append(f"{flop} is traced in chain {chain_in}, listed in chain {listed}")
            if root != "-" and chains[listed]["clock"] != root:
                scan_faults.append(f"{flop} is clocked from {root}, its chain {listed} from {chains[listed]['clock']}")
            order = chains[listed]["flops"]
            place = order.index(plain(flop))
            previous = order[place - 1] if place > 0 else None
            following = order[place + 1] if place + 1 < len(order) else None
            traced_previous = plain(passed[0]) if passed else None
            traced_next = plain(next_flop) if next_flop else None
            if not fault and previous is not None and traced_previous != previous:
                scan_faults.append(f"{flop} follows {traced_previous} in the netlist, {previous} in the chain list")
            if reached and following is not None and traced_next != following:
                scan_faults.append(f"{flop} is followed by {traced_next} in the netlist, {following} in the chain list")

        breaches += clock_faults + scan_faults
        clock_good += not clock_faults
        scan_good += not scan_faults
        flop_rows.append([flop, net or "-", root, "yes" if tree_a.leaf(net) else "no", driver,
                          "yes" if same_driver else "no", gated, "-" if chain_in is None else str(chain_in),
                          ",".join(str(chain) for chain in sorted(reached)) or "-",
                          "-" if listed is None else str(listed), enable or "-"])
    progress(f"traced {len(flops)} flops")

    # Write the figures, the used cells and flops, and the breaches
    limit_rows = [
        ["spare cells used by the change", len(used), f"at most {args.max_cells}"],
        ["of which flops", len(flops), "-"],
        ["cells added", len(added), "0"],
        ["cells removed", len(removed), "0"],
        ["cells moved", len(moved), "0"],
        ["cells resized", len(changed["resized"]), "0"],
        ["cells swapped", len(changed["swapped"]), "0"],
        ["used cells that are free spares of A, same place and master",
         sum(1 for row in cell_rows if row[4] == row[5] == row[6] == "yes"), f"all {len(used)}"],
        ["used cells as the change list gives them", sum(1 for row in cell_rows if row[7] == "as listed"),
         f"all {len(used)}"],
        ["used flops on an ungated leaf of A's tree, same driver in B", clock_good, f"all {len(flops)}"],
        ["used flops in a listed chain from scan_in to scan_out", scan_good, f"all {len(flops)}"],
        ["existing cells rewired (metal only)", len(rewired), "-"],
    ]
    report.append(f"Revision B's own limits, {before.block}")
    report.append(f"revision A {before.database}, revision B {after.database}, change list {args.changes}")
    report.append(f"spare cells in revision A: {len(spares)} in {len(clusters_a)} clusters")
    report.append("")
    report += table(limit_rows, ["figure", "measured", "limit"])
    report.append("")
    report += table(cell_rows, ["used cell", "master in A", "place in A (um)", "cluster", "spare in A",
                                "free in A", "same in B", "change list"])
    if flop_rows:
        report.append("")
        report += table(flop_rows, ["used flop", "clock net", "clock", "leaf in A", "leaf driver in A",
                                    "same in B", "gated", "SI from scan_in", "QN to scan_out", "chain list",
                                    "SE from"])
    report.append("")
    for breach in breaches:
        report.append(f"breach: {breach}")
    verdict = "PASS" if not breaches else f"FAIL, {len(breaches)} breaches"
    report.append(f"revb_limits {before.block}: {verdict}")
    return report, breaches


def main():
    parser = argparse.ArgumentParser(description="Measure revision B's change against its own limits.")
    parser.add_argument("--changes", required=True, help="change list of the level")
    parser.add_argument("--a-dump", required=True, help="dump of revision A's routed database")
    parser.add_argument("--b-dump", required=True, help="dump of revision B's routed database")
    parser.add_argument("--chains", required=True, help="revision B's chain list")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports")
    parser.add_argument("--max-cells", type=int, required=True, help="cells a change may use")
    parser.add_argument("--sections", default="", help="lines the change list must have, comma-separated")
    parser.add_argument("--spare-list", nargs="*", help="revision A's lists of spare clusters")
    parser.add_argument("--spare-summary", help="revision A's summary with its count of spare clusters")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()
    try:
        report, breaches = judge(args)
    except InputError as error:
        print(f"revb_limits: error: {error}", flush=True)
        return 2
    text = "\n".join(report) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as file:
            file.write(text)
    return 1 if breaches else 0


if __name__ == "__main__":
    sys.exit(main())
