#!/bin/bash
# Equivalence driver against changed netlists of the partition

set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/equiv
out=${CHECK_FAULTS_DIR:-build/check_faults}/equiv
passed=0
failed=0
start=$SECONDS

for name in EQUIV_DRIVER EQUIV_NETLIST_GOOD JOIN_RTL SLOW_LIBS; do
  [ -n "${!name:-}" ] || { echo "equiv_faults: $name is not set"; echo "0 passed, 1 failed"; exit 1; }
done
[ -f "$EQUIV_NETLIST_GOOD" ] || { echo "equiv_faults: no routed netlist $EQUIV_NETLIST_GOOD"; echo "0 passed, 1 failed"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# Read one setting of a case
setting() {
  sed -n "s/^$2 //p" "$cases/$1.txt"
}

# One proof at a time, each on four threads
for case_file in "$cases"/*.txt; do
  name=$(basename "$case_file" .txt)
  work="$out/$name"
  mkdir -p "$work"
  case_start=$SECONDS
  echo "equiv_faults: $name"

  # Change one gate of a copy of the routed netlist, where the case asks
  netlist="$EQUIV_NETLIST_GOOD"
  verdict=FAIL
  if grep -q '^register ' "$case_file"; then
    netlist="$work/netlist.v"
    python3 tests/checks/mutate_netlist.py "$case_file" "$EQUIV_NETLIST_GOOD" "$netlist" | tee "$work/mutate.log"
    [ "${PIPESTATUS[0]}" -eq 0 ] || netlist=""
  fi
  [ "$(setting "$name" netlist)" = missing ] && netlist="$work/missing.v"

  # Prove, then judge the exit status and every expected line
  if [ -n "$netlist" ]; then
    EQUIV_TOP=kmb_join EQUIV_DIR="$work/equiv" EQUIV_NETLIST="$netlist" EQUIV_RTL="$JOIN_RTL" EQUIV_LIBS="$SLOW_LIBS" \
      EQUIV_CLOCKS=core_clk EQUIV_BOXES= EQUIV_RESET="core_rst_n: 0" EQUIV_WALL_S="$(setting "$name" wall_s | grep . || echo 900)" \
      EQUIV_THREADS=4 $EQUIV_DRIVER > "$work/equiv.log" 2>&1
    status=$?
    expected=$(setting "$name" verdict)
    if { [ "$expected" = pass ] && [ $status -eq 0 ]; } || { [ "$expected" = fail ] && [ $status -ne 0 ]; }; then
      verdict=PASS
      while read -r pattern; do
        grep -q -E -e "$pattern" "$work/equiv.log" || { verdict=FAIL; echo "  missing: $pattern"; }
      done < <(setting "$name" expect)
    fi
    grep -E '^equiv: (exit|failing point|suspect cell|no netlist|.*(PASS|FAIL)$)' "$work/equiv.log" | sed 's/^/  /'
  else
    status=none
  fi
  echo "equiv_faults: $name (expect $(setting "$name" verdict)): exit $status, $verdict, $((SECONDS - case_start)) s"
  if [ $verdict = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "equiv_faults: $((SECONDS - start)) s"
[ $((passed + failed)) -gt 0 ] || { echo "equiv_faults: no case found in $cases"; failed=1; }
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
