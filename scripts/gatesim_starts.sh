#!/bin/bash
set -u

usage="usage: scripts/gatesim_starts.sh NETLIST OUT_DIR [FIRST LAST] [TEST]"
[ $# -ge 2 ] && [ $# -le 5 ] || { echo "$usage"; exit 2; }
netlist=$1
out=$2
first=1
last=60
test=latency
case $# in
  3) test=$3 ;;
  4) first=$3; last=$4 ;;
  5) first=$3; last=$4; test=$5 ;;
esac
case "$first$last" in
  *[!0-9]*|'') echo "$usage"; exit 2 ;;
esac
[ "$first" -ge 1 ] && [ "$first" -le "$last" ] || { echo "$usage"; exit 2; }

netlist=$(realpath -m "$netlist")
out=$(realpath -m "$out")
bench_root=${BENCH_ROOT:+$(realpath -m "$BENCH_ROOT")}
cd "$(dirname "$0")/.."
root=$(pwd)
bench_root=${bench_root:-$root}
jobs=${GATESIM_STARTS_JOBS:-4}
count=$((last - first + 1))

# Every start counts as failed when the bench can't be built.
fail_all() {
  echo "$1"
  echo "gatesim starts: 0 of $count passed ($test) on $netlist"
  exit 1
}

mkdir -p "$out/cells"
rm -f "$out"/start_*.log "$out"/start_*.status

# BENCH FILES
# The macro models come from this tree, the model and the bench from BENCH_ROOT.
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") \
  || fail_all "design.json gives no bench files"
sources=()
for file in $bench; do
  case "$file" in
    macros/*) sources+=("$root/$file") ;;
    *) sources+=("$bench_root/$file") ;;
  esac
done
for file in "$netlist" "${sources[@]}"; do
  [ -f "$file" ] && [ -r "$file" ] || fail_all "missing file $file"
done

# CELL MODELS
# The kit has RVT models only. The LVT and SLVT cells have the same function,
# so each file is copied under the other two suffixes. The simulator turns a
# table flop into a test of the clock level with a blocking write, so a flop
# or macro that reads its output through a buffer or an inverter takes the
# new value at the same edge. In the routed netlist the L2 macros saw their
# scan flops' write enables a cycle early and lost every fill. Every flop
# therefore comes from the kit's dff.v or from our own edge models, and a
# netlist with another table flop is refused. The clock gate stays the kit's
# latch model; a netlist with any other latch of the kit is refused.
kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
[ -f "$kit/dff.v" ] && ls "$kit"/asap7sc7p5t_SEQ_*.v > /dev/null 2>&1 || fail_all "no cell models in $kit"
flops=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$kit/dff.v" scripts/gatesim_flops.v | paste -sd '|')
cells=()
for file in "$kit"/asap7sc7p5t_*.v "$kit/dff.v" scripts/gatesim_flops.v; do
  name=$(basename "$file" .v)
  case "$name" in
    dff|gatesim_flops)
      cp "$file" "$out/cells/$name.v" ;;
    *)
      awk -v flops="^($flops)\$" '
        $1 == "module" { name = $2; sub(/\(.*/, "", name); skip = name ~ flops }
        !skip { print }
        $1 == "endmodule" { skip = 0 }' "$file" > "$out/cells/$name.v" ;;
  esac
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$out/cells/$name.v" > "$out/cells/${name}_L.v"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$out/cells/$name.v" > "$out/cells/${name}_SL.v"
  cells+=(-v "$out/cells/$name.v" -v "$out/cells/${name}_L.v" -v "$out/cells/${name}_SL.v")
done
grep -q '^module ICGx1_ASAP7_75t_R\b' "$out"/cells/asap7sc7p5t_SEQ_*.v || fail_all "no clock gate model in $kit"

# Table flops left in the kit's files
tables=$(awk '$1 == "module" { name = $2; sub(/\(.*/, "", name) }
  $1 ~ /^altos_dff/ { print name }' "$out"/cells/asap7sc7p5t_SEQ_*.v | sed 's/_ASAP7_75t_[A-Z]*$//' | sort -u | paste -sd '|')
if [ -n "$tables" ]; then
  used=$(grep -oE "^ *($tables)_ASAP7_75t_[A-Z]+ " "$netlist" | tr -d ' ' | sort -u | paste -sd ' ')
  [ -z "$used" ] || fail_all "table flops without an edge model: $used"
fi

# Latches of the kit other than the clock gate (DHL, DLL) have no model of
# our own and would run on the kit's table, so a netlist with one is refused.
latches=$(awk '$1 == "module" { name = $2; sub(/\(.*/, "", name) }
  $1 ~ /^altos_latch/ { print name }' "$out"/cells/asap7sc7p5t_SEQ_*.v | sed 's/_ASAP7_75t_[A-Z]*$//' \
  | grep -v '^ICG' | sort -u | paste -sd '|')
[ -n "$latches" ] || fail_all "no latch found in the kit's models in $kit"
used=$(grep -oE "^ *($latches)_ASAP7_75t_[A-Z]+ " "$netlist" | tr -d ' ' | sort -u | paste -sd ' ')
[ -z "$used" ] || fail_all "latches other than the clock gate: $used"

# BUILD
start=$(date +%s)
rm -rf "$out/obj"
verilator --binary --timing --assert --x-initial unique --x-assign unique -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style --top-module axbridge_tlb_tb -Mdir "$out/obj" -o bench \
  "${cells[@]}" "$netlist" "${sources[@]}" > "$out/build.log" 2>&1
[ -x "$out/obj/bench" ] || { tail -n 20 "$out/build.log"; fail_all "bench build failed, log in $out/build.log"; }
echo "build: $(( $(date +%s) - start )) s"

# RUNS
# Each run works in BENCH_ROOT, where the bench reads its data files.
run_start() {
  local seed=$1
  (cd "$bench_root" && "$out/obj/bench" "+test=$test" +verilator+rand+reset+2 "+verilator+seed+$seed" \
     +period_ns=0.83333) > "$out/start_$seed.log" 2>&1
  echo $? > "$out/start_$seed.status"
}

start=$(date +%s)
running=0
for seed in $(seq "$first" "$last"); do
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
  run_start "$seed" &
  running=$((running + 1))
done
wait

# VERDICTS
passed=0
for seed in $(seq "$first" "$last"); do
  log=$out/start_$seed.log
  status=$(cat "$out/start_$seed.status" 2> /dev/null || echo none)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" 2> /dev/null | tail -n 1)
  case "$status $verdict" in
    "0 BENCH PASS"*) passed=$((passed + 1)); continue ;;
  esac
  error=$(grep -m 1 '^ERROR' "$log" 2> /dev/null)
  [ -n "$error" ] || error="${verdict:-no verdict}, exit $status: $(tail -n 1 "$log" 2> /dev/null)"
  echo "start $seed: $error"
done

echo "runs: $(( $(date +%s) - start )) s, logs in $out"
echo "gatesim starts: $passed of $count passed ($test) on $netlist"
[ "$passed" -eq "$count" ]
