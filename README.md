# Frostline-KMB

Frostline-KMB is the sparse-convolution kernel-map builder of an autonomous-driving inference SoC. It takes the active voxels of a lidar tile chunk (up to 3,072 coordinates, four per beat on a 128-bit AXI4-Stream), sorts them, and returns the kernel map for 3x3x3 submanifold convolution as index pairs, eight per beat on a 256-bit AXI4-Stream. Control and status sit on AHB-Lite in a 400 MHz fabric clock domain. It is built in ASAP7 at 1.1 GHz as a top level, `kmb_top`, with four placed copies of a hardened join partition, `kmb_join`, and 38 SRAM macros.

![Top level as routed: run SRAMs and front end on the west, the four partitions, the egress block on the east](runs/kmb_top_final.png)

This is revision A. It is **not signed off**. The partition is routed to GDS with its views and has had two whole sign-off runs, the second failing only its clock check. The top is routed to GDS on the partition's views and has had one whole sign-off run. See [Status](#status).

## Targets and results

Each figure names the run that made it; the records are under `runs/` (table in `runs/README.rst`, sign-off figures in `runs/signoff.csv`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate at ten neighbours per voxel | at most 4,096 cycles a chunk | 3,842 cycles (`bench_chunk_cycles`) | bench on RTL, sign-off run 2 of the partition (commit 4c85ff7) and bench runs up to 08ece9a |
| Core clock, partition, setup at SS with 5% OCV | WNS >= 0 at 909 ps | sign-off +14.1 ps (run 2); flow +6.8 ps after the clock fix | `runs/join-signoff.rst`; partition flow, f9e162c |
| Core clock, partition, hold at FF | WNS >= 0 | sign-off +6.8 ps (run 2); flow +6.2 ps after the clock fix | as above |
| Partition clock edges and port registers | sign-off's clock check | **fails**: 59.9 ps of port skew against 45.45 (edges now 35.3 ps at SS) | `signoff run --only clocks,slack`, f9e162c |
| Core clock, top, setup at SS | WNS >= 0 at 909 ps | **-27.5 ps** in sign-off (116 endpoints); flow's routed report -6.9 ps (placed +46.4, after the tree -46.6, global route -70.7) | sign-off run 1 of the top and top flow, 66b88ab (`runs/top-signoff.rst`, `runs/top-floorplan.rst`) |
| Core clock, top, hold at SS and FF | WNS >= 0 | +10.9 ps SS, +4.4 ps FF routed | top flow, 66b88ab |
| Top router markers | none | **4** (M4 spacing at pins where two run SRAMs abut) | top flow, 66b88ab |
| `egress_tready` to the output registers | 291 ps after the 591 ps budget | met at placement (+57.2 ps); part of the routed figures above | top flow |
| Partition starting utilization | 58% | 57.9% | partition flow |
| Outline | 2:1, twice as tall as wide | 323.19 x 646.38 um | top flow, 6779b36 |
| Channels between partitions | at most 10 um | 8.004 um | top flow |
| Pin sides, layers | ingest and AHB-Lite west, egress east; partition M1-M6, top M1-M7 | as specified | floorplan check, both levels |
| SLVT share | at most 25% of instances | partition 3.0%, top 2.3% | placed reports |
| Static IR drop | 1% per rail at each level, 2% in all | partition 0.21% / 0.22% (sign-off run 2); top 0.43% / 0.44% (placement estimate) | sign-off; top flow |
| Spare cells | 2 to 3% of cell area, none farther than 50 um | partition 2.35%, 19.9 um; top 2.97%, 40.8 um | placed reports |
| Coverage | 90% lines and branches | top 100% / 100% with one written exclusion; partition 99.26% / 99.21% (run 2) | `make coverage`, 2c2eeac; sign-off run 2 |
| Mutants | sign-off's bars | top 29 of 30 (control 18 of 20), partition 29 of 30 (control 16 of 20) | `doc/verification.rst` |
| Partition size (estimate) | about 55,000 instances | 53,162 synthesized cells at `JOIN_LANES` = 12 | sign-off run 2 |
| Top size (estimate) | about 35,000 instances | 61,177 synthesized standard cells | top synthesis |

## Status

The RTL is frozen from commit 08ece9a, with the outline of `doc/plan.rst` (section Outline at RTL freeze): die 323.19 x 646.38 um, 2:1, the partitions at 58% starting utilization.

Closed: the specification (`doc/`), reference model, RTL of every unit, the self-checking testbench (fifteen checks over eleven runs pass in Verilator and Poppy), coverage and mutants as sign-off measures them (`doc/verification.rst`), synthesis of both levels, both levels through detailed routing to GDS, the partition's per-corner views written one corner a session, constraints for both modes at both levels, scan chains checked by shift simulation, and the project's own floorplan, reset, scan, equivalence and target checks. The partition passed 26 of 27 checks in its second whole sign-off run (`runs/join-signoff.rst`); the top's equivalence with its RTL is proved (`tools/equiv_top.rst`).

Open, each with its row in `signoff/pending`:

- The top's first whole sign-off run (`runs/top-signoff.rst`, on commit 66b88ab, 135 minutes) ended FAIL with 22 checks passed, among them lvs, drc (429 of 2,145 windows), ir, power, equiv, rtl, bench, coverage, mutants and gatesim. It failed `structure`, `crossings`, `clocks`, `levels` and `electrical` (the last only on a stale open-item row, since removed), with `routing` and `slack` open. Setup at SS misses by 27.5 ps (116 of 36,981 endpoints: the reset copies into the partitions' `core_rst_n` and `egress_tready` into the output registers), hold is met (+8.3 ps). The egress output registers are clocked 54.6 ps ahead of the mean arrival, against 45.45 ps. `levels` fails because the partition's present GDS has had no whole run of its own.
- `core_rst_n` reaches 820 clock-gate enables through a consensus term that synthesis adds to the reset synchronizer's test-mode bypass (sign-off's crossing check). Keeping the multiplexer as a kit cell is the fix; it changes the frozen RTL and is not done.
- The structure check's second drivers on `scan_out[0]` to `[14]` (nets that kept the ports' names) are fixed in the flow's final step since the run (bb4458b): `signoff run --only structure` passes on the layout written again, and no whole run has followed.
- The routed top keeps 4 router markers (M4 spacing at pins where two run SRAMs abut), and clock buffers in the strips above and below the partition stack lie up to 88.7 um from a spare cluster, against 50 um.
- The partition fails sign-off's clock check: after its tree was built with sharper edges (35.3 ps at SS, the second run had 72.9 ps at TT against 60), 135 of its 10,852 port registers lie up to 59.9 ps from the mean arrival, against 45.45 ps. The SRAMs' clock pins, hung on the nearest leaves after the tree is built, slow those leaves. The partition's whole run has not been repeated since.
- Three mutants survive at the top and five in the partition; each is argued to be equivalent in `doc/verification.rst`, none is proved. The bench's runs took 44 s in sign-off's measure on a loaded machine, over the 40 s aim.
- Revision B (the ECO, its sign-off configurations and the spare-cell map) is not started.

## Using it

You need the tools that `tools/README.rst` names (synthesis, place and route, simulation and equivalence), OpenROAD, KLayout, Verilator, the ASAP7 kit under `$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | The test command: the reference model's self-check, then the testbench as sign-off judges it, at both levels |
| `make coverage`, `make mutants` | Sign-off's coverage and mutant checks at both levels |
| `make kmb_join` | The partition from synthesis to GDS, views and routed timing |
| `make kmb_top` | The top from synthesis through detailed routing to GDS and routed timing, on the partition's views |
| `make kmb_join-early`, `make kmb_top-early` | Sign-off's early check of a placed level |
| `make check-scan check-reset check-floorplan check-equiv` | The project's own checks: scan shift, four-state reset, floorplan and scan targets, equivalence |
| `make targets`, `make test-targets` | The targets that sign-off leaves to the project (flat timing, clock insertion and port registers, SLVT share, utilization, channels, pins, spares, IR-drop split) and their bad-input tests |
| `make signoff` | Every level from its sources to GDS, then `signoff run` at each level, the partition first, and the project's own checks; outside CI |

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
| `signoff/`, `design.json`, `designs/` | Sign-off configuration, locked limits and open items |
| `runs/` | Table of runs, run records and pictures |
