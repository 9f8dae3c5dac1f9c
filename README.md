# Frostline-KMB

Frostline-KMB is the sparse-convolution kernel-map builder of an autonomous-driving inference SoC. It takes the active voxels of a lidar tile chunk (up to 3,072 coordinates, four per beat on a 128-bit AXI4-Stream), sorts them, and returns the kernel map for 3x3x3 submanifold convolution as index pairs, eight per beat on a 256-bit AXI4-Stream. Control and status sit on AHB-Lite in a 400 MHz fabric clock domain. It is built in ASAP7 at 1.1 GHz as a top level, `kmb_top`, with four placed copies of a hardened join partition, `kmb_join`, and 38 SRAM macros.

![Top level as routed: run SRAMs and front end on the west, the four partitions, the egress block on the east](runs/kmb_top_final.png)

Revision A is signed off at both levels: the partition passed its whole sign-off run (**SIGNOFF PASS**, run 4, commit b5601fb), and the top, routed to GDS on the partition's views, passed its fourth whole run (**SIGNOFF PASS**, 29 checks, commit 3915f2a, `runs/top-signoff.rst`). Revision B, the metal-only respin, is built as a script on revision A's routed database at each level. Its partition passed its whole sign-off run (**SIGNOFF PASS**, 28 checks with the frozen check, run 3, commit 96a66ff), and its top passed its third whole run (**SIGNOFF PASS**, 30 checks, commit 2954ac2, `runs/revb.rst`). Both revisions are signed off at both levels. See [Status](#status).

The repository's history starts at commit 0c7629d, which holds the whole tree of an earlier history that was not kept. Commits that the records name and that are older than 0c7629d (such as 4c85ff7, 66b88ab or 08ece9a) belong to that earlier history and cannot be checked out here.

## Targets and results

Each figure names the run that made it; the records are under `runs/` (table in `runs/README.rst`, sign-off figures in `runs/signoff.csv`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate at ten neighbours per voxel | at most 4,096 cycles a chunk | 3,842 cycles (`bench_chunk_cycles`) | bench in sign-off, partition run 4 (b5601fb) and top run 4 (3915f2a) |
| Core clock, partition, setup at SS with 5% OCV | WNS >= 0 at 909 ps | +14.6 ps | partition sign-off run 4, b5601fb (`runs/join-signoff.rst`) |
| Core clock, partition, hold at FF | WNS >= 0 | +5.6 ps | as above |
| Partition clock edges and port registers | sign-off's clock check | passed: port registers within 23.6 ps of the mean (45.45 allowed), clock pin slew 34.2 ps at TT (60 allowed) | as above |
| Core clock, top, setup at SS | WNS >= 0 at 909 ps | +3.8 ps in sign-off; flow's routed report +2.6 ps; flat timing across the hierarchy +2.9 ps | top sign-off run 4 and top flow, 3915f2a (`runs/top-signoff.rst`, `runs/top-closure.rst`) |
| Core clock, top, hold at SS and FF | WNS >= 0 | +8.4 ps (FF) and +23.5 ps (SS) in sign-off; flow +21.9 ps SS, +6.0 ps FF; flat +6.7 ps FF | as above |
| Top clock edges and port registers | sign-off's clock check | passed: port registers within 33.6 ps of the mean at SS (45.45 allowed), clock pin slew 45.8 ps at TT (60 allowed) | top sign-off runs 3 and 4 |
| Top router markers | none | 0 | top flow and sign-off `routing`, 3915f2a |
| Top DRC | no class beyond a stock block's | none, on the 429 windows that the deck draws of 2,145 | top sign-off run 4, 3915f2a |
| `egress_tready` to the output registers | 291 ps after the 591 ps budget | met (part of the setup figures above) | as above |
| Partition starting utilization | 58% | 57.9% | partition flow |
| Outline | 2:1, twice as tall as wide | 323.19 x 646.38 um | top flow |
| Channels between partitions | at most 10 um | 8.004 um | top flow |
| Pin sides, layers | ingest and AHB-Lite west, egress east; partition M1-M6, top M1-M7 | as specified | floorplan check, both levels |
| SLVT share | at most 25% of instances | partition 6.4%, top 6.4% of routed instances | floorplan check, b5601fb and 3915f2a |
| Static IR drop | 1% per rail at each level, 2% in all | sign-off: partition 0.24% / 0.24% (run 4), top 0.51% (VDD) / 0.39% (VSS) at the partitions' centre (run 4); own split check on the flow's analysis: top 0.42% / 0.46%, partition 0.55% / 0.38%, summed 0.97% / 0.84% | sign-off and `make targets`, b5601fb and 3915f2a |
| Spare cells | 2 to 3% of cell area, none farther than 50 um | partition 2.31%, 19.9 um routed; top 2.43%, 38.9 um routed | floorplan check on the routed levels, b5601fb and 3915f2a |
| Coverage | 90% lines and branches | partition 100% / 100% with one written exclusion (run 4); top 100% / 100% with the same exclusion (run 4) | sign-off |
| Mutants | sign-off's bars | partition 29 of 30 (control 16 of 20); top 29 of 30 with 2 more proved equivalent (control 18 of 20, 1 set aside) | sign-off |
| Revision B, partition | metal only, signed off with the same limits | **SIGNOFF PASS**, 28 checks; setup +14.6 ps, hold +5.6 ps; no change of placement, clock tree, base layers or pins | partition revision B runs 2 (3574376) and 3 (96a66ff, on the GDS as it stands) (`runs/revb.rst`) |
| Revision B, top | metal only, signed off with the same limits | **SIGNOFF PASS**, 30 checks; setup +3.8 ps, hold +8.4 ps, drop 0.51% / 0.39%, no change of placement, clock tree, base layers or pins, 44 nets routed again | top revision B run 3, 2954ac2 (`runs/revb.rst`) |
| Revision B, spare cells taken | at most 30 gates a change, from cells already placed | partition 1 (a tie-high cell); top 21 (7 flops, 14 gates), in two clusters on ungated leaves | `revb_changes.txt` of each level, maps in `runs/revb_spare_map_*.png` |
| Revision A against B, layer by layer | changes on metal and via layers only | partition M2 to M5 and V1 to V4; top M2 to M7 and V1 to V6; no other layer differs | `flow/common/xor.py` (`runs/revb.rst`) |
| Partition size (estimate) | about 55,000 instances | 53,162 synthesized cells at `JOIN_LANES` = 12 | sign-off run 4 |
| Top size (estimate) | about 35,000 instances | 60,584 synthesized standard cells | top synthesis, 3915f2a |

## Status

The RTL is frozen from commit 08ece9a, with the outline of `doc/plan.rst` (section Outline at RTL freeze): die 323.19 x 646.38 um, 2:1, the partitions at 58% starting utilization. One change has followed, with its reason (commit ebfb78e, see the same section).

Closed: the specification (`doc/`), reference model, RTL of every unit, the self-checking testbench (fifteen checks over eleven runs pass in Verilator and Poppy), coverage and mutants as sign-off measures them (`doc/verification.rst`), synthesis of both levels, both levels through detailed routing to GDS with no router marker, the partition's per-corner views written one corner a session, constraints for both modes at both levels, scan chains checked by shift simulation, the project's own floorplan, reset, scan, equivalence and target checks, the partition's whole sign-off run (SIGNOFF PASS, `runs/join-signoff.rst`) and the top's (SIGNOFF PASS, run 4, `runs/top-signoff.rst`).

The top's fourth whole run (commit 3915f2a, 70 minutes on 6 cores) closed the three checks that its second run had failed: `drc` (a GDS merge that let the partition's via cells overwrite the top's of the same name), `exceptions` (three dead false paths from `core_rst_n`) and `ir` (the M7 straps placed beside the partitions' centre line, where sign-off applies each partition's power). The layout behind it also takes four spare clusters into the strips above and below the partition stack, which brought spare reach within 50 um, and moves one port register's clock pin onto a leaf nearer the mean arrival; the stages and their figures are in `runs/top-closure.rst`. The project's own checks (`make checks targets`) pass on this layout at both levels, flat timing across the hierarchy included (setup +2.9 ps at SS, hold +6.7 ps at FF).

Margins are thin at the top: setup +3.8 ps at SS (`egress_tready` into the output registers) and hold +8.4 ps at FF in sign-off. The top's layout moves a good deal with small changes upstream of routing (one trial of the power grid, not kept, ended its routed repair at -52.8 ps), which is why the last three fixes are stages on the routed design.

`.ci/run` on a clean clone of commit 1250767, with an empty HOME, passed all 16 steps in about 52 minutes; both levels' routed DEFs came out identical to the ones that the sign-off runs judged. On a clean clone of commit f59283a, with revision B's steps, it passed 21 of 22 steps, revision B's flows, gates, bench and scan shift among them; the mutant step stopped when this machine's disk filled during the run, and was not repeated. `make signoff` on a clean clone of commit b38cf2f, before revision B, rebuilt both levels, passed the partition's whole run and every own check and target, and came out with DEFs and netlists identical to those of the passing runs; its top run was stopped by memory, because another sign-off ran beside it (`runs/top-signoff.rst`).

Revision B takes both changes of the specification with spare cells placed in revision A. In each partition the window decode's enable net moves from its kept tie-low cell to a spare tie-high cell 18.2 um away. At the top, three flops and four gates of a core cluster and four flops and ten gates of the fabric cluster beside `kmb_regs` make the overflow crossing, the sticky bit, its read and its `irq` term (doc/plan.rst, section Revision B as built). Both scripts leave every cell in place and route only the changed nets again; sign-off's frozen check finds no change of placement, clock tree, base layers, pins or outline, its RTL and equivalence checks prove the layouts equal to the patched RTL, and the GDS comparison finds changes on metal and via layers alone. The bench's revision B checks of the overflow bit found that the interface promised a longer hold than the design gives; the interface was corrected (doc/verification.rst, section Revision B). `make handoff` collects both revisions' GDS, abstracts, Liberty for three corners, netlists, parasitics and constraints of both levels, with the spare-cell maps and the GDS comparison.

Open (`signoff/pending` is empty):

- `make signoff` has not been run whole with revision B in it, and `make handoff` only as its scripts one by one (`runs/revb.rst`).
- In sign-off's own draws, one mutant of the main draw survives at each level (5 at the top, in run 4; 30 in the partition, in its run 4), with two of the top's control draw (97 and 106, and one set aside) and three of the partition's (90, 92, 100); each is argued to be equivalent in `doc/verification.rst`, none is proved, since sign-off's proof ran out of memory at the top and out of time at the partition level.
- The DRC deck judges a sample of 429 of the top's 2,145 windows (its default draw); the others are not judged.
- Revision B's partition leaves one more mutant alive, 3 (the enable input stuck at 1, which is the tie-high cell's constant in revision B); it is argued, not proved.
- The top's whole sign-off runs need more memory than this 47 GB machine has when anything else runs beside them; revision B's top run used a 24 GB swap file.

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
| `make signoff` | Every level from its sources to GDS, then `signoff run` at each level, the partition first, for revision A and then revision B, the project's own checks and the hand-off; outside CI |

`.ci/run` runs these in turn (all but `make signoff`) and holds each miss to `signoff/pending`. Build outputs go to `build/`. Each source file takes back the date of its last change of content at every make, so a new checkout redoes only the stages whose inputs changed. Each level also records its layout settings (the `TOP_*` and `JOIN_*` variables), so that a changed one redoes that level.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | The plan (`plan.rst`), the interface (`interface.rst`), integration notes, verification, the design review table |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/`, `tests/` | Reference model, top-level testbench, unit benches, bad-input tests of the target checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout scripts by level and stage |
| `checks/`, `scripts/` | The project's own checks |
| `tools/` | Everything that names the design tools: make settings, the synthesis script, hooks, the equivalence driver |
| `signoff/`, `design.json`, `designs/` | Sign-off configuration of both revisions, locked limits and open items |
| `eco/` | Revision B: the RTL patch and its make rules |
| `runs/` | Table of runs, run records and pictures |
