#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
repo=$(pwd)

# The RTL, macro models and design.json come from DIRECTED_RTL_ROOT, so the
# same tests run against another checkout of the design.
root=$(cd "${DIRECTED_RTL_ROOT:-$repo}" && pwd)
out=${DIRECTED_DIR:-build/tb/directed}
mkdir -p "$out"

rtl=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
[ -n "$rtl" ] || rtl=$(cd "$root" && ls rtl/*.sv)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

{
  for file in $rtl; do echo "$root/$file"; done
  echo "-v $cells"
  echo "$root/macros/fakeram_256x64.sv"
  echo "$root/macros/fakeram7_128x64.sv"
  echo "$repo/model/axbridge_ref.sv"
  echo "$repo/tb/axbridge_bench_pkg.sv"
  echo "$repo/tb/directed_tb.sv"
} > "$out/files.f"

if [ $# -eq 0 ]; then
  set -- "+test=apb_read_core_reset" "+test=l2_fill_way" "+test=err_count" "+test=l2_hit_after_walk" \
    "+test=err_two_sets"
fi

echo "design from $root"
status=0
for run in "$@"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  seed=$(echo "$run" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  if poppy sim -f "$out/files.f" --top axbridge_directed_tb --timescale 1ns/1ps --threads 1 \
       --seed "${seed:-1}" --cache "$out/cache" $run > "$out/$name.log" 2>&1; then
    code=0
  else
    code=$?
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out/$name.log" | tail -1)
  [ -n "$verdict" ] || verdict="BENCH FAIL (no verdict)"
  [ "$code" -eq 0 ] || verdict="$verdict, exit $code"
  printf '%-32s %7.2f s  %s\n' "$name" "$seconds" "$verdict"
  case "$verdict" in "BENCH PASS") ;; *) status=1 ;; esac
done
exit $status
