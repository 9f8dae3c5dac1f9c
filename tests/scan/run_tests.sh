#!/bin/bash
# Scan check against planted faults in revision B's top netlist

set -u
cd "$(dirname "$0")/../.."
out=${SCAN_FAULTS_DIR:-build/scan_faults}/test
cases=tests/cases/scan/top_revb_faults.txt
passed=0
failed=0
start=$SECONDS

for name in GATE_SIM CHECK_CELLS SRAM_MODEL TOP_NETLIST JOIN_NETLIST TOP_CHAINS JOIN_CHAINS; do
  [ -n "${!name:-}" ] || { echo "scan_faults: $name is not set"; echo "0 passed, 1 failed"; exit 1; }
done
for file in $CHECK_CELLS $SRAM_MODEL $TOP_NETLIST $JOIN_NETLIST $TOP_CHAINS $JOIN_CHAINS; do
  [ -f "$file" ] || { echo "scan_faults: $file is missing (make check-scan-revb writes the netlists)"
    echo "0 passed, 1 failed"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# Trace one top netlist: name, netlist
trace() {
  python3 scripts/scan_chains.py --netlist "$2" --top kmb_top --models $CHECK_CELLS $SRAM_MODEL $JOIN_NETLIST \
    --partition kmb_join "$out/kmb_join/chains.txt" --chain-file "$TOP_CHAINS" \
    --table "$out/$1/chains.txt" --testbench "$out/$1/scan_shift_tb.sv" > "$out/$1/scan_trace.log" 2>&1
}

# Shift through every chain of one top netlist: name, netlist
shift_sim() {
  $GATE_SIM $CHECK_CELLS $SRAM_MODEL $JOIN_NETLIST "$2" "$out/$1/scan_shift_tb.sv" --top scan_shift_tb \
    > "$out/$1/scan_shift.log" 2>&1
}

count() {
  if [ "$1" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Trace the partition for its chain table, which the top's trace reads
mkdir -p "$out/kmb_join"
python3 scripts/scan_chains.py --netlist "$JOIN_NETLIST" --top kmb_join --models $CHECK_CELLS $SRAM_MODEL \
  --chain-file "$JOIN_CHAINS" --table "$out/kmb_join/chains.txt" --testbench "$out/kmb_join/scan_shift_tb.sv" \
  > "$out/kmb_join/scan_trace.log" 2>&1
status=$?
verdict=FAIL
[ $status -eq 0 ] && grep -q -x '10 passed, 0 failed' "$out/kmb_join/scan_trace.log" && verdict=PASS
echo "scan_faults: partition as built (expect a clean trace): exit $status, $verdict, $((SECONDS - start)) s"
if [ $verdict = FAIL ]; then
  tail -n 5 "$out/kmb_join/scan_trace.log" | sed 's/^/  /'
  echo "0 passed, 1 failed"
  exit 1
fi

# The top as built must trace clean and shift 16 of 16
case_start=$SECONDS
mkdir -p "$out/as_built"
trace as_built "$TOP_NETLIST"
trace_status=$?
shift_sim as_built "$TOP_NETLIST"
shift_status=$?
verdict=FAIL
[ $trace_status -eq 0 ] && grep -q -x '10 passed, 0 failed' "$out/as_built/scan_trace.log" \
  && [ $shift_status -eq 0 ] && grep -q -x '16 passed, 0 failed' "$out/as_built/scan_shift.log" && verdict=PASS
echo "scan_faults: top as built (expect a clean trace and 16 chains shifted): trace exit $trace_status," \
  "shift exit $shift_status, $verdict, $((SECONDS - case_start)) s"
count $verdict

# Each planted fault must fail the trace, which must name its cause. As in
# the scan check, the shift runs only where the trace passes. SHIFT_ALL=1
# also runs it wherever the trace could write a testbench, to show what the
# shift alone sees. Note that a shift of a planted netlist took from 10 s
# to about 7.5 minutes a case, so only the trace-passing cases run by default.
while read -r name cause; do
  case_start=$SECONDS
  mkdir -p "$out/$name"
  if ! python3 tests/scan/plant_faults.py --faults $cases --case "$name" --netlist "$TOP_NETLIST" \
    --out "$out/$name/netlist.v" > "$out/$name/plant.log" 2>&1; then
    sed 's/^/  /' "$out/$name/plant.log"
    echo "scan_faults: $name: planting failed, FAIL"
    count FAIL
    continue
  fi
  trace "$name" "$out/$name/netlist.v"
  trace_status=$?
  verdict=FAIL
  [ $trace_status -eq 1 ] && grep -q -E "^scan: $cause: .*: FAIL$" "$out/$name/scan_trace.log" && verdict=PASS
  grep -E '^scan:   |: FAIL$' "$out/$name/scan_trace.log" | head -n 4 | sed 's/^/  /'
  shift_note="no shift, as the trace failed"
  [ -f "$out/$name/scan_shift_tb.sv" ] || shift_note="no shift testbench, as a chain is broken"
  if [ -f "$out/$name/scan_shift_tb.sv" ] && { [ $trace_status -eq 0 ] || [ "${SHIFT_ALL:-0}" = 1 ]; }; then
    shift_sim "$name" "$out/$name/netlist.v"
    shift_status=$?
    shift_note="shift: $(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$name/scan_shift.log" | tail -n 1)"
    [ "$shift_note" = "shift: " ] && shift_note="shift: no result line, exit $shift_status"
  fi
  echo "scan_faults: $name (expect a trace failure naming $cause): trace exit $trace_status, $shift_note," \
    "$verdict, $((SECONDS - case_start)) s"
  count $verdict
  rm -f "$out/$name/netlist.v"
done < <(python3 tests/scan/plant_faults.py --faults $cases --list || echo "listing failed")

echo "scan_faults: run time $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
