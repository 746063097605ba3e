#!/bin/bash
set -u
out=${CHECK_DIR:?}
rm -rf "$out"
mkdir -p "$out"

monitor=tests/apb/apb_snapshot_monitor.sv
if ! TMPDIR=/tmp verilator --binary --timing -Wno-fatal -j "$THREADS" --top-module "$BENCH_TOP" \
    -Mdir "$out/obj" $KIT_CELLS $MACRO_MODEL $DESIGN_FILES $BENCH_FILES $monitor \
    > "$out/build.log" 2>&1; then
  grep -A3 "%Error" "$out/build.log" | head -20
  echo "apb-snapshot: verilator failed, see $out/build.log"
  echo FAIL
  exit 1
fi

# the bench's sweep of lrst_n over the apb handshake, in func_f and func_r
verdict=PASS
for seed in $SEEDS; do
  log="$out/seed$seed.log"
  timeout 600 "$out/obj/V$BENCH_TOP" +test=apb_lrst +seed=$seed > "$log" 2>&1
  bench=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  snapshot=$(grep "^apb-snapshot: " "$log" | sed 's/^apb-snapshot: //')
  echo "seed $seed: ${bench:-no bench verdict}; ${snapshot:-no snapshot report}"
  grep -E "^BENCH FAIL at|^apb-snapshot FAIL" "$log" | head -8
  if ! grep -qx "BENCH PASS" "$log" || ! grep -qE "^apb-snapshot: .*: pass$" "$log"; then
    verdict=FAIL
  fi
done

echo $verdict
[ $verdict = PASS ]
