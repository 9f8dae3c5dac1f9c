#!/usr/bin/env python3
# Scan chain trace and shift testbench

import argparse
import random
import sys
import time

from netlist import Connectivity, NetlistError, read_directions, read_functions, read_netlist

CHAINS = 16
SHIFT_PERIOD_NS = 10
PATTERN_BITS = 64

# Port values of the two test states. Every other input is unknown, so a
# clock gate, scan mux or clear passes only if scan_en and test_mode alone
# decide it.
STATES = {
    "shift": {"scan_en": 1, "test_mode": 1},
    "capture": {"scan_en": 0, "test_mode": 1},
}

# Causes of a broken chain, with the place that explains each in the
# reference "Testing Lab Assignment II", section "Lab 2 - Debugging Broken
# Scan Chains - Answers"
CAUSES = {
    "floating": "floating scan input or scan path driven by logic (answer for DATA[16])",
    "unclocked": "flop not clocked by a scan clock (answer for DATA[17])",
    "reset": "clear or preset not held inactive in shift (answer for DATA[18])",
    "enable": "scan enable does not steer the scan mux (answer for DATA[19])",
    "loop": "loop in the scan path (answer for DATA[20])",
    "undriven_out": "scan output not driven by a flop (answer for DATA[21])",
    "gate": "clock gate not forced open in shift (answer for DATA[23])",
}
CHECKS = {
    "domain": "chain ends on a synchronizer's first stage",
    "length": "chain differs from the stitched chain file",
    "left_out": "scan flop in no chain",
}


def progress(message):
    print(f"scan: {message}", flush=True)


def shown(value):
    return "x" if value is None else str(value)


class Tracer:
    def __init__(self, net, functions, clocks, partitions):
        self.net = net
        self.module = net.module
        self.functions = functions
        self.clocks = clocks
        self.partitions = partitions   # block cell -> {chain: (length, parity)}
        self.faults = []
        self.values = {state: {} for state in STATES}
        self.clock_outcome = {}

    def fault(self, cause, chain, text):
        self.faults.append((cause, chain, text))

    def cell(self, instance):
        return self.module.instances[instance][0]

    def model(self, instance):
        return self.functions.get(self.cell(instance))

    # Value of a net in a test state, from the kit's cell functions. Flop
    # outputs, blocks and SRAMs are unknown.
    def value(self, net, state):
        if net is None:
            return None
        memo = self.values[state]
        stack = [net]
        pending = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = self.net.source(current)
            result = None
            inputs = []
            combinational = False
            if source is None:
                pass
            elif source[0] == "constant":
                result = int(source[1][-1]) if source[1][-1] in "01" else None
            elif source[0] == "port":
                result = STATES[state].get(source[1])
            else:
                instance, pin = source
                model = self.model(instance)
                if model is not None and model.flop_of(pin) is None:
                    inputs = sorted(model.cone(pin)[0])
                    combinational = True
            nets = [self.net.net_of(source[0], pin) for pin in inputs]
            missing = [item for item in nets if item is not None and item not in memo]
            if missing and current not in pending:
                pending.add(current)
                stack.extend(missing)
                continue
            if combinational:
                values = {pin: (memo.get(item) if item is not None else None) for pin, item in zip(inputs, nets)}
                result = self.model(source[0]).evaluate(source[1], values)
            memo[current] = result
            stack.pop()
        return memo[net]

    def pin_values(self, instance, state, pins):
        return {pin: self.value(self.net.net_of(instance, pin), state) for pin in pins}

    # The one input pin that decides an output in a test state, with the
    # inversion between them; None when no single input decides it
    def follow(self, instance, output, state, after_edge=False):
        model = self.model(instance)
        values = self.pin_values(instance, state, model.inputs)
        for pin in model.inputs:
            if values[pin] is not None:
                continue
            low = model.evaluate(output, {**values, pin: 0}, after_edge)
            high = model.evaluate(output, {**values, pin: 1}, after_edge)
            if low is not None and high is not None and low != high:
                return pin, low
        return None

    # Whether a pin cannot change an output in a test state, whatever the
    # unknown inputs are
    def blocked(self, instance, output, pin, state, after_edge=False):
        model = self.model(instance)
        values = self.pin_values(instance, state, model.inputs)
        unknown = [name for name in model.inputs if name != pin and values[name] is None]
        for number in range(1 << len(unknown)):
            values.update({name: (number >> place) & 1 for place, name in enumerate(unknown)})
            if model.evaluate(output, {**values, pin: 0}, after_edge) != \
                    model.evaluate(output, {**values, pin: 1}, after_edge):
                return False
        return True

    # Follow a clock pin back to a clock port. Every cell on the way must
    # pass the clock in shift with its other inputs held by scan_en and
    # test_mode; returns (port, None) or (None, (cause, text)).
    def clock_walk(self, net):
        for _ in range(256):
            source = self.net.source(net)
            if source is None:
                return None, ("unclocked", f"clock net {net} has no driver" if net else "clock pin is unconnected")
            if source[0] == "constant":
                return None, ("unclocked", f"clock is tied to {source[1]}")
            instance, pin = source
            if instance == "port":
                if pin not in self.clocks:
                    return None, ("unclocked", f"clocked from port {pin}, which is no clock")
                return pin, None
            model = self.model(instance)
            cell = self.cell(instance)
            if model is None:
                return None, ("unclocked", f"clock comes from {cell} {instance}")
            if model.flop_of(pin) is not None:
                return None, ("unclocked", f"clock comes from the output of flop {instance}")
            step = self.follow(instance, pin, "shift")
            if step is None:
                values = self.pin_values(instance, "shift", model.inputs)
                pins = ", ".join(f"{name}={shown(values[name])}" for name in model.inputs)
                if len(model.inputs) > 1:
                    return None, ("gate", f"clock passes {cell} {instance}, which shift does not hold open ({pins})")
                return None, ("unclocked", f"clock is held by {cell} {instance} ({pins})")
            net = self.net.net_of(instance, step[0])
        return None, ("unclocked", "clock path too deep")

    def clock_root(self, chain, flop, pin):
        net = self.net.net_of(flop, pin)
        if net not in self.clock_outcome:
            self.clock_outcome[net] = self.clock_walk(net)
        root, problem = self.clock_outcome[net]
        if problem:
            self.fault(problem[0], chain, f"{flop}: {problem[1]}")
        return root

    # Check one flop of a chain: its clock, its clear and preset, and the
    # scan enable of its mux. Returns the domain, the pin that feeds it in
    # shift, the inversion from that pin to the output, and whether scan_en
    # steers the flop's own mux; None for the pin when no input decides it.
    def check_flop(self, chain, flop, output):
        model = self.model(flop)
        cell = self.cell(flop)
        state = model.flop_of(output)
        domain = None
        for pin in sorted(model.role_pins(state, ["clk"])):
            domain = self.clock_root(chain, flop, pin)

        roles = model.states[state][1]
        for role in ("s", "r"):
            if role in roles:
                pins = sorted(model.cone(roles[role])[0])
                values = self.pin_values(flop, "shift", pins)
                if model.evaluate(roles[role], values) != 0:
                    held = ", ".join(f"{pin}={shown(values[pin])}" for pin in pins)
                    self.fault("reset", chain, f"{flop} ({cell}): clear or preset not held inactive in shift ({held})")

        # Kit scan flops: SE must be 1 in shift and 0 in capture
        if "SE" in model.inputs and "SI" in model.inputs:
            select = self.net.net_of(flop, "SE")
            shift = self.value(select, "shift")
            capture = self.value(select, "capture")
            if shift != 1 or capture != 0:
                self.fault("enable", chain, f"{flop}: SE is {shown(shift)} in shift and {shown(capture)} in capture, "
                           f"so scan_en does not steer its mux")
            low = model.evaluate(output, {**self.pin_values(flop, "shift", model.inputs), "SE": 1, "SI": 0}, True)
            return domain, "SI", low if low is not None else 1, True

        # Other flops take the scan path through gates ahead of D
        step = self.follow(flop, output, "shift", after_edge=True)
        if step is None:
            self.fault("enable", chain, f"{flop} ({cell}): no single input sets its next state in shift")
            return domain, None, 0, False
        return domain, step[0], step[1], self.blocked(flop, output, step[0], "capture", after_edge=True)

    # Walk one chain from its scan output back to its scan input
    def trace(self, chain):
        port = f"scan_out[{chain}]"
        net = self.net.find(port)
        segments = []       # (kind, name, length, parity, domain)
        seen = set()
        parity = 0
        element = None      # flop or block whose scan input is being followed
        steered = True      # scan_en steers the path since that element

        for _ in range(100000):
            cause = "floating" if element else "undriven_out"
            place = f"scan input of {element}" if element else port
            source = self.net.source(net)
            if source is None:
                self.fault(cause, chain, f"{place}: net {net} has no driver" if net else f"{place}: pin is unconnected")
                return None
            if source[0] == "constant":
                self.fault(cause, chain, f"{place}: tied to {source[1]}")
                return None
            instance, pin = source

            # Chain start
            if instance == "port":
                if pin != f"scan_in[{chain}]" or element is None:
                    self.fault(cause, chain, f"{place}: comes from port {pin}")
                    return None
                if not steered:
                    self.fault("enable", chain, f"{element}: scan_en steers no mux between it and {pin}")
                segments.reverse()
                return {"segments": segments, "parity": parity}

            if (instance, pin) in seen:
                self.fault("loop", chain, f"{instance}/{pin} is reached twice")
                return None
            seen.add((instance, pin))
            cell = self.cell(instance)
            model = self.model(instance)

            # Partition chains, traced at their own level
            if cell in self.partitions and pin.startswith("scan_out["):
                if not steered:
                    self.fault("enable", chain, f"{element}: scan_en steers no mux between it and {instance}/{pin}")
                inner = int(pin[len("scan_out["):-1])
                length, inner_parity = self.partitions[cell][inner]
                segments.append(("block", f"{instance}/{inner}", length, inner_parity, "core_clk"))
                parity ^= inner_parity
                element = f"{instance}/{inner}"
                steered = True
                net = self.net.net_of(instance, f"scan_in[{inner}]")
                continue

            if model is None:
                self.fault(cause, chain, f"{place}: driven by {cell} {instance}/{pin}")
                return None

            # A flop ends the walk from the element before it
            if model.flop_of(pin) is not None:
                if not steered:
                    self.fault("enable", chain, f"{element}: scan_en steers no mux between it and {instance}")
                domain, scan_pin, inversion, steered = self.check_flop(chain, instance, pin)
                segments.append(("flop", instance, 1, inversion, domain))
                parity ^= inversion
                element = instance
                if scan_pin is None:
                    return None
                net = self.net.net_of(instance, scan_pin)
                continue

            # Other cells pass the path only where scan_en and test_mode
            # hold their other inputs
            step = self.follow(instance, pin, "shift")
            if step is None:
                values = self.pin_values(instance, "shift", model.inputs)
                pins = ", ".join(f"{name}={shown(values[name])}" for name in model.inputs)
                if steered:
                    self.fault(cause, chain, f"{place}: driven by {cell} {instance}/{pin}, "
                               f"which no single input decides in shift ({pins})")
                else:
                    self.fault("enable", chain, f"{element}: the mux {cell} {instance} ahead of it is not "
                               f"steered in shift ({pins})")
                return None
            if not steered and self.blocked(instance, pin, step[0], "capture"):
                steered = True
            parity ^= step[1]
            net = self.net.net_of(instance, step[0])
        self.fault("loop", chain, "chain does not end")
        return None


def read_chain_file(path):
    chains = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                if len(words) != 6 or words[2] != "clock" or words[4] != "length":
                    raise NetlistError(f"unparsed line in {path}: {line.strip()}")
                current = int(words[1])
                chains[current] = {"clock": words[3], "length": int(words[5]), "flops": []}
            elif len(words) == 2 and words[0].isdigit():
                chains[current]["flops"].append(words[1].replace("\\", ""))
            else:
                raise NetlistError(f"unparsed line in {path}: {line.strip()}")
    return chains


def read_partition_table(path):
    table = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) != 8 or words[0] != "chain":
                raise NetlistError(f"unparsed line in {path}: {line.strip()}")
            table[int(words[1])] = (int(words[3]), int(words[5]))
    if sorted(table) != list(range(CHAINS)):
        raise NetlistError(f"{path} does not list {CHAINS} chains")
    return table


def write_testbench(path, top, module, chains, clocks_of_chain, seed):
    inputs = []
    for name in module.order:
        direction, width = module.ports[name]
        if direction == "input" and name not in ("core_clk", "fabric_clk", "scan_en", "test_mode", "scan_in",
                                                 "core_rst_n", "fabric_rst_n"):
            inputs.append((name, width))
    generator = random.Random(seed)
    longest = max(chain["length"] for chain in chains.values())
    cycles = longest + PATTERN_BITS
    lines = [f"// Shift test of {top}, written by scripts/scan_chains.py", "`timescale 1ns/1ps",
             "module scan_shift_tb;"]
    for name, width in inputs:
        span = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  reg {span}{name} = '0;")
    clock_ports = sorted({clock for clock in clocks_of_chain.values()})
    for clock in clock_ports:
        lines.append(f"  reg {clock} = 1'b0;")
    lines += ["  reg scan_en = 1'b1;", "  reg test_mode = 1'b1;", "  reg [15:0] scan_in = 'x;",
              "  wire [15:0] scan_out;"]
    for name in ("core_rst_n", "fabric_rst_n"):
        if name in module.ports:
            lines.append(f"  reg {name} = 1'b1;")
    for name in module.order:
        direction, width = module.ports[name]
        if direction == "output" and name != "scan_out":
            span = f"[{width[0]}:{width[1]}] " if width else ""
            lines.append(f"  wire {span}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in module.order)
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines.append("")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lengths = ", ".join(str(chains[c]["length"]) for c in range(CHAINS))
    parities = ", ".join(str(chains[c]["parity"]) for c in range(CHAINS))
    lines.append(f"  int length [16] = '{{{lengths}}};")
    lines.append(f"  bit invert [16] = '{{{parities}}};")
    lines.append("  bit [CYCLES-1:0] pattern [16];")
    lines.append("  int errors [16];")
    lines.append("  int first_known [16];")
    lines.append("  int matched [16];")
    lines.append("")
    # Clocks, the fabric clock a quarter period late
    offset = 0.0
    for clock in clock_ports:
        lines.append(f"  initial begin #{offset:.1f}; forever #{SHIFT_PERIOD_NS / 2:.1f} {clock} = ~{clock}; end")
        offset += SHIFT_PERIOD_NS / 4
    lines.append("")
    lines.append("  initial begin")
    for chain in range(CHAINS):
        bits = "".join(str(generator.randint(0, 1)) for _ in range(cycles))
        lines.append(f"    pattern[{chain}] = {cycles}'b{bits[::-1]};")
    lines.append("  end")
    lines.append("")
    for clock in clock_ports:
        lines.append(f"  bit done_{clock} = 1'b0;")
    for clock in clock_ports:
        members = [c for c in range(CHAINS) if clocks_of_chain[c] == clock]
        lines.append(f"  // Shift the chains on {clock}")
        lines.append("  initial begin")
        lines.append("    foreach (first_known[c]) first_known[c] = -1;")
        lines.append("    for (int t = 0; t < CYCLES; t++) begin")
        lines.append(f"      @(negedge {clock});")
        for chain in members:
            lines.append(f"      check({chain}, t);")
            lines.append(f"      scan_in[{chain}] = pattern[{chain}][t];")
        lines.append("    end")
        lines.append(f"    done_{clock} = 1'b1;")
        lines.append("  end")
        lines.append("")
    lines += [
        "  // Compare one scan output sample before the next shift edge",
        "  task automatic check(int c, int t);",
        "    automatic logic value = scan_out[c];",
        "    if (value !== 1'bx && value !== 1'bz && first_known[c] < 0) first_known[c] = t;",
        "    if (t < length[c]) begin",
        "      if (value !== 1'bx) begin",
        "        if (errors[c] < 4) $display(\"scan: chain %0d shows %b at cycle %0d, before its length %0d\", c, value, t, length[c]);",
        "        errors[c]++;",
        "      end",
        "    end else if (value !== (pattern[c][t - length[c]] ^ invert[c])) begin",
        "      if (errors[c] < 4) $display(\"scan: chain %0d shows %b at cycle %0d, expected %b\", c, value, t,",
        "                                  pattern[c][t - length[c]] ^ invert[c]);",
        "      errors[c]++;",
        "    end else begin",
        "      matched[c]++;",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        f"    $display(\"scan: shifting %0d cycles through 16 chains\", CYCLES);",
        "    wait (" + " && ".join(f"done_{clock}" for clock in clock_ports) + ");",
        "    begin",
        "      automatic int passed = 0;",
        "      automatic int failed = 0;",
        "      for (int c = 0; c < 16; c++) begin",
        "        $display(\"scan: chain %2d length %5d inverted %0d first known at %5d, %0d of %0d bits matched: %s\",",
        "                 c, length[c], invert[c], first_known[c], matched[c], CYCLES - length[c],",
        "                 (errors[c] == 0 && matched[c] == CYCLES - length[c]) ? \"PASS\" : \"FAIL\");",
        "        if (errors[c] == 0 && matched[c] == CYCLES - length[c]) passed++; else failed++;",
        "      end",
        "      $display(\"%0d passed, %0d failed\", passed, failed);",
        "      if (failed) $error(\"scan shift failed\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "  initial begin",
        f"    #({cycles + 10} * {SHIFT_PERIOD_NS} * 1ns);",
        "    $error(\"scan: watchdog expired\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell models and block netlists")
    parser.add_argument("--chain-file", required=True, help="chains as the flow stitched them")
    parser.add_argument("--partition", nargs=2, metavar=("CELL", "TABLE"), help="a block and its chain table")
    parser.add_argument("--table", required=True, help="chain table written here")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    start = time.time()

    progress(f"reading {args.netlist}")
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        raise NetlistError(f"no module {args.top} in {args.netlist}")
    module = modules[args.top]
    directions = read_directions(args.models)
    partitions = {}
    if args.partition:
        cell, table_path = args.partition
        partitions[cell] = read_partition_table(table_path)
        if cell not in directions:
            raise NetlistError(f"no pin directions for {cell}")
    net = Connectivity(module, directions)
    functions = read_functions(args.models)
    if not any(model.states for model in functions.values()):
        raise NetlistError("the models hold no flop")
    progress(f"{len(module.instances)} instances, {len(net.driver)} driven nets, {len(functions)} cell functions")

    clocks = [name for name in ("core_clk", "fabric_clk") if name in module.ports]
    stitched = read_chain_file(args.chain_file)
    tracer = Tracer(net, functions, clocks, partitions)
    expected_clock = {c: "fabric_clk" if (c == 15 and "fabric_clk" in clocks) else "core_clk" for c in range(CHAINS)}
    results = {}
    members = set()

    # Trace every chain from its output back to its input
    for chain in range(CHAINS):
        if f"scan_out[{chain}]" not in net.module.bits("scan_out"):
            raise NetlistError(f"{args.top} has no scan_out[{chain}]")
        before = len(tracer.faults)
        result = tracer.trace(chain)
        if result is None:
            results[chain] = None
            progress(f"chain {chain}: broken, {tracer.faults[-1][2]}")
            continue
        flops = [segment for segment in result["segments"] if segment[0] == "flop"]
        blocks = [segment for segment in result["segments"] if segment[0] == "block"]
        length = sum(segment[2] for segment in result["segments"])
        domains = {segment[4] for segment in result["segments"] if segment[4]}
        members.update(segment[1] for segment in flops)
        if domains and domains != {expected_clock[chain]}:
            tracer.fault("unclocked", chain, f"clocks {sorted(domains)}, expected {expected_clock[chain]} alone")
        if flops and "sync_stage1" in result["segments"][-1][1]:
            tracer.fault("domain", chain, f"ends on a synchronizer's first stage {result['segments'][-1][1]}")
        if chain not in stitched:
            raise NetlistError(f"chain {chain} is missing from {args.chain_file}")
        if len(flops) != stitched[chain]["length"] or stitched[chain]["clock"] != expected_clock[chain]:
            tracer.fault("length", chain, f"{len(flops)} own flops in the netlist, the chain file lists "
                         f"{stitched[chain]['length']} on {stitched[chain]['clock']}")
        elif [segment[1] for segment in flops] != stitched[chain]["flops"]:
            order = [segment[1] for segment in flops]
            place = next(i for i in range(len(order)) if order[i] != stitched[chain]["flops"][i])
            tracer.fault("length", chain, f"flop order differs from the chain file at place {place}: "
                         f"{order[place]} against {stitched[chain]['flops'][place]}")
        results[chain] = {"length": length, "parity": result["parity"], "clock": expected_clock[chain],
                          "own": len(flops), "blocks": len(blocks)}
        state = "clean" if len(tracer.faults) == before else "faulty"
        progress(f"chain {chain}: {length} flops ({len(flops)} own, {len(blocks)} block segments), "
                 f"inverted {result['parity']}, {state}")

    # Count scan flops outside every chain. Spares are left out, and so are
    # the listed flops of a broken chain, whose break is reported already.
    broken = set()
    for chain in range(CHAINS):
        if results[chain] is None:
            broken.update(stitched.get(chain, {"flops": []})["flops"])
    for name, (cell, pins) in module.instances.items():
        model = functions.get(cell)
        if model is None or "SI" not in model.inputs or not any(kind == "flop" for kind, _ in model.states.values()):
            continue
        if not name.startswith("spare_") and name not in members and name not in broken:
            tracer.fault("left_out", None, f"{name} is in no chain")
    if broken:
        progress(f"{len(broken)} listed flops of broken chains are not counted as left out")

    # Report the faults by cause
    passed = 0
    failed = 0
    for cause, text in list(CAUSES.items()) + list(CHECKS.items()):
        found = [fault for fault in tracer.faults if fault[0] == cause]
        for _, chain, detail in found[:10]:
            print(f"scan:   chain {chain}: {detail}" if chain is not None else f"scan:   {detail}")
        if len(found) > 10:
            print(f"scan:   and {len(found) - 10} more")
        print(f"scan: {cause}: {text}: {len(found)} found: {'PASS' if not found else 'FAIL'}")
        if found:
            failed += 1
        else:
            passed += 1

    with open(args.table, "w") as file:
        for chain in range(CHAINS):
            if results[chain]:
                file.write(f"chain {chain} length {results[chain]['length']} parity {results[chain]['parity']} "
                           f"clock {results[chain]['clock']}\n")

    if all(results.values()):
        write_testbench(args.testbench, args.top, module, results,
                        {c: results[c]["clock"] for c in range(CHAINS)}, args.seed)
        progress(f"wrote {args.testbench}")
    print(f"scan: trace took {time.time() - start:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"scan: cannot run: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
