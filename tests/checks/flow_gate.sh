#!/bin/bash
# Flow gate against good and bad routed reports

set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/flow_gate
out=${CHECK_FAULTS_DIR:-build/check_faults}/flow_gate
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
start=$SECONDS

# Read one setting of a case
setting() {
  sed -n "s/^$2 //p" "$cases/$1/case.txt"
}

for case_dir in "$cases"/*/; do
  name=$(basename "$case_dir")
  [ -f "$case_dir/case.txt" ] || continue
  level=$(setting "$name" level)
  base=$(setting "$name" base)
  expect=$(setting "$name" expect)
  message=$(setting "$name" message)
  work="$out/$name"

  # Lay out the base reports, then the case's own files over them
  mkdir -p "$work/reports"
  cp "$cases/$base"/* "$work/reports/"
  for file in "$case_dir"*; do
    case $(basename "$file") in
      case.txt | pending) ;;
      *) cp "$file" "$work/reports/" ;;
    esac
  done
  for file in $(setting "$name" remove); do
    rm -f "$work/reports/$file"
  done
  pending="$work/no_pending"
  [ -f "$case_dir/pending" ] && pending="$case_dir/pending"

  # Run the gate and judge its exit and message
  python3 scripts/flow_gate.py "$level" --build "$work/reports" --pending "$pending" $(setting "$name" options) \
    > "$work/gate.log" 2>&1
  status=$?
  verdict=FAIL
  if { [ "$expect" = pass ] && [ $status -eq 0 ]; } || { [ "$expect" = fail ] && [ $status -eq 1 ]; }; then
    grep -q -E -e "$message" "$work/gate.log" && verdict=PASS
  fi
  echo "flow_gate: $name ($level, expect $expect): exit $status, $verdict"
  grep -E 'FAIL|listed as open' "$work/gate.log" | sed 's/^/  /'
  if [ $verdict = PASS ]; then
    passed=$((passed + 1))
  else
    echo "  expected the message: $message"
    failed=$((failed + 1))
  fi
done

echo "flow_gate: $((SECONDS - start)) s"
[ $((passed + failed)) -gt 0 ] || { echo "flow_gate: no case found in $cases"; failed=1; }
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
