#!/usr/bin/env python3
# Bad inputs for revision B's own limits

import os
import re
import shlex
import subprocess
import sys
import time

CASES = "tests/cases/revb_limits"
OUT = "build/revb_limits/tests"
SECTIONS = "clusters,used,rewired,nets_rerouted"
started = time.time()


def elapsed():
    return f"{time.time() - started:.1f} s"


def read(name):
    with open(os.path.join(CASES, name)) as file:
        return file.read()


def replace(text, old, new):
    if old not in text:
        raise AssertionError(f"the edit does not apply: {old.strip()}")
    return text.replace(old, new, 1)


# Write the end line of a dump again after an edit, so that the edit is
# the only fault of the case
def recount(text):
    lines = [line for line in text.splitlines() if not line.startswith("end ")]
    counts = {kind: sum(1 for line in lines if line.split()[0] == kind)
              for kind in ("master", "mterm", "port", "inst", "pin")}
    lines.append("end masters {master} mterms {mterm} ports {port} insts {inst} pins {pin}".format(**counts))
    return "\n".join(lines) + "\n"


def base():
    return {"a.dump": read("a.dump"), "b.dump": read("b.dump"), "changes.txt": read("changes.txt"),
            "chains.txt": read("chains.txt"), "spares.txt": read("spares.txt")}


# Wire spare inverters of a third cluster in a row behind the base case's
# NAND gate, so that the change uses two more cells than given
def inverter_cluster(files, used):
    count = used - 2
    inverters = ["inst spare_2_0 TIELOx1_ASAP7_75t_R 12960 2160 13176 2430 R0 FIRM", "pin spare_2_0 L spare_2_low"]
    wired = list(inverters)
    listed = []
    for index in range(1, count + 1):
        x = 13176 + 216 * (index - 1)
        place = f"inst spare_2_{index} INVx2_ASAP7_75t_R {x} 2160 {x + 216} 2430 R0 FIRM"
        inverters += [place, f"pin spare_2_{index} A spare_2_low"]
        source = "revb_y" if index == 1 else f"revb_inverter_{index - 1}"
        wired += [place, f"pin spare_2_{index} A {source}", f"pin spare_2_{index} Y revb_inverter_{index}"]
        listed.append(f"used spare_2_{index} INVx2_ASAP7_75t_R at {x / 1000:.3f} 2.160 A={source} Y=revb_inverter_{index}")
    files["a.dump"] = recount(files["a.dump"] + "\n".join(inverters) + "\n")
    files["b.dump"] = recount(files["b.dump"] + "\n".join(wired) + "\n")
    files["changes.txt"] = replace(files["changes.txt"], "clusters core 0", "clusters core 0 logic 2")
    files["changes.txt"] += "\n".join(listed) + "\n"
    files["spares.txt"] += "cluster 2 at 13.0 2.2 flops 0\n"
    return files


def edit(name, old, new):
    def apply(files):
        files[name] = replace(files[name], old, new)
        if name.endswith(".dump"):
            files[name] = recount(files[name])
        return files
    return apply


def chained(*edits):
    def apply(files):
        for step in edits:
            files = step(files)
        return files
    return apply


def drop(name):
    def apply(files):
        del files[name]
        return files
    return apply


# The partition's form of change: a net moves from its driver, which is
# released, to a spare cell
def partition_format(files):
    after = replace(files["a.dump"], "dump tests/cases/revb_limits/a.odb", "dump tests/cases/revb_limits/b.odb")
    after = replace(after, "pin u_logic Y logic_y\n", "")
    after = replace(after, "pin spare_0_3 A spare_0_low\npin spare_0_3 B spare_0_low\n",
                    "pin spare_0_3 A r0_qn\npin spare_0_3 B r1_qn\npin spare_0_3 Y logic_y\n")
    files["b.dump"] = recount(after)
    files["changes.txt"] = ("net logic_y readers 1\nreleased u_logic NAND2x1_ASAP7_75t_R\n"
                            "used spare_0_3 NAND2x1_ASAP7_75t_R at 8.640 2.430\n")
    files["chains.txt"] = replace(files["chains.txt"], "length 4\n  0 r0\n  1 spare_0_1\n  2 r1\n  3 r2",
                                  "length 3\n  0 r0\n  1 r1\n  2 r2")
    return files


PARTITION_SECTIONS = "net,released,used"
FLOP_PINS = "CLK=clknet_leaf_0_core_clk D=logic_y SE=scan_en_buffered SI=r0_qn QN=revb_q"

# Name, edit of the base case, the pattern of the failure expected ("pass"
# for a case that must pass), and the change list's lines if not the top's
CASES_RUN = [
    ("base", lambda files: files, "pass"),
    ("thirty_cells", lambda files: inverter_cluster(files, 30), "pass"),
    ("thirty_one_cells", lambda files: inverter_cluster(files, 31), r"31 cells are used, more than the limit of 30"),
    ("not_a_spare", edit("changes.txt", "rewired", "used u_logic NAND2x1_ASAP7_75t_R at 6.048 2.700\nrewired"),
     r"u_logic \(NAND2x1_ASAP7_75t_R\) is not a spare cell of revision A"),
    ("moved_cell", edit("b.dump", "inst r1 SDFHx1_ASAP7_75t_R 4320 2700 5670 2970",
                        "inst r1 SDFHx1_ASAP7_75t_R 4374 2700 5724 2970"), r"r1 moves from 4\.320 2\.700"),
    ("moved_spare", edit("b.dump", "inst spare_0_3 NAND2x1_ASAP7_75t_R 8640 2430 9072 2700 MX",
                         "inst spare_0_3 NAND2x1_ASAP7_75t_R 8640 2430 9072 2700 R0"), r"spare_0_3 moves from"),
    ("resized_cell", edit("b.dump", "inst u_logic NAND2x1_ASAP7_75t_R", "inst u_logic NAND2x2_ASAP7_75t_R"),
     r"u_logic is resized from NAND2x1_ASAP7_75t_R to NAND2x2_ASAP7_75t_R"),
    ("swapped_threshold", edit("b.dump", "inst spare_0_4 NAND2x1_ASAP7_75t_R", "inst spare_0_4 NAND2x1_ASAP7_75t_L"),
     r"spare_0_4 is swapped from NAND2x1_ASAP7_75t_R to NAND2x1_ASAP7_75t_L"),
    ("added_cell", edit("b.dump", "inst spare_1_0 ", "inst revb_buffer BUFx4_ASAP7_75t_R 11016 4320 11664 4590 R0 PLACED\n"
                        "pin revb_buffer A r2_qn\ninst spare_1_0 "), r"revb_buffer \(BUFx4_ASAP7_75t_R\) is added"),
    ("removed_cell", edit("b.dump", "inst spare_0_5 INVx2_ASAP7_75t_R 9504 2430 9720 2700 MX FIRM\npin spare_0_5 A spare_0_low\n",
                          ""), r"spare_0_5 \(INVx2_ASAP7_75t_R\) of revision A is removed"),
    ("new_clock_net", chained(
        edit("b.dump", "pin spare_0_1 CLK clknet_leaf_0_core_clk", "pin spare_0_1 CLK revb_clock"),
        edit("b.dump", "pin spare_0_6 A spare_0_low", "pin spare_0_6 A clknet_0_core_clk\npin spare_0_6 Y revb_clock"),
        edit("changes.txt", "CLK=clknet_leaf_0_core_clk", "CLK=revb_clock"),
        edit("changes.txt", "rewired", "used spare_0_6 BUFx4_ASAP7_75t_R at 9.720 2.430 A=clknet_0_core_clk Y=revb_clock\n"
             "rewired")), r"spare_0_1 is clocked by revb_clock, a net that revision A does not have"),
    ("trunk_clock_net", chained(
        edit("b.dump", "pin spare_0_1 CLK clknet_leaf_0_core_clk", "pin spare_0_1 CLK clknet_0_core_clk"),
        edit("changes.txt", "CLK=clknet_leaf_0_core_clk", "CLK=clknet_0_core_clk")),
     r"clocked by clknet_0_core_clk, which is not a buffered leaf"),
    ("gated_leaf", chained(
        edit("b.dump", "pin spare_0_1 CLK clknet_leaf_0_core_clk", "pin spare_0_1 CLK gated_clk"),
        edit("changes.txt", "CLK=clknet_leaf_0_core_clk", "CLK=gated_clk")),
     r"gated_clk is behind the clock gate u_icg"),
    ("tied_clock", chained(
        edit("b.dump", "pin spare_0_1 CLK clknet_leaf_0_core_clk", "pin spare_0_1 CLK spare_0_low"),
        edit("changes.txt", "CLK=clknet_leaf_0_core_clk", "CLK=spare_0_low")),
     r"spare_0_1 is clocked by spare_0_low, not a net of revision A's clock tree"),
    ("leaf_driver_changed", edit("b.dump", "pin clkbuf_leaf_0_core_clk A clknet_0_core_clk",
                                 "pin clkbuf_leaf_0_core_clk A gated_clk"),
     r"clknet_leaf_0_core_clk is not driven through the same buffers in B as in A"),
    ("outside_the_chains", chained(
        edit("b.dump", "pin r1 SI revb_q", "pin r1 SI r0_qn"),
        edit("b.dump", "pin spare_0_1 SI r0_qn", "pin spare_0_1 SI spare_0_low"),
        edit("changes.txt", "SI=r0_qn", "SI=spare_0_low"),
        edit("changes.txt", "rewired r1/SI r2/D", "rewired r2/D"),
        edit("chains.txt", "length 4\n  0 r0\n  1 spare_0_1\n  2 r1\n  3 r2", "length 3\n  0 r0\n  1 r1\n  2 r2")),
     r"spare_0_1: its output reaches no scan output"),
    ("scan_input_from_logic", chained(
        edit("b.dump", "pin spare_0_1 SI r0_qn", "pin spare_0_1 SI logic_y"),
        edit("changes.txt", "SI=r0_qn", "SI=logic_y")),
     r"spare_0_1: the scan path into SI ends at NAND2x1_ASAP7_75t_R u_logic/Y"),
    ("scan_enable_not_scan_en", chained(
        edit("b.dump", "pin spare_0_1 SE scan_en_buffered", "pin spare_0_1 SE enable"),
        edit("changes.txt", "SE=scan_en_buffered", "SE=enable")),
     r"spare_0_1: SE comes from enable, not from scan_en"),
    ("chain_list_without_flop", edit("chains.txt", "length 4\n  0 r0\n  1 spare_0_1\n  2 r1\n  3 r2",
                                     "length 3\n  0 r0\n  1 r1\n  2 r2"),
     r"spare_0_1 is in no chain of the chain list"),
    ("chain_list_other_order", edit("chains.txt", "  1 spare_0_1\n  2 r1", "  1 r1\n  2 spare_0_1"),
     r"spare_0_1 follows r0 in the netlist, r1 in the chain list"),
    ("listed_place_differs", edit("changes.txt", "at 8.640 2.430", "at 8.964 2.430"),
     r"spare_0_3 stands at 8\.640 2\.430 in revision A, the change list says 8\.964 2\.430"),
    ("listed_master_differs", edit("changes.txt", "used spare_0_3 NAND2x1_ASAP7_75t_R", "used spare_0_3 NOR2x1_ASAP7_75t_R"),
     r"spare_0_3 is NAND2x1_ASAP7_75t_R in revision A, the change list says NOR2x1_ASAP7_75t_R"),
    ("listed_pins_differ", edit("changes.txt", "B=data_in", "B=r1_qn"),
     r"spare_0_3: the change list's pins differ from revision B's"),
    ("unlisted_spare", edit("b.dump", "pin spare_0_4 A spare_0_low", "pin spare_0_4 A r2_qn"),
     r"spare_0_4 is wired in revision B but not in the change list"),
    ("unlisted_rewiring", edit("b.dump", "pin out_inverter A r2_qn", "pin out_inverter A r1_qn"),
     r"out_inverter \(INVx2_ASAP7_75t_R\) is rewired in revision B but not named in the change list"),
    ("spare_in_use_in_a", edit("a.dump", "pin spare_0_3 A spare_0_low", "pin spare_0_3 A r0_qn"),
     r"spare_0_3 was already in use in revision A"),
    ("listed_unused_spare", edit("changes.txt", "rewired", "used spare_0_4 NAND2x1_ASAP7_75t_R at 9.072 2.430\nrewired"),
     r"spare_0_4 is listed as used but has the same pins in A and B"),
    ("chain_clock_differs", edit("chains.txt", "clock core_clk", "clock fabric_clk"),
     r"spare_0_1 is clocked from core_clk, its chain 0 from fabric_clk"),
    ("partition_format", partition_format, "pass", PARTITION_SECTIONS),
    ("released_cell_still_drives", chained(partition_format, edit("b.dump", "pin u_logic B r1_qn\n",
                                                                  "pin u_logic B r1_qn\npin u_logic Y logic_y_old\n")),
     r"released cell u_logic still drives a net in revision B", PARTITION_SECTIONS),
    ("moved_net_readers_differ", chained(partition_format, edit("changes.txt", "readers 1", "readers 2")),
     r"net logic_y has 1 readers in revision B, the change list says 2", PARTITION_SECTIONS),
    ("missing_released_line", chained(partition_format, edit("changes.txt", "released u_logic NAND2x1_ASAP7_75t_R\n", "")),
     r"error: .* has no released line", PARTITION_SECTIONS),
    ("spare_list_short", edit("spares.txt", "cluster 1 at 8.6 4.3 flops 1\n", ""),
     r"the spare list disagrees with revision A's clusters \(not listed: \[1\]"),
    ("missing_a_dump", drop("a.dump"), r"error: cannot read the dump"),
    ("missing_change_list", drop("changes.txt"), r"error: cannot read the change list"),
    ("missing_chain_list", drop("chains.txt"), r"error: cannot read the chain list"),
    ("missing_spare_list", drop("spares.txt"), r"error: cannot read the spare list"),
    ("cut_dump", edit("b.dump", "end masters", "en"), r"error: .*(unparsed line: en|no end line)"),
    ("dump_count_differs", lambda files: dict(files, **{"b.dump": files["b.dump"].replace("pins 58", "pins 57")}),
     r"error: .*58 pins read, the end line says 57"),
    ("unparsed_dump_line", edit("a.dump", "pin r0 D data_in", "pin r0 D"), r"error: .*unparsed line: pin r0 D"),
    ("unparsed_change_line", edit("changes.txt", "nets_rerouted 5", "nets_rerouted five"),
     r"error: .*unparsed line: nets_rerouted five"),
    ("unknown_change_line", edit("changes.txt", "nets_rerouted 5", "nets_rerouted 5\nmoved r1 to 4.374 2.700"),
     r"error: .*unparsed line: moved r1"),
    ("missing_clusters_line", edit("changes.txt", "clusters core 0\n", ""), r"error: .* has no clusters line"),
    ("no_used_line", edit("changes.txt", "used spare_0_1 SDFHx1_ASAP7_75t_R at 8.856 2.160 " + FLOP_PINS + "\n"
                          "used spare_0_3 NAND2x1_ASAP7_75t_R at 8.640 2.430 A=revb_q B=data_in Y=revb_y\n", ""),
     r"error: .* has no used line"),
    ("unparsed_spare_list", edit("spares.txt", "cluster 1 at", "cluster one at"), r"error: .*unparsed line: cluster one"),
    ("empty_chain_list", lambda files: dict(files, **{"chains.txt": ""}), r"error: .* lists no chain"),
]


def run_case(name, change, expected, sections):
    folder = os.path.join(OUT, name)
    os.makedirs(folder, exist_ok=True)
    for stale in os.listdir(folder):
        os.remove(os.path.join(folder, stale))
    files = change(base())
    for file_name, text in files.items():
        with open(os.path.join(folder, file_name), "w") as file:
            file.write(text)
    command = ["python3", "scripts/revb_limits.py", "--changes", f"{folder}/changes.txt",
               "--a-dump", f"{folder}/a.dump", "--b-dump", f"{folder}/b.dump", "--chains", f"{folder}/chains.txt",
               "--clocks", "core_clk", "fabric_clk", "--max-cells", "30", "--sections", sections,
               "--spare-list", f"{folder}/spares.txt", "--out", f"{folder}/report.txt"]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(folder, "log.txt"), "w") as file:
        file.write(result.stdout + result.stderr)
    if expected == "pass":
        good = result.returncode == 0 and result.stdout.rstrip().endswith("PASS")
    else:
        good = result.returncode != 0 and re.search(expected, result.stdout) is not None
    lines = [line for line in result.stdout.splitlines() if line.startswith(("breach:", "revb_limits: error"))]
    return good, result.returncode, lines


# The dump script on a database that is not there, or not a database
def run_dump_failure(name, database):
    folder = os.path.join(OUT, name)
    os.makedirs(folder, exist_ok=True)
    command = shlex.split(os.environ["REVB_LIMITS_PNR"]) + ["scripts/revb_limits_dump.tcl"]
    environment = dict(os.environ, LIMITS_DB=database, LIMITS_DUMP=f"{folder}/out.dump")
    result = subprocess.run(command, capture_output=True, text=True, env=environment, stdin=subprocess.DEVNULL)
    with open(os.path.join(folder, "log.txt"), "w") as file:
        file.write(result.stdout + result.stderr)
    good = result.returncode != 0 and not os.path.exists(f"{folder}/out.dump")
    return good, result.returncode, [line for line in (result.stdout + result.stderr).splitlines() if "rror" in line]


# Dump both revisions' databases of a level for the cases on real data
def dump_level(level):
    folder = os.path.join(OUT, "real")
    os.makedirs(folder, exist_ok=True)
    lines = []
    good = True
    for suffix, database in (("a", f"build/{level}/6_final.odb"), ("b", f"build/{level}_revb/6_final.odb")):
        command = shlex.split(os.environ["REVB_LIMITS_PNR"]) + ["scripts/revb_limits_dump.tcl"]
        environment = dict(os.environ, LIMITS_DB=database, LIMITS_DUMP=f"{folder}/{level}_{suffix}.dump")
        result = subprocess.run(command, capture_output=True, text=True, env=environment, stdin=subprocess.DEVNULL)
        with open(f"{folder}/{level}_{suffix}.log", "w") as file:
            file.write(result.stdout + result.stderr)
        good = good and result.returncode == 0
        lines += [line for line in result.stdout.splitlines() if line.startswith("revb_limits: wrote")]
    return good, 0 if good else 1, lines


# Judge a level's change list as it stands, or spoiled by an edit
def run_level(level, change=None, expected="pass"):
    folder = os.path.join(OUT, "real")
    changes = f"build/{level}_revb/revb_changes.txt"
    name = level if change is None else f"{level}_{change.__name__}"
    if change is not None:
        with open(changes) as file:
            text = change(file.read())
        changes = f"{folder}/{name}_changes.txt"
        with open(changes, "w") as file:
            file.write(text)
    command = ["python3", "scripts/revb_limits.py", "--changes", changes,
               *shlex.split(os.environ[f"REVB_LIMITS_ARGS_{level}"]), "--out", f"{folder}/{name}_report.txt"]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(f"{folder}/{name}.log", "w") as file:
        file.write(result.stdout + result.stderr)
    if expected == "pass":
        good = result.returncode == 0 and result.stdout.rstrip().endswith(f"revb_limits {level}: PASS")
    else:
        good = result.returncode != 0 and re.search(expected, result.stdout) is not None
    lines = [line for line in result.stdout.splitlines() if line.startswith(("breach:", "revb_limits: error"))]
    return good, result.returncode, lines or result.stdout.splitlines()[-1:]


# Name the first rewired cell, which is no spare, in place of the first
# cell used
def non_spare_used(text):
    rewired = next(line for line in text.splitlines() if line.startswith("rewired ")).split()[1].rsplit("/", 1)[0]
    used = next(line for line in text.splitlines() if line.startswith("used ")).split()[1]
    return replace(text, f"used {used} ", f"used {rewired} ")


# Shift the first cell used by one placement site
def shifted_place(text):
    line = next(line for line in text.splitlines() if line.startswith("used "))
    words = line.split()
    words[4] = f"{float(words[4]) + 0.054:.3f}"
    return replace(text, line, " ".join(words))


def real_runs():
    runs = []
    for level in os.environ["REVB_LIMITS_LEVELS"].split():
        runs.append((f"{level}_dumps", lambda level=level: dump_level(level), "pass"))
        runs.append((level, lambda level=level: run_level(level), "pass"))
    runs.append(("kmb_top_non_spare_used", lambda: run_level("kmb_top", non_spare_used, r"is not a spare cell of revision A"),
                 "failure"))
    runs.append(("kmb_join_shifted_place", lambda: run_level("kmb_join", shifted_place, r"stands at .* in revision A"),
                 "failure"))
    return runs


def main():
    for variable in ("REVB_LIMITS_PNR", "REVB_LIMITS_LEVELS"):
        if not os.environ.get(variable):
            print(f"revb_limits tests: {variable} is not set; run them with make test-revb-limits")
            return 2
    os.makedirs(OUT, exist_ok=True)
    passed = 0
    failed = []
    runs = []
    for name, change, expected, *sections in CASES_RUN:
        sections = sections[0] if sections else SECTIONS
        runs.append((name, lambda name=name, change=change, expected=expected, sections=sections:
                     run_case(name, change, expected, sections), expected))
    runs.append(("missing_database", lambda: run_dump_failure("missing_database", f"{OUT}/absent.odb"), "failure"))
    runs.append(("not_a_database", lambda: run_dump_failure("not_a_database", f"{CASES}/a.dump"), "failure"))
    runs += real_runs()
    for name, run, expected in runs:
        try:
            good, status, lines = run()
        except Exception as error:
            good, status, lines = False, "-", [f"the case did not run: {error!r}"]
        for line in lines[:4]:
            print(f"  {line}")
        want = "pass" if expected == "pass" else "failure"
        print(f"test {name} (exit {status}, {want} expected): {'PASS' if good else 'FAIL'} ({elapsed()})", flush=True)
        if good:
            passed += 1
        else:
            failed.append(name)
    print(f"{passed} passed, {len(failed)} failed{': ' + ' '.join(failed) if failed else ''}")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
