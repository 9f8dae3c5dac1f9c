#!/bin/bash
# Bad inputs for the plain hand-off constraints and their comparison

set -u
cd "$(dirname "$0")/../.."
out=${HANDOFF_TEST_OUT:-build/handoff_sdc/tests}
cases=tests/cases/handoff
rm -rf $out
mkdir -p $out
passed=0
failed=0

# Run one case and judge it: "clean" expects a pass, any other pattern a
# failed run whose output matches the pattern
check() {
  local name=$1 pattern=$2
  shift 2
  echo "== $name"
  "$@" > $out/$name.log 2>&1
  local status=$?
  local verdict=FAIL
  if [ "$pattern" = clean ]; then
    if [ $status -eq 0 ] && grep -q -E 'handoff (sdc|compare): PASS' $out/$name.log; then
      verdict=PASS
    fi
  elif [ $status -ne 0 ] && grep -q -E "$pattern" $out/$name.log; then
    verdict=PASS
  fi
  grep -E 'FAIL|^error' $out/$name.log | head -3 | sed 's/^/  /'
  echo "test $name (exit $status): $verdict"
  if [ $verdict = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Write the plain file from a raw one, against the case's inventory
plain() {
  local raw=$1 reasons=${2:-$cases/reasons.txt}
  tclsh flow/common/handoff_sdc/plain.tcl --raw "$raw" --source $cases/source.txt --reasons "$reasons" \
    --from tiny.sdc --title "tiny func constraints" --out $out/$(basename "$raw" .raw.sdc).sdc \
    --summary $out/$(basename "$raw" .raw.sdc)_contents.txt
}

# Raw files with one fault each
grep -v -F 'set_input_delay 200.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_reg[0]$_DFF_P_/CLK}] [get_ports {data_in[1]}]' \
  $cases/raw.sdc > $out/lost_delay.raw.sdc
grep -v -F 'set_timing_derate -cell_delay -late' $cases/raw.sdc > $out/lost_derate.raw.sdc
sed 's/-period 909.0000/-period 900.0000/' $cases/raw.sdc > $out/changed_period.raw.sdc
{ cat $cases/raw.sdc; echo 'set_false_path -from [get_ports {data_in[1]}]'; } > $out/added_exception.raw.sdc
{ cat $cases/raw.sdc; echo 'source /opt/signoff/sdc.tcl'; } > $out/helper.raw.sdc
{ cat $cases/raw.sdc; echo 'if {[info exists ::env(SIGNOFF_MODE)]} {'; echo '  set_case_analysis 0 [get_ports {scan_en}]'; echo '}'; } \
  > $out/environment.raw.sdc
{ cat $cases/raw.sdc; echo 'set_load -pin_load $load [get_ports {data_out}]'; } > $out/variable.raw.sdc
{ cat $cases/raw.sdc; echo 'set_input_delay $::env(DELAY) -clock [get_clocks {core_clk}] [get_ports {rst_n}]'; } > $out/env_variable.raw.sdc
head -n -6 $cases/raw.sdc > $out/unfinished.raw.sdc
echo 'set_false_path -setup\' >> $out/unfinished.raw.sdc
grep -v -F 'set_false_path' $cases/reasons.txt > $out/no_reason.txt
cp $cases/raw.sdc $out/good.raw.sdc

check plain_good clean plain $out/good.raw.sdc
check plain_lost_delay 'FAIL: 1 constraints of the source are not in' plain $out/lost_delay.raw.sdc
check plain_lost_derate 'lost: set_timing_derate -cell_delay -late' plain $out/lost_derate.raw.sdc
check plain_changed_period 'lost: create_clock -name=core_clk -period=909' plain $out/changed_period.raw.sdc
check plain_added_exception 'and 1 are new' plain $out/added_exception.raw.sdc
check plain_no_reason 'exceptions have no written reason' plain $out/good.raw.sdc $out/no_reason.txt
check plain_helper 'does not load as plain constraints.*source' plain $out/helper.raw.sdc
check plain_environment 'does not load as plain constraints' plain $out/environment.raw.sdc
check plain_variable 'does not load as plain constraints.*load' plain $out/variable.raw.sdc
check plain_env_variable 'does not load as plain constraints.*env' plain $out/env_variable.raw.sdc
check plain_unfinished 'unfinished command' plain $out/unfinished.raw.sdc
check plain_missing_raw 'cannot read' plain $out/missing.raw.sdc

# Read-back figures and flow reports, each set with one fault
compare() {
  python3 scripts/handoff_compare.py --level tiny --readback-dir "$1" --report-dir "$2" --modes func --tolerance 5.0 \
    --out $out/compare_$(basename "$1")_$(basename "$2").txt
}
copy_case() {
  mkdir -p $out/$1/readback $out/$1/reports
  cp $cases/tiny_func_*_readback.txt $out/$1/readback/
  cp $cases/reports/*.rpt $out/$1/reports/
}
for name in good missing_report unparsable_report beyond missing_readback missing_figure bad_number; do
  copy_case $name
done
rm $out/missing_report/reports/final_func_fast_hold.rpt
sed -i 's/slack (MET)/slack met/' $out/unparsable_report/reports/final_func_slow_setup.rpt
sed -i 's/^setup_worst_slack_ps .*/setup_worst_slack_ps 16.90/' $out/beyond/readback/tiny_func_slow_readback.txt
rm $out/missing_readback/readback/tiny_func_slow_readback.txt
sed -i '/^hold_worst_slack_ps/d' $out/missing_figure/readback/tiny_func_fast_readback.txt
sed -i 's/^hold_worst_slack_ps .*/hold_worst_slack_ps nan/' $out/bad_number/readback/tiny_func_fast_readback.txt

check compare_good clean compare $out/good/readback $out/good/reports
check compare_missing_report 'missing report' compare $out/missing_report/readback $out/missing_report/reports
check compare_unparsable_report 'no slack line' compare $out/unparsable_report/readback $out/unparsable_report/reports
check compare_beyond_tolerance 'beyond 5.0 ps' compare $out/beyond/readback $out/beyond/reports
check compare_missing_readback 'missing read-back' compare $out/missing_readback/readback $out/missing_readback/reports
check compare_missing_figure 'has no hold_worst_slack_ps' compare $out/missing_figure/readback $out/missing_figure/reports
check compare_bad_number 'hold_worst_slack_ps is nan' compare $out/bad_number/readback $out/bad_number/reports

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
