# Frostline-KMB

Frostline-KMB is the sparse-convolution kernel-map builder of an autonomous-driving inference SoC. It takes the active voxels of a lidar tile chunk (up to 3,072 coordinates, four per beat on a 128-bit AXI4-Stream), sorts them, and returns the kernel map for 3x3x3 submanifold convolution as index pairs, eight per beat on a 256-bit AXI4-Stream. Control and status sit on AHB-Lite in a 400 MHz fabric clock domain. It is built in ASAP7 at 1.1 GHz as a top level, `kmb_top`, with four placed copies of a hardened join partition, `kmb_join`, and 38 SRAM macros.

![Top level as routed: run SRAMs and front end on the west, the four partitions, the egress block on the east](runs/kmb_top_final.png)

**Status of main: signed off at every level of both revisions.** Release 1.0 (commit a77a61c) broke three rules of the interface in legal operation and left `scan_en` untimed at the top (doc/design_review.rst, rows D1 to D4). Main mends them (commit 5b64020; the bench run `halt_core_reset,empty_stall,chunk_count` fails on Release 1.0's RTL and passes on main's) and both levels were laid out again (`runs/mended-layout.rst`). Both levels of revision A are signed off on main's layouts: the partition's whole sign-off run ended **SIGNOFF PASS** with 29 checks (run 6s, setup +12.2 ps, hold +5.5 ps), and the top's with 29 checks (run 8s on commit b1f7610's layout, setup +8.0 ps at SS, hold +6.1 ps at FF, no DRC marker in the 429 windows drawn, 0 router markers). Revision B's metal change is made again on both new layouts (runs 9 and 10b), and both its levels are signed off: the partition's whole run ended **SIGNOFF PASS** with 30 checks (run 9s), and the top's with 30 checks (run 10s, setup +8.0 ps at SS, hold +6.1 ps at FF, no cell added, removed, moved or resized, 43 nets routed again). The project's own checks pass on main's layouts except the partition's starting utilization, 58.25% against 58%, which is listed as open. Release 1.0's figures are in the second table below. What stays open is listed under [Status](#status).

The repository's history starts at commit 0c7629d, which holds the whole tree of an earlier history that was not kept. Commits that the records name and that are older than 0c7629d (such as 4c85ff7, 66b88ab or 08ece9a) belong to that earlier history and cannot be checked out here; the records mark them so.

## Targets and results

Each figure names the run that made it; the records are under `runs/` (table in `runs/README.rst`, sign-off figures in `runs/signoff.csv`).

### Main (the mended design)

Runs of `runs/mended-layout.rst`, on 8 threads, this machine (15 cores, 47 GB).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate at ten neighbours per voxel | at most 4,096 cycles a chunk | 3,842 cycles (`bench_chunk_cycles`) | partition whole sign-off, run 6s |
| Core clock, partition, setup at SS with 5% OCV, and hold at FF | WNS >= 0 at 909 ps | setup +12.2 ps, hold +5.5 ps in sign-off (flow +7.9 ps, +6.0 ps) | run 6s, commit 80e9d64 |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passed (frozen, antenna, rebuilt, levels and faults not applicable), 84.8 mW, drop 0.28% | run 6s |
| Core clock, top, setup at SS and hold at FF | WNS >= 0 at 909 ps | sign-off setup +8.0 ps, hold +6.1 ps (FF, both modes); flow's routed report +3.2 ps, +2.7 ps, shift-mode hold +4.0 ps; flat timing across the hierarchy +3.1 ps, +2.7 ps | run 8s; run 8e, commit b1f7610; `make targets` |
| Top port registers | within 45.45 ps of the mean arrival | farthest 26.0 ps at SS (`make targets`); sign-off `clocks` passed | run 8e |
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passed (frozen, antenna, rebuilt, faults not applicable; record written with `--record`): 417.7 mW, drop 0.51%, clock pin slew 56.5 ps at TT (60 allowed), coverage 100% / 100%, mutants 100% (control 90%) | run 8s |
| Partition starting utilization | 58% | **58.25%, missed** (53,750 cells of 8,130.0 um2 in the outline fixed at RTL freeze; listed in `signoff/pending`) | floorplan check, run 6 |
| Top router markers, slew, load | none | 0 markers; no slew, load or fanout miss with or without case analysis | run 8e |
| Spare cells, SLVT share, IR drop at the top | 2 to 3% within 50 um; at most 25%; 1% a rail, 2% summed | spares 2.33%, farthest cell 38.2 um; SLVT 10.94%; drop 0.36% / 0.42%, summed with the partition 0.73% / 0.88% | `make targets` on run 8e |
| Revision B, both levels | metal only, signed off | partition **SIGNOFF PASS**, 30 checks, setup +12.2 ps, hold +5.5 ps; top **SIGNOFF PASS**, 30 checks, setup +8.0 ps, hold +6.1 ps, 22 spare cells, 43 nets routed again, 416.2 mW, drop 0.51% (flow +3.2 ps, +2.7 ps); own limits pass (`make check-revb-limits`) | runs 9, 9s, 10b and 10s |
| Size (estimates) | partition about 55,000, top about 60,600 | partition 53,750, top 62,643 synthesized standard cells | runs 6 and 7 |
| Hand-off constraints | plain SDC that an integrator's timer reads | one file for each level, mode, corner and revision (24), written by the timer with sign-off's mode resolved and one corner loaded; the slow and fast files read back on the hand-off netlist and parasitics within 0.05 ps of the routed reports (5 ps allowed) | `make handoff-sdc` on runs 6, 8e, 9 and 10b (`runs/handoff.rst`, section One file a corner) |

### Release 1.0

Every figure in this table is Release 1.0's (commit a77a61c), not main's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate at ten neighbours per voxel | at most 4,096 cycles a chunk | 3,842 cycles (`bench_chunk_cycles`) at both levels and revisions | bench in each whole run, release run, a77a61c (`runs/release.rst`) |
| Core clock, partition, setup at SS with 5% OCV | WNS >= 0 at 909 ps | +14.6 ps | partition whole run, release run, a77a61c (`runs/release.rst`) |
| Core clock, partition, hold at FF | WNS >= 0 | +5.6 ps | as above |
| Partition clock edges and port registers | sign-off's clock check | passed: port registers within 23.6 ps of the mean (45.45 allowed), clock pin slew 34.2 ps at TT (60 allowed) | as above |
| Core clock, top, setup at SS | WNS >= 0 at 909 ps | +3.8 ps in sign-off; flow's routed report +2.6 ps; flat timing across the hierarchy +2.9 ps | top whole run, flow and `make targets`, release run, a77a61c (`runs/release.rst`); closure in `runs/top-closure.rst` |
| Core clock, top, hold at SS and FF | WNS >= 0 | +8.4 ps (FF) and +23.5 ps (SS) in sign-off; flow +21.9 ps SS, +6.0 ps FF; flat +6.7 ps FF | as above |
| Top clock edges and port registers | sign-off's clock check | passed: port registers within 33.6 ps of the mean at SS (45.45 allowed), clock pin slew 45.8 ps at TT (60 allowed) | top whole run, release run, a77a61c (`runs/release.rst`) |
| Top router markers | none | 0 | top flow and sign-off `routing`, release run, a77a61c (`runs/release.rst`) |
| Top DRC | no class beyond a stock block's | none, on the 429 windows that the deck draws of 2,145 | top whole run, release run, a77a61c (`runs/release.rst`) |
| `egress_tready` to the output registers | 291 ps after the 591 ps budget | met (part of the setup figures above) | as above |
| Partition starting utilization | 58% | 57.92% | floorplan check, release run, a77a61c (`runs/release.rst`) |
| Outline | 2:1, twice as tall as wide; die area at most 208,904 um2 at the top and 26,321 um2 in the partition (goals of the locked limits) | top 323.19 x 646.38 um (208,903.6 um2), partition 195.75 x 134.46 um (26,320.5 um2) | sign-off `goals` and floorplan check, release run, a77a61c (`runs/release.rst`) |
| Channels between partitions | at most 10 um | 8.004 um | floorplan check, release run, a77a61c (`runs/release.rst`) |
| Pin sides, layers | ingest and AHB-Lite west, egress east; partition M1-M6, top M1-M7 | as specified (0 of 705 and 0 of 563 pins misplaced) | floorplan check, both levels, release run, a77a61c (`runs/release.rst`) |
| SLVT share | at most 25% of instances | partition 6.38%, top 6.41% of routed instances | floorplan check, release run, a77a61c (`runs/release.rst`) |
| Static IR drop | 1% per rail at each level, 2% in all | sign-off: partition 0.24% / 0.24%, top 0.51% (VDD) / 0.39% (VSS) at the partitions' centre; own split check on the flow's analysis: top 0.42% / 0.46%, partition 0.55% / 0.38%, summed 0.97% / 0.84% | whole runs and `make targets`, release run, a77a61c (`runs/release.rst`) |
| Spare cells | 2 to 3% of cell area, none farther than 50 um | partition 2.31%, 19.9 um routed; top 2.43%, 38.9 um routed | floorplan check on the routed levels, release run, a77a61c (`runs/release.rst`) |
| Coverage | 90% lines and branches | partition 100% / 100% with one written exclusion; top 100% / 100% with the same exclusion; the same in revision B | whole runs, release run, a77a61c (`runs/release.rst`) |
| Mutants | sign-off's bars | partition 29 of 30 with 1 more proved (control 16 of 20); top 29 of 30 with 2 more proved equivalent (control 18 of 20, 1 set aside); revision B's partition 28 of 30 with 1 more proved; of the 9 survivors of all draws, 5 killed by unit benches and 2 proved equivalent, 2 open (92, 106) | whole runs, release run, a77a61c (`runs/release.rst`); `make test-mutants`, a084ecc (`runs/mutants.rst`) |
| Revision B, partition | metal only, signed off with the same limits | **SIGNOFF PASS**, 29 checks with `--release`; setup +14.6 ps, hold +5.6 ps; no change of placement, clock tree, base layers or pins | revision B partition whole run, release run, a77a61c (`runs/release.rst`) (`runs/revb.rst` for the change) |
| Revision B, top | metal only, signed off with the same limits | **SIGNOFF PASS**, 30 checks with `--release`; setup +3.8 ps, hold +8.4 ps, drop 0.51% / 0.39%, no change of placement, clock tree, base layers or pins, 44 nets routed again | revision B top whole run, release run, a77a61c (`runs/release.rst`) (`runs/revb.rst` for the change) |
| Revision B, own limits | at most 30 gates a change, from spare cells placed in revision A; no cell added, moved, resized or swapped; spare flops on existing clock leaves and in existing scan chains | partition 1 spare cell (a tie-high); top 21 (7 flops, 14 gates) in two clusters; no cell added, removed, moved, resized or swapped at either level; 7 of 7 flops on ungated leaves of revision A's tree with the same driver, traced from `scan_in` to `scan_out` in chains 0 and 15 | `make check-revb-limits`, 15fd485 (`runs/revb.rst`, section Own limits); CI |
| Revision A against B, layer by layer | changes on metal and via layers only | partition M2 to M5 and V1 to V4; top M2 to M7 and V1 to V6; no other layer differs | `flow/common/xor.py` in `make handoff`, release run, a77a61c (`runs/release.rst`) |
| Partition size (estimate) | about 55,000 instances | 53,162 synthesized cells at `JOIN_LANES` = 12 | partition whole run, release run, a77a61c (`runs/release.rst`) |
| Top size (estimate) | about 35,000 instances, corrected to about 60,600 | 60,584 synthesized standard cells (17,247 flops, 15,302 inverters on flop outputs); 88,805 routed with buffers and spares; 78 flops that hold a constant and 360 duplicated tag flops found (Open) | top whole run, release run, a77a61c (`runs/release.rst`); `make size-breakdown` on 3915f2a's netlists (`runs/top-size.rst`) |
| Hand-off | both revisions' GDS, LEF, Liberty, netlist, parasitics and plain constraints of both levels, spare-cell maps, comparison | 64 files in `build/handoff` (listed in `doc/integration.rst`, section Hand-off views) | `make handoff`, release run, a77a61c (`runs/release.rst`) |
| Hand-off constraints | plain SDC that an integrator's timer reads | each level, mode and revision written by the timer with sign-off's mode resolved; read back on the hand-off netlist and parasitics, worst slack within 4.6 ps of the routed reports (5 ps allowed) | `make handoff`, release run, a77a61c (`runs/release.rst`) (`runs/handoff.rst`) |

## Status

The RTL was frozen as it stands at commit 0c7629d, this repository's first commit, whose `rtl/` equals the RTL frozen at commit 08ece9a of the earlier history, with the outline of `doc/plan.rst` (section Outline at RTL freeze): die 323.19 x 646.38 um, 2:1, the partitions at 58% starting utilization. One change has followed, with its reason (commit ebfb78e, see the same section). The outline is a goal of the locked limits (die area at most 208,904 um2 at the top and 26,321 um2 in the partition), and sign-off's `goals` check passes it at each level.

Commit 5b64020 changes the RTL after the freeze to mend defects D1 to D3 (doc/design_review.rst), and keeps the frozen outline. The top's flow gained stages on the routed design for that layout (commits 2e2f187 and b1f7610, `runs/mended-layout.rst`): a buffer ahead of the port registers of each clock leaf that routing left early, a shift-mode hold repair that leaves the functional inputs alone, a last setup repair that keeps every buffer, hold mends at the data pin where setup has room, and slew repair on the nets that case analysis hides.

Closed in Release 1.0 (commit a77a61c; on main, both levels of both revisions are signed off again):

- The specification (`doc/`), reference model, RTL of every unit, the self-checking testbench (fifteen checks over eleven runs pass in Verilator and Poppy), coverage and mutants as sign-off measures them (`doc/verification.rst`).
- Synthesis, layout to GDS with no router marker, views written one corner a session, and constraints for both modes, at both levels and in both revisions.
- Each level's whole sign-off run with `--release`, in one `make signoff` from a clean clone (`runs/release.rst`): partition and top of revision A, partition and top of revision B, all **SIGNOFF PASS**, with figures equal to those of the committed record `runs/signoff.csv`.
- The project's own checks: floorplan and scan targets, scan trace and shift, four-state reset, equivalence, flat timing and the other targets that sign-off leaves to the project, and revision B's own limits (`make check-revb-limits`). Each of them, and the flow gate that CI applies after each level's flow, has been seen to fail on bad inputs, with the cause named: the seven causes of a broken chain that the scan reference ("Testing Lab Assignment II", Lab 2 answers) names, planted in revision B's routed top netlist (`runs/scan-faults.rst`); a control flop without its reset, a netlist with one gate changed, and routed reports with negative slack, a router marker or an unconstrained endpoint (`runs/check-faults.rst`); 54 breaches of revision B's limits (`runs/revb.rst`, section Own limits).
- The hand-off (`make handoff`): both revisions' GDS, abstract, Liberty of three corners, netlist, parasitics and plain constraints of each mode for the top and the partition, with the spare-cell maps and the layer-by-layer comparison. The plain constraints are written by the timer with sign-off's mode resolved, and each is read back on the hand-off netlist and parasitics within 5 ps of the flow's routed report (`runs/handoff.rst`; `doc/integration.rst` lists every file).
- The survivors of sign-off's mutant draws: of nine, five are killed by unit benches and two proved equivalent on their unit (`make test-mutants`, `runs/mutants.rst`).
- The top's size, broken down by unit and kind of cell (`make size-breakdown`, `runs/top-size.rst`); the plan's size is corrected to about 60,600 cells.

Margins are thin at the top: setup +3.8 ps at SS (`egress_tready` into the output registers) and hold +8.4 ps at FF in sign-off. The top's layout moves a good deal with small changes upstream of routing (one trial of the power grid, not kept, ended its routed repair at -52.8 ps), which is why the last fixes are stages on the routed design (`runs/top-closure.rst`).

Revision B takes both changes of the specification with spare cells placed in revision A. In each partition the window decode's enable net moves from its kept tie-low cell to a spare tie-high cell 18.2 um away. At the top, three flops and four gates of a core cluster and four flops and ten gates of the fabric cluster beside `kmb_regs` make the overflow crossing, the sticky bit, its read and its `irq` term (doc/plan.rst, section Revision B as built). Both scripts leave every cell in place and route only the changed nets again; sign-off's frozen check finds no change of placement, clock tree, base layers, pins or outline, its RTL and equivalence checks prove the layouts equal to the patched RTL, the GDS comparison finds changes on metal and via layers alone, and `make check-revb-limits` finds no cell added, moved, resized or swapped and every used spare flop on an ungated leaf of revision A's tree and in its scan chain. The bench's revision B checks of the overflow bit found that the interface promised a longer hold than the design gives; the interface was corrected (doc/verification.rst, section Revision B).

CI on Release 1.0's tree: `.ci/run` on a clean clone of commit f0eed33, with an empty HOME and nothing else running, passed all 38 steps in 2,029 s (33.8 min), with memory in use peaking at 40.3 GB and no swap. The chain of flows takes 1,079 s (partition 211 s, top 654 s, revision B's top 214 s; revision B's partition, 105 s, runs beside the top). The longest step is the top's mutants (`make mutants-kmb_top`, 2,028 s on six cores, started first), which runs from the first second to the last and sets the total above the 30-minute aim. Step times are printed at the end of each run, with each step's log in `build/ci`. On main (commit 18b7bcb), `.ci/run` on a clean clone with an empty HOME and nothing else running passed all 39 steps in 3,539 s (59 min); the top's mutants took 2,234 s and the chain of flows 2,403 s (partition 886 s, top 1,181 s, revision B's top 336 s). An earlier run on commit 8927072 failed one step, `make test-scan-faults`, whose cases named the routed netlist's own cell names, which the new layout had given to other cells; commit 4eefaed names them by reference. An earlier try on commit 3178abe failed 5 steps because lanes side by side raced on the layout settings stamp, and then built the top twice at once; commit f0eed33 fixes both.

Open (`signoff/pending` lists the partition's utilization; no locked limit was found to misstate the requirements):

- Main's four whole sign-off runs (6s, 8s, 9s and 10s) were made one by one on the layouts in the build folder, without `--release`, and not as one `make signoff` from a clean clone, which rebuilds every level first (about four hours here with 24 GB of swap). Release 1.0 is the last state that passed such a run.
- On main's layouts (runs 6 and 8e), `make checks` passed scan shift at both levels (16 chains each), the four-state reset check and equivalence at both levels; `make check-scan-revb` and `make check-revb-limits` passed; `make targets` passed but for the utilization below. `make test-unit` (67 of 67), `make test-mutants` (11 of 11 as expected) and `make test-check-reset` (16 of 16) passed on main; `make test-scan-faults` passed 9 of 9 and `make handoff` wrote 96 files (the plain constraints now one file a corner), on run 10b's netlists. The bench's twelve runs take 59 to 94 s in sign-off (94 s in run 10s), over its guide of 40 s.
- The partition's starting utilization on main is 58.25% in the outline fixed at RTL freeze, over the specification's 58%, because the mended RTL synthesizes 1.1% more cells (53,750 against 53,162). The project's floorplan and targets checks fail on it, and it is listed in `signoff/pending`, so CI passes those steps as open.
- The top's hold at FF is thin in the flow (+2.7 ps in both revisions; +6.1 ps in both revisions' sign-off), on `egress_tready` into the output registers, whose setup at SS and hold at FF share a narrow window.
- The front-end period bound (at most 3,200 cycles a full chunk, about n + 100 for n voxels) rests on the front-end unit bench's full chunks (3,172 cycles) and on the RTL's pass latencies; the n + 100 figure for smaller chunks was measured outside the repository's benches and has no run of its own.

- Mutants 92 (partition, control draw) and 106 (top, control draw) survive. Their proofs found that a core reset copies a stale register into the output through the clock gates that the reset opens, so both change data while valid is low, which the interface leaves free, so a test at the ports may not judge it, and no proof settles them (`runs/mutants.rst`). Mutant 106 is proved to change no valid beat; the same proof of 92 was undecided.
- The top holds 78 flops that keep a constant and 360 tag flops that duplicate others in the run FIFOs (`runs/top-size.rst`). They serve no function. The RTL is frozen and revision B is a metal-only change, so they were not removed; removing them means a new RTL, synthesis and closure of the top.
- The DRC deck judges a sample of the windows (the top's 429 of 2,145, the partition's 56 of 280, its default draw); the others are not judged.
- The top's whole sign-off run needs more memory than this 47 GB machine has: in the release run, memory and swap in use together reached 70.9 GB in revision B's top run and 58.5 GB in revision A's, with a 24 GB swap file (`runs/release.rst`). `make signoff` needs such a swap file, and nothing else running beside it.
- The plain hand-off constraints of the typical corner are read back but compared with no flow report, as the flow writes none at that corner, and no timer other than this project's has read the plain files (`runs/handoff.rst`, section Not done).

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
| `make signoff` | Every level from its sources to GDS, then `signoff run` at each level, the partition first, for revision A and then revision B, the project's own checks and the hand-off; outside CI. It took 3 h 38 min on 15 cores, and needs 24 GB of swap beside 47 GB of memory |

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
