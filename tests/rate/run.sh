#!/bin/bash
set -u
out=${CHECK_DIR:?}
rm -rf "$out"
mkdir -p "$out"

if [[ " $BENCH_PLUSARGS " != *" +test=rate "* ]]; then
  echo "rate: the bench lists no run +test=rate"
  echo FAIL
  exit 1
fi

monitors="tests/rate/rate_pulse_monitor.sv tests/rate/rate_order_monitor.sv tests/rate/rate_monitors.sv"
if ! TMPDIR=/tmp verilator --binary --timing -Wno-fatal -j "$THREADS" --top-module "$BENCH_TOP" \
    -Mdir "$out/obj" $KIT_CELLS $MACRO_MODEL $DESIGN_FILES $BENCH_FILES $monitors \
    > "$out/build.log" 2>&1; then
  grep -A3 "%Error" "$out/build.log" | head -20
  echo "rate: verilator failed, see $out/build.log"
  echo FAIL
  exit 1
fi

# twelve monitors: two block muxes, eight controller muxes, the link mux and the order
verdict=PASS
for seed in $SEEDS; do
  log="$out/seed$seed.log"
  timeout 600 "$out/obj/V$BENCH_TOP" +test=rate +seed=$seed > "$log" 2>&1
  bench=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  order=$(grep "^rate-check order: .* records" "$log" | sed 's/^rate-check order: //')
  echo "seed $seed: ${bench:-no bench verdict}; ${order:-no order report}"
  grep -E "^BENCH FAIL at|^rate-check .*: pulse of|^rate-check order: .* at " "$log" | head -8
  passes=$(grep -cE "^rate-check .*: pass$" "$log")
  if ! grep -qx "BENCH PASS" "$log" || [ "$passes" != 12 ] || grep -qE "^rate-check .*: fail$" "$log"; then
    verdict=FAIL
  fi
done

# shortest pulse of each mux over every seed
cat "$out"/seed*.log | sed -nE 's/^rate-check (.*): shortest pulse ([0-9.]+) ns against ([0-9.]+) ns, ([0-9]+) pulses, ([0-9]+) short, ([0-9]+) of ([0-9]+) switches seen: (pass|fail)$/\1|\2|\3|\5|\6|\7/p' \
  | awk -F'|' '{ if (!($1 in low) || $2 < low[$1]) low[$1] = $2; limit[$1] = $3; short[$1] += $4; if ($5 != $6) missed[$1]++; runs[$1]++ }
    END { for (name in low) printf "%-18s shortest %s ns, limit %s ns, %d short, switches missed in %d of %d runs\n", name, low[name], limit[name], short[name], missed[name], runs[name] }' \
  | sort

echo $verdict
[ $verdict = PASS ]
