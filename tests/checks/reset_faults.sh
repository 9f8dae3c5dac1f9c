#!/bin/bash
# Reset check against RTL and netlists whose control outputs lost a reset

set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/reset
out=${CHECK_FAULTS_DIR:-build/check_faults}/reset
passed=0
failed=0
start=$SECONDS

for name in RTL_SIM GATE_SIM SYNTH_RUN CHECK_CELLS SRAM_MODEL JOIN_RTL TOP_RTL JOIN_NETLIST TOP_NETLIST \
  JOIN_SDC TOP_SDC SLOW_LIBS TOP_PARTITION_LIB DONT_USE KEEP_CELLS TOP_KEEP_CELLS; do
  [ -n "${!name:-}" ] || { echo "reset_faults: $name is not set"; echo "0 passed, 1 failed"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"
rtl_cells=$(echo $CHECK_CELLS | cut -d ' ' -f 1)

# The partition's RTL comes first at the top, as in the reset check
top_files() {
  echo $JOIN_RTL
  for file in $TOP_RTL; do
    case " $JOIN_RTL " in *" $file "*) ;; *) echo "$file" ;; esac
  done
}

# Run the reset simulation of one level and form: level, form, log, files
simulate() {
  local level=$1 form=$2 log=$3
  shift 3
  if [ "$form" = rtl ]; then
    $RTL_SIM $rtl_cells "$@" $SRAM_MODEL scripts/reset_x_tb.sv --top reset_x_${level}_tb > "$log" 2>&1
  else
    $GATE_SIM $CHECK_CELLS $SRAM_MODEL "$@" scripts/reset_x_tb.sv --top reset_x_${level}_tb > "$log" 2>&1
  fi
}

# Judge one run: expect a pass, or a failure whose log names the output
judge() {
  local label=$1 log=$2 status=$3 output=$4
  local verdict=FAIL
  if [ -z "$output" ]; then
    [ "$status" -eq 0 ] && grep -q -E '^[0-9]+ passed, 0 failed$' "$log" && verdict=PASS
  elif [ "$status" -ne 0 ] && grep -q -E '^[0-9]+ passed, [1-9][0-9]* failed$' "$log" \
    && grep -q -E "^reset: $output (is |.*: FAIL$)" "$log"; then
    verdict=PASS
  fi
  grep -E "^reset: .* is |FAIL$|^[0-9]+ passed" "$log" | head -n 6 | sed 's/^/  /'
  echo "reset_faults: $label (expect ${output:+a failure naming }${output:-a pass}): exit $status, $verdict, $((SECONDS - case_start)) s"
  if [ $verdict = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# The design as it is must pass in both forms
for level in join top; do
  case_start=$SECONDS
  if [ $level = join ]; then
    simulate join rtl "$out/design_join_rtl.log" $JOIN_RTL
    judge "design join rtl" "$out/design_join_rtl.log" $? ""
    case_start=$SECONDS
    simulate join netlist "$out/design_join_netlist.log" $JOIN_NETLIST
    judge "design join netlist" "$out/design_join_netlist.log" $? ""
  else
    simulate top rtl "$out/design_top_rtl.log" $(top_files)
    judge "design top rtl" "$out/design_top_rtl.log" $? ""
    case_start=$SECONDS
    simulate top netlist "$out/design_top_netlist.log" $JOIN_NETLIST $TOP_NETLIST
    judge "design top netlist" "$out/design_top_netlist.log" $? ""
  fi
done

for patch_file in "$cases"/*.patch; do
  name=$(basename "$patch_file" .patch)
  level=${name%%_*}
  output=$(sed -n 's/^output //p' "$patch_file")
  work="$out/$name"
  mkdir -p "$work"
  echo "reset_faults: $name: $(head -n 1 "$patch_file")"

  # Patch a copy of the RTL
  case_start=$SECONDS
  cp -r rtl "$work/"
  if ! patch -s -p1 -d "$work" < "$patch_file" > "$work/patch.log" 2>&1 || [ -z "$output" ]; then
    cat "$work/patch.log"
    echo "reset_faults: $name: the patch does not apply, or names no output: FAIL"
    failed=$((failed + 2))
    continue
  fi
  if [ $level = join ]; then
    files=$(for file in $JOIN_RTL; do echo "$work/$file"; done)
  else
    files=$(for file in $(top_files); do echo "$work/$file"; done)
  fi
  simulate $level rtl "$work/rtl.log" $files
  judge "$name rtl" "$work/rtl.log" $? "$output"

  # Synthesize the patched level as the flow does, then simulate its netlist
  case_start=$SECONDS
  mkdir -p "$work/synth"
  if [ $level = join ]; then
    SYNTH_TOP=kmb_join SYNTH_RTL="$files" SYNTH_SDC=$JOIN_SDC SYNTH_LIBS="$SLOW_LIBS" SYNTH_KEEP_CELLS="$KEEP_CELLS" \
      SYNTH_OUT_DIR="$work/synth" SYNTH_SDC_DIR=/opt/signoff SYNTH_DONT_USE="$DONT_USE" THREADS=4 \
      $SYNTH_RUN > "$work/synth.log" 2>&1
  else
    SYNTH_TOP=kmb_top SYNTH_RTL="$(for file in $TOP_RTL; do echo "$work/$file"; done)" SYNTH_SDC=$TOP_SDC \
      SYNTH_LIBS="$SLOW_LIBS $TOP_PARTITION_LIB" SYNTH_KEEP_CELLS="$TOP_KEEP_CELLS" \
      SYNTH_OUT_DIR="$work/synth" SYNTH_SDC_DIR=/opt/signoff SYNTH_DONT_USE="$DONT_USE" THREADS=4 \
      $SYNTH_RUN > "$work/synth.log" 2>&1
  fi
  if [ $? -ne 0 ] || [ ! -s "$work/synth/synth.v" ]; then
    tail -n 5 "$work/synth.log"
    echo "reset_faults: $name netlist: synthesis failed: FAIL"
    failed=$((failed + 1))
    continue
  fi
  if [ $level = join ]; then
    simulate join netlist "$work/netlist.log" "$work/synth/synth.v"
  else
    simulate top netlist "$work/netlist.log" $JOIN_NETLIST "$work/synth/synth.v"
  fi
  judge "$name netlist" "$work/netlist.log" $? "$output"
done

echo "reset_faults: $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
