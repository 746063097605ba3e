#!/bin/bash
set -u
out=${CHECK_DIR:?}
level=${LEVEL:?}
rm -rf "$out"
mkdir -p "$out"

flop_count=0
chain_count=0

finish() {
  echo "scan: $chain_count chains, $flop_count flops, $1"
  [ "$1" = PASS ]
  exit
}

fail() {
  echo "scan: $1"
  finish FAIL
}

# the top shifts once with each rate_sel, the partition once
label() {
  [ "$1" = shift ] || echo "rate_sel ${1#rate}: "
}

plusargs() {
  [ "$1" = shift ] || echo "+rate_sel=${1#rate}"
}

for tool in python3 iverilog vvp verilator; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

case $level in
  chan)
    top=rpk_chan
    bench=scan_chan_tb
    netlists="$CHAN_NETLIST"
    allow=""
    hierarchy=""
    runs="shift"
    ;;
  top)
    top=rpk_top
    bench=scan_top_tb
    netlists="$CHAN_NETLIST $TOP_NETLIST"
    allow="--allow tests/scan/off_chain.txt"
    hierarchy="--hierarchical tests/scan/hier.vlt"
    runs="rate0 rate1"
    ;;
  *)
    fail "no level $level"
    ;;
esac

for file in $netlists $CELLS $MACRO_MODEL; do
  [ -f "$file" ] || fail "no file $file"
done
netlist_options=""
for file in $netlists; do
  netlist_options="$netlist_options --netlist $file"
done

# chains from the netlist
python3 tests/scan/trace_chains.py --top $top $netlist_options --cells $CELLS --cells $MACRO_MODEL $allow \
  --table "$out/chains.txt" --flops "$out/flops.txt" --probes "$out/scan_probes.svh" > "$out/trace.log" 2>&1
traced=$?
grep -v "^scan-chain" "$out/trace.log"
[ -f "$out/chains.txt" ] || fail "the trace wrote no chain table"
chain_count=$(grep -c "^scan: traced \|^scan-chain" "$out/trace.log")
flop_count=$(awk '{ total += $3 } END { print total + 0 }' "$out/chains.txt")
[ "$chain_count" -gt 0 ] || fail "no scan output traced"
if [ ! -s "$out/chains.txt" ]; then
  grep "^scan-chain" "$out/trace.log"
  finish FAIL
fi

sources="$CELLS tests/scan/icg.v $MACRO_MODEL $netlists"
verdict=PASS
[ $traced -eq 0 ] || verdict=FAIL

# Four-state check of the clock and scan enable nets. rate_sel is left
# unknown, which keeps the mux legs unknown when test_mode rises.
if ! iverilog -g2012 -DSCAN_CLOCKS -I "$out" -P$bench.CHAINS=$chain_count -o "$out/clocks.vvp" -s $bench \
    $sources tests/scan/scan_clocks.sv tests/scan/$bench.sv > "$out/build_clocks.log" 2>&1; then
  grep -i "error" "$out/build_clocks.log" | head -10
  fail "iverilog failed, see $out/build_clocks.log"
fi
log="$out/clocks.log"
timeout 900 vvp -n "$out/clocks.vvp" +probes="$out/scan_probes.svh.names" > "$log" 2>&1
grep "^scan-clocks" "$log"
grep -qx "scan-sim PASS" "$log" || verdict=FAIL

# shift, two-state from a random start
if ! TMPDIR=/tmp verilator --binary --timing -j "$THREADS" --threads 1 $hierarchy -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -GCHAINS=$chain_count --top-module $bench -Mdir "$out/obj" \
    $sources tests/scan/scan_shift.sv tests/scan/$bench.sv > "$out/build_shift.log" 2>&1; then
  grep -A3 "%Error" "$out/build_shift.log" | head -20
  fail "verilator failed, see $out/build_shift.log"
fi
seed=1
for run in $runs; do
  log="$out/shift_$run.log"
  timeout 900 "$out/obj/V$bench" +table="$out/chains.txt" $(plusargs $run) +seed=$seed \
    +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
  grep "^scan-sim: " "$log" | head -8 | sed "s/^/$(label $run)/"
  grep -qx "scan-sim PASS" "$log" || verdict=FAIL
  seed=$((seed + 1))
done

# one line a chain, over all runs
grep -h "^scan-chain scan_in" "$out"/shift_*.log | sed 's/://' | awk -v runs="$(echo $runs | wc -w)" '
  {
    key = $2 " to " $3 ": " $5 " flops, parity " $7
    if (!(key in seen)) {
      order[++count] = key
      bad[key] = 0
    }
    seen[key]++
    if ($NF != "PASS") {
      bad[key] = 1
    }
  }
  END {
    for (i = 1; i <= count; i++) {
      key = order[i]
      print "scan-chain " key ", " ((bad[key] || seen[key] != runs) ? "FAIL" : "PASS")
    }
  }' > "$out/summary.txt"
grep "^scan-chain" "$out/trace.log" >> "$out/summary.txt"
cat "$out/summary.txt"
if grep -q "FAIL$" "$out/summary.txt" || [ "$(wc -l < "$out/summary.txt")" -ne "$chain_count" ]; then
  verdict=FAIL
fi
finish $verdict
