#!/bin/sh
# Build and run the front-end unit testbench
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/unit_front}
seed=${SEED:-1}
mkdir -p "$work"

echo "front_run: building in $work"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module front_tb -Mdir "$work/obj" \
  "$root/tb/models/asap7_cells.sv" "$root/tb/models/fakeram_256x128.sv" \
  "$root/rtl/kmb_pkg.sv" "$root/rtl/kmb_sram_256x128.sv" "$root/rtl/kmb_clock_gate.sv" \
  "$root/rtl/kmb_ingest.sv" "$root/rtl/kmb_run_sort.sv" "$root/rtl/kmb_run_bank.sv" \
  "$root/rtl/kmb_merge_fifo.sv" "$root/rtl/kmb_merge_node.sv" "$root/rtl/kmb_merge_reader.sv" \
  "$root/rtl/kmb_merge.sv" "$root/rtl/kmb_bcast_stage.sv" "$root/rtl/kmb_bcast.sv" \
  "$root/rtl/kmb_front.sv" "$root/tests/unit/front_tb.sv" > "$work/build.log" 2>&1

echo "front_run: running with seed $seed"
"$work/obj/Vfront_tb" +verilator+seed+"$seed" | tee "$work/run.log"
grep -q '^PASS front_tb' "$work/run.log"
