#!/bin/bash
# Layer comparison against a metal change and a base-layer change
set -u
cd "$(dirname "$0")/../.."
out=build/tests/xor
lyt=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/KLayout/asap7.lyt
failures=0

klayout -zz -rd out_dir=$out -r tests/xor/make_cases.py || exit 1

expect() {
  local want=$1 other=$2
  klayout -zz -rd lyt="$lyt" -rd gds_a=$out/base.gds -rd gds_b="$other" -rd top=kmb_join \
    -rd report=$out/report.txt -rd tile_um=1 -rd threads=1 -r flow/common/xor.py > $out/log.txt 2>&1
  local got=$?
  if { [ "$want" -eq 0 ] && [ "$got" -eq 0 ]; } || { [ "$want" -ne 0 ] && [ "$got" -ne 0 ]; }; then
    echo "xor test $(basename "$other"): exit $got as expected"
  else
    echo "xor test $(basename "$other"): exit $got, expected $([ "$want" -eq 0 ] && echo 0 || echo "not 0")"
    failures=$((failures + 1))
  fi
}

expect 0 $out/base.gds
expect 0 $out/metal_moved.gds
expect 1 $out/base_moved.gds
expect 1 $out/missing.gds

echo "$((4 - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
