#!/bin/bash
# Equivalence of a level's netlist with its RTL

set -o pipefail
set -u

fail() {
  echo "equiv: $*"
  echo "0 passed, 1 failed"
  exit 1
}

for name in EQUIV_TOP EQUIV_DIR EQUIV_NETLIST EQUIV_RTL EQUIV_LIBS EQUIV_CLOCKS EQUIV_WALL_S EQUIV_THREADS; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
[ -f "$EQUIV_NETLIST" ] || fail "no netlist $EQUIV_NETLIST"
for file in $EQUIV_RTL $EQUIV_LIBS; do
  [ -f "$file" ] || fail "no file $file"
done

# Make the work folder with its inputs one folder below. The checker
# refuses a path through a link and inputs in its own folder.
rm -rf "$EQUIV_DIR"
mkdir -p "$EQUIV_DIR/in" || fail "cannot make $EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")

# Take the scan outputs off a copy of the netlist
echo "equiv: netlist copy without scan_out"
python3 scripts/drop_port.py "$EQUIV_NETLIST" "$work/in/net.v" scan_out || fail "cannot copy the netlist"

# Write the reference from the RTL, scan outputs removed, partitions boxed
boxes=()
for box in ${EQUIV_BOXES:-}; do
  boxes+=(--blackbox "$box")
done
libs=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$lib")
done
echo "equiv: reference of $EQUIV_TOP from $(echo $EQUIV_RTL | wc -w) files"
gatesyn ref --top "$EQUIV_TOP" "${libs[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $EQUIV_RTL > "$work/ref.log" 2>&1 \
  || { tail -n 20 "$work/ref.log"; fail "reference not written"; }
[ -f "$work/in/ref.v.boxes" ] || touch "$work/in/ref.v.boxes"
if grep -q -E '^(stop|x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  echo "equiv: findings that the proof must know:"
  grep -E '^(stop|x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" | head -n 20
  grep -q '^stop ' "$work/in/findings.txt" && fail "reference stopped"
fi

# Run synthesis again to write its stages, which the proof takes as hints.
# They tell the checker which registers synthesis removed as unread or
# constant, which it cannot find alone at the top. The checker believes
# nothing in them, but they help only if this run gives the very netlist
# that the layout started from.
hints=""
if [ -n "${EQUIV_SYNTH_NETLIST:-}" ]; then
  for name in EQUIV_SYNTH_SCRIPT SYNTH_TOP SYNTH_RTL SYNTH_SDC SYNTH_SDC_DIR SYNTH_LIBS SYNTH_DONT_USE SYNTH_KEEP_CELLS; do
    [ -n "${!name:-}" ] || fail "$name is not set"
  done
  [ -f "$EQUIV_SYNTH_NETLIST" ] || fail "no netlist $EQUIV_SYNTH_NETLIST"
  echo "equiv: synthesis of $SYNTH_TOP again, writing its stages"
  mkdir -p "$work/synth"
  SYNTH_OUT_DIR="$work/synth" THREADS="$EQUIV_THREADS" gatesyn -e \
    "rename synthesize plain_synthesize" \
    "proc synthesize {args} {plain_synthesize {*}\$args -stages $work/in/st}" \
    "source $EQUIV_SYNTH_SCRIPT" > "$work/synth.log" 2>&1 \
    || { tail -n 20 "$work/synth.log"; fail "synthesis for the stages failed"; }
  cmp -s "$work/synth/synth.v" "$EQUIV_SYNTH_NETLIST" \
    || fail "synthesis gives another netlist than $EQUIV_SYNTH_NETLIST, so a source or setting changed since and the stages would not fit"
  [ -f "$work/in/st/ladder.txt" ] || fail "synthesis wrote no stages"
  ls "$work"/in/st/*.gz > /dev/null 2>&1 && fail "the stages are packed, which this checker does not read"

  # Declare the partitions in every stage, where synthesis knew them only
  # by their timing view
  for stage in "$work"/in/st/*.v; do
    cat "$work/in/ref.v.boxes" >> "$stage"
  done
  hints="in/st"
  echo "equiv: stages of $(awk -F '\t' '$2 == "kept"' "$work/in/st/ladder.txt" | wc -l) kept register bits and $(awk -F '\t' '$2 == "removed"' "$work/in/st/ladder.txt" | wc -l) removed ones"
fi

# Write the job: scan held off, every clock listed, pulses unchecked
# across the two clocks, where the crossings are proved by their own
# check. A reset is named where the proof finds no relation between the
# registers without it (the partition, whose registers start free).
quoted() {
  local list=""
  for item in "$@"; do
    list="$list${list:+, }'$item'"
  done
  echo "[$list]"
}
lib_list=()
for lib in $EQUIV_LIBS; do
  lib_list+=("$(realpath "$lib")")
done
clock_count=$(echo $EQUIV_CLOCKS | wc -w)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: $(quoted "${lib_list[@]}")"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted $EQUIV_CLOCKS)"
  echo "constants: {scan_en: 0, test_mode: 0}"
  if [ -n "${EQUIV_RESET:-}" ]; then
    echo "reset: {$EQUIV_RESET}"
    echo "reset_cycles: ${EQUIV_RESET_CYCLES:-4}"

    # Count the reset in rounds of every clock. Otherwise, under two
    # clocks, the checker holds the reset for no tick at all and no
    # synchronous reset acts. The rounds tick the clocks in one fixed
    # order, which is sound here because every reset value is a constant
    # of its own domain: fabric registers reset from their own port, core
    # registers from the synchronizer, which runs on the core clock alone.
    [ "$clock_count" -gt 1 ] && echo "settle_on: each_clock"
  fi
  [ "$clock_count" -gt 1 ] && echo "control_rule: off"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
  echo "budget_wall_s: $EQUIV_WALL_S"
  echo "threads: $EQUIV_THREADS"
  [ -n "$hints" ] && echo "hints: ['$hints']"
} > "$work/job.yaml"
echo "equiv: job"
sed 's/^/  /' "$work/job.yaml"

# Prove; only exit 0 is a pass
echo "equiv: proving $EQUIV_TOP, at most $EQUIV_WALL_S s"
start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml) > "$work/run.log" 2>&1
status=$?
tail -n 25 "$work/run.log"
echo "equiv: exit $status after $(( $(date +%s) - start )) s"

# Name the first failing point and the suspect cell of a difference
if [ $status -eq 1 ]; then
  python3 - "$work/report.json" <<'EOF'
import json, re, sys
try:
    why = json.load(open(sys.argv[1])).get("why", "")
except (OSError, ValueError) as error:
    why = ""
    print(f"equiv: no report of the difference: {error}")
point = re.search(r"differ at (\S+)", why)
suspect = re.search(r"suspect cell (\S+)", why)
print(f"equiv: failing point {point.group(1) if point else 'not named by the checker'}")
if suspect:
    print(f"equiv: suspect cell {suspect.group(1)}")
EOF
fi

case $status in
  0) echo "equiv: $EQUIV_TOP equivalent: PASS"; echo "1 passed, 0 failed"; exit 0 ;;
  1) fail "$EQUIV_TOP not equivalent: FAIL" ;;
  2) fail "$EQUIV_TOP undecided, no answer: FAIL" ;;
  *) fail "$EQUIV_TOP check could not run (exit $status): FAIL" ;;
esac
