#!/bin/bash
# Equivalence of one mutated unit with its original

set -o pipefail
set -u

# Exit 0 equivalent, 1 different, 2 undecided, 3 could not run
stop() {
  echo "proof: $2"
  exit "$1"
}

for name in PROOF_TOP PROOF_DIR PROOF_GOLDEN PROOF_CANDIDATE PROOF_LIBS PROOF_WALL_S PROOF_THREADS PROOF_MEM_GB; do
  [ -n "${!name:-}" ] || stop 3 "$name is not set, could not run"
done
for file in $PROOF_GOLDEN $PROOF_CANDIDATE $PROOF_LIBS; do
  [ -f "$file" ] || stop 3 "no file $file, could not run"
done

# Make the work folder with the inputs one folder below. The checker
# refuses a path through a link and inputs in its own folder.
rm -rf "$PROOF_DIR"
mkdir -p "$PROOF_DIR/in" || stop 3 "cannot make $PROOF_DIR"
work=$(realpath "$PROOF_DIR")

params=()
for param in ${PROOF_PARAMS:-}; do
  params+=(-G "$param")
done
libs=()
lib_list=""
for lib in $PROOF_LIBS; do
  libs+=(--lib "$lib")
  lib_list="$lib_list${lib_list:+, }'$(realpath "$lib")'"
done

# Write both references, original and mutated
for side in golden mutant; do
  files=$PROOF_GOLDEN
  [ "$side" = mutant ] && files=$PROOF_CANDIDATE
  echo "proof: reference of $PROOF_TOP, $side"
  gatesyn ref --top "$PROOF_TOP" "${params[@]}" "${libs[@]}" --findings "$work/in/$side.findings" \
    -o "$work/in/$side.v" $files > "$work/ref_$side.log" 2>&1 \
    || { tail -n 20 "$work/ref_$side.log"; stop 3 "reference $side not written, could not run"; }
  [ -f "$work/in/$side.v.boxes" ] || touch "$work/in/$side.v.boxes"
  grep -q '^stop ' "$work/in/$side.findings" && stop 3 "reference $side stopped, could not run"
  if grep -q -E '^(x|undriven|full_case|parallel_case|latch|async) ' "$work/in/$side.findings"; then
    echo "proof: findings of the $side reference:"
    grep -E '^(x|undriven|full_case|parallel_case|latch|async) ' "$work/in/$side.findings" | head -n 20
  fi
done

# Map the mutated unit to cells
echo "proof: synthesis of the mutated $PROOF_TOP"
gatesyn --top "$PROOF_TOP" "${params[@]}" "${libs[@]}" --threads "$PROOF_THREADS" --same-polarity \
  -o "$work/in/net.v" $PROOF_CANDIDATE > "$work/synth.log" 2>&1 \
  || { tail -n 20 "$work/synth.log"; stop 3 "synthesis failed, could not run"; }

# Write one job: reference, its boxes, constants
write_job() {
  local job=$1 reference=$2 constants=$3
  {
    echo "input_paths:"
    echo "  - ['in/$reference.v', 'in/$reference.v.boxes']"
    echo "  - ['in/net.v', 'in/$reference.v.boxes']"
    echo "verilog_design1_top: '$PROOF_TOP'"
    echo "verilog_design2_top: '$PROOF_TOP'"
    echo "liberty_files: [$lib_list]"
    echo "golden_x: free"
    echo "coarse_cells: true"
    if [ -n "${PROOF_CLOCK:-}" ]; then
      echo "clock: ['$PROOF_CLOCK']"
      echo "mode: reset"
      echo "reset: {${PROOF_RESET%=*}: ${PROOF_RESET#*=}}"
      echo "reset_cycles: ${PROOF_RESET_CYCLES:-2}"
      echo "unset_registers: fixed"
    else
      echo "mode: strict"
    fi
    [ -n "$constants" ] && echo "constants: {$constants}"
    echo "report_json: $job.json"
    echo "log_file: $job.log"
    echo "trace_vcd: $job.vcd"
    echo "budget_wall_s: $PROOF_WALL_S"
    echo "budget_rss_gb: $PROOF_MEM_GB"
    echo "threads: $PROOF_THREADS"
  } > "$work/$job.yaml"
}

run_job() {
  local job=$1
  echo "proof: $job"
  sed 's/^/  /' "$work/$job.yaml"
  (cd "$work" && eqcheck --config "$job.yaml") > "$work/${job}_run.log" 2>&1
  local status=$?
  grep -E 'Verdict|Found difference|why' "$work/${job}_run.log" | cut -c 1-400
  return $status
}

constants=""
for constant in ${PROOF_CONSTANTS:-}; do
  constants="$constants${constants:+, }${constant%=*}: ${constant#*=}"
done

# Bind the netlist to the mutated RTL first, with no constants, so that
# the second proof speaks of the mutated RTL and not of synthesis alone
start=$(date +%s)
write_job bind mutant ""
run_job bind
status=$?
[ $status -eq 0 ] || stop 3 "netlist not proved equal to the mutated RTL (exit $status), could not run"

# Prove the mutated netlist against the original RTL
write_job original golden "$constants"
run_job original
status=$?
echo "proof: $(( $(date +%s) - start )) s"
case $status in
  0) stop 0 "equivalent" ;;
  1) stop 1 "different, trace in $work/original.vcd" ;;
  2) stop 2 "undecided, no answer" ;;
  *) stop 3 "checker exit $status, could not run" ;;
esac
