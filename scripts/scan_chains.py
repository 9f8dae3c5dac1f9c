#!/usr/bin/env python3
# Scan chain trace and shift testbench

import argparse
import random
import sys
import time

from netlist import Connectivity, NetlistError, read_directions, read_netlist

CHAINS = 16
SHIFT_PERIOD_NS = 10
PATTERN_BITS = 64

# Causes of a broken chain, with the place that explains each in the
# reference "Testing Lab Assignment II", section "Lab 2 - Debugging Broken
# Scan Chains - Answers"
CAUSES = {
    "floating": "floating scan input or scan path driven by logic (answer for DATA[16])",
    "unclocked": "flop not clocked by a scan clock (answer for DATA[17])",
    "reset": "clear or preset not controlled in shift (answer for DATA[18])",
    "enable": "scan enable does not steer the scan mux (answer for DATA[19])",
    "loop": "loop in the scan path (answer for DATA[20])",
    "undriven_out": "scan output not driven by a flop (answer for DATA[21])",
    "gate": "clock gate not forced open in shift (answer for DATA[23])",
}


def progress(message):
    print(f"scan: {message}", flush=True)


def cell_kind(cell):
    if cell.startswith("SDF"):
        return "scan_flop"
    if "DFF" in cell or cell.startswith("DHL") or cell.startswith("DLL"):
        return "flop"
    if cell.startswith("ICG"):
        return "clock_gate"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith(("INV", "CKINV")):
        return "inverter"
    return "other"


class Tracer:
    def __init__(self, net, clocks, partitions):
        self.net = net
        self.module = net.module
        self.clocks = clocks
        self.partitions = partitions   # block cell -> {chain: (length, parity)}
        self.faults = []

    def fault(self, cause, chain, text):
        self.faults.append((cause, chain, text))

    def cell(self, instance):
        return self.module.instances[instance][0]

    # Follow a net back through buffers and inverter pairs to a port;
    # returns the port, or None when the path inverts or ends elsewhere
    def buffered_port(self, net):
        parity = 0
        for _ in range(64):
            source = self.net.source(net)
            if source is None or source[0] == "constant":
                return None
            instance, pin = source
            if instance == "port":
                return pin if parity == 0 else None
            kind = cell_kind(self.cell(instance))
            if kind == "inverter":
                parity ^= 1
            elif kind != "buffer":
                return None
            net = self.net.net_of(instance, "A")
        return None

    # Follow a clock pin back to its port through buffers, inverters and
    # clock gates, checking that each gate is opened by scan_en
    def clock_root(self, chain, flop):
        net = self.net.net_of(flop, "CLK")
        for _ in range(128):
            source = self.net.source(net)
            if source is None or source[0] == "constant":
                self.fault("unclocked", chain, f"{flop}: clock pin is {'tied' if source else 'undriven'}")
                return None
            instance, pin = source
            if instance == "port":
                if pin not in self.clocks:
                    self.fault("unclocked", chain, f"{flop}: clocked from port {pin}, which is no clock")
                    return None
                return pin
            kind = self.cell(instance)
            if cell_kind(kind) == "clock_gate":
                if self.buffered_port(self.net.net_of(instance, "SE")) != "scan_en":
                    self.fault("gate", chain, f"{flop}: clock gate {instance} has no scan_en on its test enable")
                net = self.net.net_of(instance, "CLK")
            elif cell_kind(kind) in ("buffer", "inverter"):
                net = self.net.net_of(instance, "A")
            else:
                self.fault("unclocked", chain, f"{flop}: clock comes from {kind} {instance}")
                return None
        self.fault("unclocked", chain, f"{flop}: clock path too deep")
        return None

    def check_flop(self, chain, flop):
        cell = self.cell(flop)
        if self.buffered_port(self.net.net_of(flop, "SE")) != "scan_en":
            self.fault("enable", chain, f"{flop}: SE is not on scan_en")
        pins = self.module.instances[flop][1]
        for pin in ("RESETN", "SETN", "RESET", "SET"):
            if pin in pins:
                source = self.net.source(self.net.net_of(flop, pin))
                if source is None or source[0] != "constant":
                    self.fault("reset", chain, f"{flop} ({cell}): {pin} is not held inactive")
        return self.clock_root(chain, flop)

    # Walk one chain from its scan output back to its scan input
    def trace(self, chain):
        port = f"scan_out[{chain}]"
        net = self.net.find(port)
        segments = []       # (kind, name, length, parity, domain)
        seen = set()
        parity = 0
        source = self.net.source(net)
        if source is None or source[0] == "constant" or source[0] == "port":
            self.fault("undriven_out", chain, f"{port} is {'undriven' if source is None else source[1]}")
            return None
        for _ in range(100000):
            source = self.net.source(net)
            if source is None:
                self.fault("floating", chain, f"net {net} in the chain is undriven")
                return None
            if source[0] == "constant":
                self.fault("floating", chain, f"net {net} in the chain is tied to {source[1]}")
                return None
            instance, pin = source
            if instance == "port":
                if pin != f"scan_in[{chain}]":
                    self.fault("floating", chain, f"chain starts at port {pin}")
                    return None
                segments.reverse()
                return {"segments": segments, "parity": parity}
            if (instance, pin) in seen:
                self.fault("loop", chain, f"{instance}/{pin} is reached twice")
                return None
            seen.add((instance, pin))
            cell = self.cell(instance)
            kind = cell_kind(cell)
            if kind == "scan_flop" and pin == "QN":
                domain = self.check_flop(chain, instance)
                segments.append(("flop", instance, 1, 1, domain))
                parity ^= 1
                net = self.net.net_of(instance, "SI")
            elif kind == "buffer":
                net = self.net.net_of(instance, "A")
            elif kind == "inverter":
                parity ^= 1
                net = self.net.net_of(instance, "A")
            elif cell in self.partitions and pin.startswith("scan_out["):
                inner = int(pin[len("scan_out["):-1])
                length, inner_parity = self.partitions[cell][inner]
                segments.append(("block", f"{instance}/{inner}", length, inner_parity, "core_clk"))
                parity ^= inner_parity
                net = self.net.net_of(instance, f"scan_in[{inner}]")
            else:
                self.fault("floating", chain, f"scan path driven by {cell} {instance}/{pin}")
                return None
            if net is None:
                self.fault("floating", chain, f"{instance}: scan input is unconnected")
                return None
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
    progress(f"{len(module.instances)} instances, {len(net.driver)} driven nets")

    clocks = [name for name in ("core_clk", "fabric_clk") if name in module.ports]
    stitched = read_chain_file(args.chain_file)
    tracer = Tracer(net, clocks, partitions)
    expected_clock = {c: "fabric_clk" if (c == 15 and "fabric_clk" in clocks) else "core_clk" for c in range(CHAINS)}
    results = {}
    members = set()
    checks = []

    # Trace every chain from its output back to its input
    for chain in range(CHAINS):
        if f"scan_out[{chain}]" not in net.module.bits("scan_out"):
            raise NetlistError(f"{args.top} has no scan_out[{chain}]")
        before = len(tracer.faults)
        result = tracer.trace(chain)
        if result is None:
            results[chain] = None
            progress(f"chain {chain}: broken")
            continue
        flops = [segment for segment in result["segments"] if segment[0] == "flop"]
        blocks = [segment for segment in result["segments"] if segment[0] == "block"]
        length = sum(segment[2] for segment in result["segments"])
        domains = {segment[4] for segment in result["segments"]}
        members.update(segment[1] for segment in flops)
        if domains != {expected_clock[chain]}:
            tracer.fault("unclocked", chain, f"domains {sorted(d or 'none' for d in domains)}, "
                         f"expected {expected_clock[chain]} alone")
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

    # Count scan flops outside every chain, the spares aside
    left_out = [name for name, (cell, pins) in module.instances.items()
                if cell_kind(cell) == "scan_flop" and not name.startswith("spare_") and name not in members]
    for name in left_out:
        tracer.fault("left_out", None, f"{name} is in no chain")

    # Report the faults by cause
    passed = 0
    failed = 0
    for cause, text in list(CAUSES.items()) + [("domain", "chain ends on a synchronizer's first stage"),
                                              ("length", "chain differs from the stitched chain file"),
                                              ("left_out", "scan flop in no chain")]:
        found = [fault for fault in tracer.faults if fault[0] == cause]
        for _, chain, detail in found[:10]:
            print(f"scan:   chain {chain}: {detail}" if chain is not None else f"scan:   {detail}")
        if len(found) > 10:
            print(f"scan:   and {len(found) - 10} more")
        print(f"scan: {text}: {len(found)} found: {'PASS' if not found else 'FAIL'}")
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
