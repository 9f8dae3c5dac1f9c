#!/bin/bash
# Bad inputs for the target checks

set -u
out=${TARGETS_TEST_OUT:-build/checks/targets/tests}
cases=tests/cases/targets
rm -rf $out
mkdir -p $out
passed=0
failed=0

# Run one case and judge it: "clean" expects a pass, any other pattern a
# failed run whose log matches the pattern
check() {
  local name=$1 pattern=$2
  shift 2
  echo "== $name"
  env "$@" > $out/$name.log 2>&1
  local status=$?
  local verdict=FAIL
  if [ "$pattern" = clean ]; then
    if [ $status -eq 0 ] && tail -1 $out/$name.log | grep -q -E '^[0-9]+ passed, 0 failed$'; then
      verdict=PASS
    fi
  elif [ $status -ne 0 ] && grep -q -E "$pattern" $out/$name.log; then
    verdict=PASS
  fi
  grep -E ': FAIL$|^Error|^[0-9]+ passed' $out/$name.log | sed 's/^/  /'
  echo "test $name (exit $status): $verdict"
  if [ $verdict = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Parasitics of the small netlists
python3 tests/targets/write_spef.py $cases/partition.v kmb_join $out/partition.spef || exit 1
python3 tests/targets/write_spef.py $cases/top.v tiny_top $out/top.spef || exit 1
sed 's/-period 100 /-period 2000 /' $cases/partition.sdc > $out/partition_slow_clock.sdc
touch $out/placed_now
touch -d 2000-01-01 $out/placed_before
touch -d 2099-01-01 $out/placed_later
cp $out/partition.spef $out/stale.spef
cp $cases/top.v $out/stale_top.v
touch -d 2000-01-01 $out/stale.spef $out/stale_top.v
cp $out/top.spef $out/estimated.spef
echo estimated_global_route > $out/estimated.source

# Flat timing: a clock too fast for the paths across the partitions, a
# missing partition parasitics file, parasitics or a top netlist older
# than their database, and the top's wires estimated, not extracted
flat=(LEVEL=tiny_top BUILD_DIR=$out TARGETS_CHECK=flat_timing TARGETS_CORNER=slow TARGETS_MODE=func
  TARGETS_LIBS="$TARGETS_LIBS" TARGETS_TOP=tiny_top TARGETS_NETLIST=$cases/top.v TARGETS_SPEF=$out/top.spef
  TARGETS_PARTITION_NETLIST=$cases/partition.v TARGETS_PARTITIONS="u_join0 u_join1" TARGETS_SDC=$cases/top.sdc
  TARGETS_OUT=$out/flat)
check flat_fast_clock 'flat_timing: setup func SS .*: FAIL$' \
  "${flat[@]}" TARGETS_PARTITION_SPEF=$out/partition.spef $TARGETS_RUN scripts/targets/flat_timing.tcl
check flat_missing_parasitics 'cannot read .*missing.spef' \
  "${flat[@]}" TARGETS_PARTITION_SPEF=$out/missing.spef $TARGETS_RUN scripts/targets/flat_timing.tcl
check flat_stale_parasitics 'stale.spef is older than' \
  "${flat[@]}" TARGETS_PARTITION_SPEF=$out/stale.spef TARGETS_PARTITION_DB=$cases/partition.v \
  $TARGETS_RUN scripts/targets/flat_timing.tcl
check flat_stale_netlist 'stale_top.v is older than' \
  "${flat[@]}" TARGETS_PARTITION_SPEF=$out/partition.spef TARGETS_NETLIST=$out/stale_top.v TARGETS_DB=$cases/top.sdc \
  $TARGETS_RUN scripts/targets/flat_timing.tcl
check flat_estimated_parasitics 'flat_timing: parasitics func SS +estimated_global_route.*: FAIL$' \
  "${flat[@]}" TARGETS_PARTITION_SPEF=$out/partition.spef TARGETS_SPEF=$out/estimated.spef \
  $TARGETS_RUN scripts/targets/flat_timing.tcl

# Clock: a broadcast register clocked four buffers late against 5% of a
# 100 ps period, and the same netlist at 2000 ps
part=(LEVEL=kmb_join BUILD_DIR=$out TARGETS_CHECK=clock TARGETS_CORNER=slow TARGETS_MODE=func
  TARGETS_LIBS="$TARGETS_LIBS" TARGETS_TOP=kmb_join TARGETS_NETLIST=$cases/partition.v TARGETS_SPEF=$out/partition.spef)
check clock_late_port_register 'clock: core_clk port registers SS .*: FAIL$' \
  "${part[@]}" TARGETS_SDC=$cases/partition.sdc $TARGETS_RUN scripts/targets/clock_targets.tcl
check clock_slow_period clean \
  "${part[@]}" TARGETS_SDC=$out/partition_slow_clock.sdc $TARGETS_RUN scripts/targets/clock_targets.tcl

# Netlist and parasitics of a database that is missing
check parasitics_missing_database 'Error' \
  TARGETS_DB=$out/missing.odb TARGETS_NETLIST=$out/missing.v TARGETS_SPEF=$out/missing.spef SLOW_LIBS="$TARGETS_LIBS" \
  $TARGETS_RUN scripts/targets/top_parasitics.tcl

# Layout: small databases with pins on M2 or on M4 and M6, floorplan logs
# and drop reports made by hand, a drop report older than its placement,
# and a database older than its placement
for layers in M2 "M4 M6"; do
  env TECH_LEF=$TECH_LEF CELL_LEFS="$CELL_LEFS" TRACKS=$TRACKS TARGETS_LIBS="$TARGETS_LIBS" TEST_PIN_LAYERS="$layers" \
    TEST_DB=$out/pins_${layers// /_}.odb $TARGETS_RUN tests/targets/make_database.tcl > $out/database_${layers// /_}.log 2>&1 \
    || { echo "cannot make the database with pins on $layers"; exit 1; }
done
for level in kmb_join kmb_top; do
  for name in pass slvt short; do
    for database in M2 M4_M6; do
      sed "s|LEVEL|$level|; s|DATABASE|$out/pins_$database.odb|" $cases/floorplan_$name.log > $out/floorplan_${level}_${name}_$database.log
    done
  done
done
layout() {
  local level=$1 database=$2 floorplan=$3 drops=$4
  args=(CHECK_LEVEL=$level CHECK_DB=$out/pins_$database.odb TARGETS_FLOORPLAN_LOG=$out/floorplan_${level}_${floorplan}_$database.log
    TARGETS_DROP_REPORTS="$drops" TARGETS_SIGNOFF_REPORTS="$level $out/no_report.json" $TARGETS_RUN scripts/targets/layout_targets.tcl)
}
layout kmb_join M4_M6 pass "kmb_join $cases/drop_pass.txt $out/placed_before"
check layout_clean clean "${args[@]}"
layout kmb_join M2 pass "kmb_join $cases/drop_pass.txt $out/placed_before"
check layout_pins_on_m2 'layout: pin layers .*: FAIL$' "${args[@]}"
layout kmb_join M4_M6 pass "kmb_join $cases/drop_high.txt $out/placed_before"
check layout_own_drop 'layout: VDD drop kmb_join .*: FAIL$' "${args[@]}"
layout kmb_top M4_M6 pass "kmb_top $cases/drop_top.txt $out/placed_before kmb_join $cases/drop_partition.txt $out/placed_before"
check layout_summed_drop 'layout: VDD drop summed .*: FAIL$' "${args[@]}"
layout kmb_join M4_M6 pass "kmb_join $cases/drop_no_vss.txt $out/placed_before"
check layout_missing_drop 'no VSS_ir_drop_pct' "${args[@]}"
layout kmb_join M4_M6 slvt "kmb_join $cases/drop_pass.txt $out/placed_before"
check layout_slvt_share 'layout: SLVT share .*: FAIL$' "${args[@]}"
layout kmb_join M4_M6 short "kmb_join $cases/drop_pass.txt $out/placed_before"
check layout_missing_item 'layout: spare reach +no line in the floorplan check.*: FAIL$' "${args[@]}"
layout kmb_join M4_M6 pass "kmb_join $cases/drop_pass.txt $out/placed_before"
touch -d 2000-01-01 $out/floorplan_kmb_join_pass_M4_M6.log
check layout_stale_floorplan 'floorplan_kmb_join_pass_M4_M6.log is older than' "${args[@]}"
cp $cases/drop_pass.txt $out/stale_drop.txt
touch -d 2001-01-01 $out/stale_drop.txt
layout kmb_join M4_M6 pass "kmb_join $out/stale_drop.txt $out/placed_now"
sed "s|LEVEL|kmb_join|; s|DATABASE|$out/pins_M4_M6.odb|" $cases/floorplan_pass.log > $out/floorplan_kmb_join_pass_M4_M6.log
check layout_stale_drop 'stale_drop.txt is older than' "${args[@]}"
layout kmb_join M4_M6 pass "kmb_join $cases/drop_pass.txt $out/placed_later"
check layout_earlier_run 'belongs to an earlier run' "${args[@]}"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
