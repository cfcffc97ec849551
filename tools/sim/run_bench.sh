#!/bin/sh
set -e
cd "$(dirname "$0")/../.."

out=${BENCH_DIR:-build/tb/poppy}
mkdir -p "$out"

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
[ -n "$rtl" ] || rtl=$(ls rtl/*.sv)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

{
  for file in $rtl; do echo "$file"; done
  echo "-v $cells"
  echo macros/fakeram_256x64.sv
  echo macros/fakeram7_128x64.sv
  echo model/axbridge_ref.sv
  echo tb/axbridge_bench_pkg.sv
  echo tb/axbridge_tests_pkg.sv
  echo tb/axbridge_tlb_tb.sv
} > "$out/files.f"

if [ $# -eq 0 ]; then
  set -- "+test=workload +seed=1" "+test=random +seed=2" "+test=latency" "+test=resets +seed=3" \
         "+test=dr1" "+test=dr2" "+test=dr3" "+test=dr4" "+test=token" "+test=permissions" \
         "+test=review2" "+test=apb"
fi

status=0
for run in "$@"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  seed=$(echo "$run" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  if poppy sim -f "$out/files.f" --top axbridge_tlb_tb --timescale 1ns/1ps --threads 1 \
       --seed "${seed:-1}" --cache "$out/cache" $run +period_ns=0.83333 > "$out/$name.log" 2>&1; then
    code=0
  else
    code=$?
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out/$name.log" | tail -1)
  [ -n "$verdict" ] || verdict="BENCH FAIL (no verdict)"
  [ "$code" -eq 0 ] || verdict="$verdict, exit $code"
  printf '%-28s %7.2f s  %s\n' "$name" "$seconds" "$verdict"
  case "$verdict" in "BENCH PASS") ;; *) status=1 ;; esac
done
exit $status
