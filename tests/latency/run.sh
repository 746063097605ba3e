#!/bin/bash
set -u
out=${CHECK_DIR:?}
rm -rf "$out"
mkdir -p "$out"

if ! TMPDIR=/tmp verilator --binary --timing -Wno-fatal -j "$THREADS" --top-module latency_tb \
    -Mdir "$out/obj" $KIT_CELLS $MACRO_MODEL $DESIGN_FILES tests/latency/latency_tb.sv \
    > "$out/build.log" 2>&1; then
  grep -A3 "%Error" "$out/build.log" | head -20
  echo "latency: verilator failed, see $out/build.log"
  echo FAIL
  exit 1
fi

verdict=PASS
for run in $RUNS; do
  IFS=: read -r rate seed load <<< "$run"
  log="$out/rate${rate}_seed${seed}_load${load}.log"
  timeout 600 "$out/obj/Vlatency_tb" +rate=$rate +seed=$seed +load=$load > "$log" 2>&1
  grep -E "^(latency|error)" "$log"
  if ! grep -qx "latency: pass" "$log"; then
    verdict=FAIL
  fi
done

echo $verdict
[ $verdict = PASS ]
