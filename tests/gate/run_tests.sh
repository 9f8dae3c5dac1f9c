#!/bin/bash
# Sign-off gate against good and bad reports
set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/gate
failures=0

expect() {
  local want=$1 report=$2
  python3 scripts/signoff_gate.py "$cases/$report" --level kmb_top --pending "$cases/pending" > /dev/null
  local got=$?
  if [ "$got" -eq "$want" ]; then
    echo "gate test $report: exit $got as expected"
  else
    echo "gate test $report: exit $got, expected $want"
    failures=$((failures + 1))
  fi
}

expect 0 listed.json
expect 1 unlisted.json
expect 1 error.json
expect 1 empty.json
expect 1 truncated.json
expect 1 missing.json

echo "$((6 - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
