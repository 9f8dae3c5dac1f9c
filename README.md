# Frostline-KMB

Frostline-KMB is the sparse-convolution kernel-map builder of an autonomous-driving inference SoC. It takes the active voxels of a lidar tile chunk (up to 3,072 coordinates, four per beat on a 128-bit AXI4-Stream), sorts them, and returns the kernel map for 3x3x3 submanifold convolution as index pairs, eight per beat on a 256-bit AXI4-Stream. Control and status sit on AHB-Lite in a 400 MHz fabric clock domain. It is built in ASAP7 at 1.1 GHz as a top level, `kmb_top`, with four placed copies of a hardened join partition, `kmb_join`, and 38 SRAM macros.

![Top level as routed: run SRAMs and front end on the west, the four partitions, the egress block on the east](runs/kmb_top_final.png)

**Status of main: signed off at every level of both revisions**, each in a whole sign-off run on main's layouts (runs 6s, 8s, 9s and 10s in the table below), and again in one `make signoff` from a clean clone of commit d9a3a96, which rebuilt every level and gave the same figures (`runs/clean-run.rst`). Main mends four defects of Release 1.0 (commit a77a61c; doc/design_review.rst, rows D1 to D4) in commit 5b64020, and both levels were laid out again (`runs/mended-layout.rst`). What stays open is listed under [Status](#status). Release 1.0's own figures are in `runs/release.rst`.

The repository's history starts at commit 0c7629d, which holds the whole tree of an earlier history that was not kept. Commits that the records name and that are older than 0c7629d (such as 4c85ff7, 66b88ab or 08ece9a) belong to that earlier history and cannot be checked out here; the records mark them so.

## Targets and results

Each figure names the run that made it; the records are under `runs/` (table in `runs/README.rst`). The layout runs are those of `runs/mended-layout.rst`, on 8 threads, on this machine (15 cores, 47 GB): run 6 is the partition (commit 80e9d64), run 8e the top (commit b1f7610), runs 9 and 10b revision B's partition and top (run 10b at commit fd8f8bd), and runs 6s, 8s, 9s and 10s the whole sign-off runs on those layouts. `make targets`, `make checks` and `make check-revb-limits` ran on the same layouts. `runs/signoff.csv` holds the top's figures from runs 8s and 10s (written with `--record`); its partition rows are still those of Release 1.0, since runs 6s and 9s were made without `--record`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate at ten neighbours per voxel | at most 4,096 cycles a chunk | 3,842 cycles (`bench_chunk_cycles`) at both levels and revisions | runs 6s, 8s, 9s, 10s |
| Core clock, partition: setup at SS with 5% OCV, hold at FF | WNS >= 0 at 909 ps | sign-off setup +12.2 ps, hold +5.5 ps (revision B the same); flow +7.9 ps, +6.0 ps | runs 6s, 9s; run 6 |
| Core clock, top: setup at SS, hold at FF | WNS >= 0 at 909 ps | sign-off setup +8.0 ps, hold +6.1 ps, both modes and both revisions; flow's routed reports +3.2 ps (an egress output register to `egress_tdata[24]`) and +2.7 ps (`egress_tready` into an output register), shift-mode hold +4.0 ps; flat timing across the hierarchy +3.1 ps, +2.7 ps | runs 8s, 10s; runs 8e, 10b; `make targets` |
| Clock edges and port registers | sign-off's clock check: port registers within 45.45 ps of the mean arrival, clock pin slew at most 60 ps at TT | partition: 25.5 ps at SS, slew 31.8 ps; top `core_clk`: 36.2 ps at SS, slew 56.5 ps; own check at the top: farthest 26.0 ps at SS | runs 6s, 8s; `make targets` |
| Router markers, DRC | none; no DRC class beyond a stock block's | 0 router markers at both levels; no DRC marker outside the rules that stock blocks break, on the windows the deck draws (see Open) | runs 6s, 8s, 9s, 10s |
| Outline | 2:1, twice as tall as wide; die area at most 208,904 um2 at the top and 26,321 um2 in the partition (goals of the locked limits) | top 323.19 x 646.38 um, 2.0000 times as tall as wide; partition 195.75 x 134.46 um (26,320.5 um2); sign-off `goals` passed | `make targets`; runs 6s, 8s |
| Partition starting utilization | 58% | **58.25%, missed** (8,130.0 um2 on 13,958.0 um2; see Open) | `make targets` on run 6 |
| Channels between partitions | at most 10 um | 8.004 um | `make targets` |
| Pin sides, layers | ingest and AHB-Lite west, egress east; partition M1-M6, top M1-M7 | 0 of 705 and 0 of 563 pins misplaced; no net above M6 in the partition or above M7 at the top | `make targets`; runs 6s, 8s |
| SLVT share | at most 25% of instances | partition 6.28%, top 10.94% | `make targets` |
| Spare cells | 2 to 3% of cell area, none farther than 50 um | partition 2.34%, farthest cell 19.9 um; top 2.33%, 38.2 um | `make targets` |
| Static IR drop | 1% a rail at each level, 2% in all | sign-off: partition 0.23% (VDD) / 0.28% (VSS), top 0.51% / 0.39%; own split check: top 0.36% / 0.42%, summed with the partition 0.73% / 0.88% | runs 6s, 8s; `make targets` |
| Coverage | 90% of lines and branches | 100% / 100% at both levels and revisions, with one written exclusion | runs 6s, 8s, 9s, 10s |
| Mutants | sign-off's bars (85%, control draw 70%) | partition 29 of 30 with 1 more proved equivalent (control 16 of 20); top 30 of 30 with 1 more proved (control 18 of 20, 1 set aside); revision B's partition 28 of 30 with 1 more proved (16 of 20); revision B's top as revision A's | runs 6s, 8s, 9s, 10s |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passed (frozen, antenna, rebuilt, levels and faults not applicable), 84.8 mW | run 6s |
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passed (frozen, antenna, rebuilt, faults not applicable; record written with `--record`), 417.7 mW | run 8s |
| Revision B, both levels | metal only, signed off with the same limits | partition **SIGNOFF PASS**, 30 checks, 84.4 mW; top **SIGNOFF PASS**, 30 checks, 416.2 mW; sign-off's `frozen` finds no change of placement, clock tree, base layers, pins or outline at either level, 43 nets routed again at the top | runs 9s, 10s |
| Revision B, own limits | at most 30 gates a change, from spare cells placed in revision A; no cell added, moved, resized or swapped; spare flops on existing clock leaves and in existing scan chains | partition 1 spare cell (a tie-high); top 22 (7 flops, 15 gates) in two clusters; no cell added, removed, moved, resized or swapped at either level; 7 of 7 flops on ungated leaves of revision A's tree with the same driver, traced from `scan_in` to `scan_out` in chains 0 and 15 | `make check-revb-limits` on runs 9 and 10b |
| Revision A against B, layer by layer | changes on metal and via layers only | partition M2 to M6 and V1 to V5; top M2 to M7 and V1 to V6; no other layer differs | `make handoff` on runs 6, 8e, 9 and 10b |
| Size (estimates) | partition about 55,000, top about 60,600 | partition 53,750 synthesized cells at `JOIN_LANES` = 12; top 62,643 synthesized standard cells (93,390 routed, with buffers and spares) | runs 6s, 8s; `make size-breakdown` |
| Hand-off | both revisions' GDS, LEF, Liberty, netlist, parasitics and plain constraints of both levels, spare-cell maps, comparison | 96 files in `build/handoff` (listed in `doc/integration.rst`, section Hand-off views) | `make handoff` on runs 6, 8e, 9 and 10b |
| Hand-off constraints | plain SDC that an integrator's timer reads | one file for each level, mode, corner and revision (24), written by the timer with sign-off's mode resolved and one corner loaded; the slow and fast files read back on the hand-off netlist and parasitics within 0.05 ps of the routed reports (5 ps allowed) | `make handoff-sdc` on runs 6, 8e, 9 and 10b (`runs/handoff.rst`, section One file a corner) |

## Status

The RTL was frozen as it stands at commit 0c7629d, this repository's first commit, whose `rtl/` equals the RTL frozen at commit 08ece9a of the earlier history, with the outline of `doc/plan.rst` (section Outline at RTL freeze): die 323.19 x 646.38 um, 2:1, the partitions at 58% starting utilization. Commit ebfb78e keeps the reset synchronizer's test-mode bypass as one kit cell (same section). Commit 5b64020 changes the RTL to mend defects D1 to D3 (doc/design_review.rst) and the constraints to mend D4, and keeps the frozen outline. The top's flow has stages on the routed design for that layout (commits 2e2f187 and b1f7610, `runs/mended-layout.rst`): a buffer ahead of the port registers of each clock leaf that routing left early, a shift-mode hold repair that leaves the functional inputs alone, a last setup repair that keeps every buffer, hold mends at the data pin where setup has room, and slew repair on the nets that case analysis hides. The top's layout moves a good deal with small changes upstream of routing, which is why the last fixes are stages on the routed design (`runs/top-closure.rst`).

Closed on main:

- The specification (`doc/`), reference model, RTL of every unit, and the self-checking testbench: its twelve runs pass in each whole run (15 bench items at the partition, 16 at the top), with coverage and mutants as sign-off measures them (`doc/verification.rst`).
- Synthesis, layout to GDS, views written one corner a session, and constraints for both modes, at both levels and in both revisions.
- The project's own checks, on main's layouts: `make checks` (scan shift of 16 chains at both levels, the four-state reset check, equivalence at both levels), `make check-scan-revb`, `make check-revb-limits` and `make targets`, whose figures are in the table. Each of these, and the flow gate that CI applies after each level's flow, has been seen to fail on bad inputs, with the cause named: the seven causes of a broken chain that the scan reference ("Testing Lab Assignment II", Lab 2 answers) names, planted in revision B's routed top netlist (`make test-scan-faults`, 9 of 9 on run 10b; `runs/scan-faults.rst`); a control flop without its reset, a netlist with one gate changed, and routed reports with negative slack, a router marker or an unconstrained endpoint (`runs/check-faults.rst`); 54 breaches of revision B's limits (`runs/revb.rst`, section Own limits). `make test-unit` (67 of 67) and `make test-check-reset` (16 of 16) pass on main.
- The hand-off (`make handoff`, 96 files): both revisions' GDS, abstract, Liberty of three corners, netlist, parasitics and plain constraints of each mode and corner for the top and the partition, with the spare-cell maps and the layer-by-layer comparison (`runs/handoff.rst`; `doc/integration.rst` lists every file).
- The survivors of sign-off's mutant draws: of nine, five are killed by unit benches and two proved equivalent on their unit (`make test-mutants`, 11 of 11 as expected on main; `runs/mutants.rst`).
- The top's size, broken down by unit and kind of cell (`make size-breakdown`, `runs/top-size.rst`).
- One `make signoff` on a clean clone of commit d9a3a96, with an empty build folder: every level of both revisions rebuilt from its sources, SIGNOFF PASS at all four (28, 29, 29 and 30 checks; `lock` is not applicable in a clone), the own checks, targets and hand-off, and the same figures as runs 6s, 8s, 9s and 10s, in 4 h 10 min; the floorplan and targets checks failed on the partition's utilization alone, which `signoff/pending` holds open, and make exited 0 (`runs/clean-run.rst`).
- CI: `.ci/run` on a clean clone of commit 8b1b5b9, with an empty HOME, passed all 39 steps in 2,197 s (`runs/ci.rst`).

Revision B takes both changes of the specification with spare cells placed in revision A. In each partition the window decode's enable net moves from its kept tie-low cell to a spare tie-high cell 18.2 um away. At the top the change takes 22 spare cells: three flops and five gates of a core cluster, a BUFx2 in the scan link among them, and four flops and ten gates of the fabric cluster beside `kmb_regs`; they make the overflow crossing, the sticky bit, its read and its `irq` term (doc/plan.rst, section Revision B as built). Both scripts leave every cell in place and route only the changed nets again, and sign-off's RTL and equivalence checks prove the layouts equal to the patched RTL; the table gives what the frozen check, the GDS comparison and `make check-revb-limits` found.

Open (`signoff/pending` lists the partition's utilization; no locked limit was found to misstate the requirements):

- Main's sign-off runs were made without `--release`, which allows no open item, because of the partition's utilization below. Release 1.0 is the last state that passed a `make signoff` with `--release` (`runs/release.rst`).
- The partition's starting utilization, in the outline fixed at RTL freeze, is over the specification's 58% (see the table), because the mended RTL synthesizes 1.1% more cells (53,750 against 53,162). The project's floorplan and targets checks fail on it, and it is listed in `signoff/pending`, so CI passes those steps as open.
- Margins are thin at the top, in the flow's routed reports of both revisions (see the table): `egress_tready`'s paths into the egress output registers have the worst hold at FF and +10.6 ps of setup at SS, so their setup and hold share a narrow window.
- The bench's twelve runs take 59 to 94 s each in sign-off (94 s in run 10s), over their guide of 40 s.
- The front-end period bound (at most 3,200 cycles a full chunk, about n + 100 for n voxels) rests on the front-end unit bench's full chunks (3,172 cycles) and on the RTL's pass latencies; the n + 100 figure for smaller chunks was measured outside the repository's benches and has no run of its own.
- Mutants 92 (partition, control draw) and 106 (top, control draw) survive. Their proofs found that a core reset copies a stale register into the output through the clock gates that the reset opens, so both change data while valid is low, which the interface leaves free, so a test at the ports may not judge it, and no proof settles them (`runs/mutants.rst`). Mutant 106 is proved to change no valid beat; the same proof of 92 was undecided.
- The top holds 78 flops that keep a constant and 360 tag flops that duplicate others in the run FIFOs (`runs/top-size.rst`, found on the frozen RTL's netlist). The units that hold them (egress slices, sorter, ingest, merge) are unchanged on main, and `make size-breakdown` on main's synthesized top still finds the 24 groups of four tag flops on one data net. They serve no function and break no target. They were not removed because main's RTL change was kept to defects D1 to D3; removing them changes four more units and means a new synthesis and closure of the top in both revisions.
- The DRC deck judges a sample of the windows (the top's 429 of 2,145, the partition's 56 of 280, its default draw); the others are not judged.
- The top's whole sign-off run needs more memory than this 47 GB machine has: in the clean-clone run of main, memory and swap in use together reached 61.3 GB in revision A's top run (`runs/clean-run.rst`; 70.9 GB in Release 1.0's run, `runs/release.rst`). `make signoff` needs a 24 GB swap file, and nothing else running beside it.
- The plain hand-off constraints of the typical corner are read back but compared with no flow report, as the flow writes none at that corner, and no timer other than this project's has read the plain files (`runs/handoff.rst`, section Not done).
- CI takes 37 to 64 min on main (37 min at commit 8b1b5b9), over the 30-minute aim, within the 180-minute limit; the top's mutants alone take 34 min (`runs/ci.rst`).

## Using it

You need the tools that `tools/README.rst` names (synthesis, place and route, simulation and equivalence), OpenROAD, KLayout, Verilator, the ASAP7 kit under `$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | The test command: the reference model's self-check, then the testbench as sign-off judges it, at both levels, on revision A's RTL and on revision B's |
| `make coverage`, `make mutants` | Sign-off's coverage and mutant checks at both levels |
| `make kmb_join` | The partition from synthesis to GDS, views and routed timing |
| `make kmb_top` | The top from synthesis through detailed routing to GDS and routed timing, on the partition's views |
| `make kmb_join-early`, `make kmb_top-early` | Sign-off's early check of a placed level, each failed check held to `signoff/pending` by `scripts/signoff_gate.py` (bad-input tests: `tests/gate/run_tests.sh`) |
| `make check-scan check-reset check-floorplan check-equiv` | The project's own checks: scan shift, four-state reset, floorplan and scan targets, equivalence |
| `make targets`, `make test-targets` | The targets that sign-off leaves to the project (flat timing, clock insertion and port registers, SLVT share, utilization, channels, pins, spares, IR-drop split) and their bad-input tests |
| `make kmb_join_revb`, `make kmb_top_revb` | Revision B: the metal change on each level's routed database, then its GDS, views and routed timing |
| `make check-scan-revb`, `make test-xor` | Scan shift through revision B's chains; bad-input tests of the GDS comparison |
| `make handoff` | Both revisions' hand-off views under `build/handoff`, with the spare-cell maps and the layer-by-layer comparison of A against B |
| `make test-flow-gate` | Bad-input tests of the flow gate (`scripts/flow_gate.py`) that CI applies after each level's flow |
| `make test-checks` | Bad-input tests of the reset and equivalence checks (`make test-check-reset`, `make test-check-equiv`) |
| `make test-scan-faults` | The seven causes of a broken chain planted in revision B's routed top netlist, each of which the scan check must fail and name (after `make check-scan-revb`) |
| `make check-revb-limits`, `make test-revb-limits` | Revision B's own limits from each level's change list and routed databases (gates a change, no cell added, moved, resized or swapped, spare flops on existing leaves and chains), and their bad-input tests |
| `make handoff-sdc`, `make test-handoff` | The plain hand-off constraints of each level, mode, corner and revision, read back and compared with the routed reports, and their bad-input tests |
| `make test-mutants` | The survivors of sign-off's mutant draws, each applied to a copy of the RTL and settled by a unit bench or a proof |
| `make test-unit` | Bad-input runs of the unit benches: each bench run on a copy of its unit with one planted fault, which it must fail and name (`tests/cases/unit/faults.toml`) |
| `make size-breakdown`, `make size-growth`, `make test-size` | The top's synthesized and routed cells by unit and kind; the count at each RTL change; bad-input tests |
| `make signoff` | Every level from its sources to GDS, then `signoff run` at each level, the partition first, for revision A and then revision B, the project's own checks and the hand-off; outside CI. It took 4 h 10 min on 15 cores for main at commit d9a3a96 (`runs/clean-run.rst`), and needs 24 GB of swap beside 47 GB of memory |

`.ci/run` runs all of these but `make signoff` and `make size-growth`, in lanes side by side (the flows of each level in turn, the checks of each level once its flow is done, the bench, coverage, mutants and bad-input tests beside them), and holds each miss to `signoff/pending`; each step writes a log in `build/ci`, and the run ends with each step's time. Build outputs go to `build/`. Each source file takes back the date of its last change of content at every make, so a new checkout redoes only the stages whose inputs changed. Each level also records its layout settings (the `TOP_*` and `JOIN_*` variables), so that a changed one redoes that level.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | The plan (`plan.rst`), the interface (`interface.rst`), integration notes, verification, the design review table |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/`, `tests/` | Reference model, top-level testbench, unit benches, bad-input tests of the project's checks; their own inputs in `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout scripts by level and stage |
| `checks/`, `scripts/` | The project's own checks |
| `tools/` | Everything that names the design tools: make settings, the synthesis script, hooks, the equivalence driver |
| `signoff/`, `design.json`, `designs/` | Sign-off configuration of both revisions, locked limits and open items |
| `eco/` | Revision B: the RTL patch and its make rules |
| `runs/` | Table of runs, run records and pictures |
