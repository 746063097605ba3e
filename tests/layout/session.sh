#!/bin/bash
set -u
log=$1
shift
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
grep -E '^(pass|FAIL|note) ' "$log"

# a check that stops, or judges nothing, fails here
name=$(basename "$log" .log)
if grep -q '^FAIL ' "$log"; then
  status=1
elif [ $status -ne 0 ]; then
  reason=$(grep -m1 -E '^(Error|\[ERROR)' "$log" || tail -n 1 "$log")
  echo "FAIL $name: stopped with status $status (${reason:-no message}), see $log"
elif ! grep -q '^pass ' "$log"; then
  echo "FAIL $name: judged nothing, see $log"
  status=1
fi
exit $status
