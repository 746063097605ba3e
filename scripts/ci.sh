#!/usr/bin/env bash
# landing checks: signoff's function checks, the documents' check, the
# partition flow through placement with its floorplan check, and signoff's
# early run on each level
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name ($((SECONDS - start)) s)"
    grep '^known miss' "$out/$name.log" || true
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 30 "$out/$name.log"
  fi
}

# signoff's verdict must be PARTIAL or PASS, never FAIL, ERROR or missing
verdict() {
  local log=$1
  shift
  "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL)' "$log"
}

function_checks() {
  verdict "$out/top_function.out" signoff run signoff/rpk_top.toml \
    --only lock,design,bench,coverage,mutants --out "$out/top_function"
}

# release 1.1 on its patched copy of the rtl and bench
eco_function_checks() {
  make eco-src && verdict "$out/eco_function.out" signoff run signoff/rpk_top_eco.toml \
    --only lock,design,bench,coverage,mutants --out "$out/eco_function"
}

partition_function() {
  verdict "$out/chan_function.out" signoff run signoff/rpk_chan.toml \
    --only lock,design,bench --out "$out/chan_function"
}

flow_checks() {
  make ci-flow views-chan synth-top CHAN_VIEW_SOURCE=3_place
}

chan_early() {
  verdict "$out/chan_early.out" signoff run signoff/rpk_chan.toml \
    --early build/rpk_chan/3_place.odb --out "$out/chan_early"
}

# An early run ignores the pending list, so a check that fails there passes
# only if each failing item, and each port that it names, is held in
# signoff/pending as a limit of the tool; they are then printed as known misses.
tool_misses() {
  local level=$1 log=$2 report=$3
  grep -Eq '^SIGNOFF FAIL' "$log" &&
    python3 scripts/tool_misses.py "$level" "$report" signoff/pending build/$level/synth.v
}

top_early() {
  local log=$out/top_early.out
  signoff run signoff/rpk_top.toml --early build/rpk_top/synth.v --out "$out/top_early" > "$log" 2>&1
  cat "$log"
  grep -Eq '^SIGNOFF (PASS|PARTIAL)' "$log" || tool_misses rpk_top "$log" "$out/top_early/report.json"
}

# the function checks of both releases run beside the flow, and a verdict left by an
# earlier run must not count
rm -f "$out/top_function.out" "$out/eco_function.out"
step top_function function_checks &
function_pid=$!
step eco_function eco_function_checks &
eco_function_pid=$!
step docs make check-docs
step tool_rows make check-tool-misses
step chan_function partition_function
step flow flow_checks
step chan_early chan_early
step top_early top_early
wait $function_pid $eco_function_pid

# the background steps' counts are seen only through their logs
for name in top_function eco_function; do
  if grep -q '^SIGNOFF \(PASS\|PARTIAL\)' "$out/$name.out" 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done

[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
