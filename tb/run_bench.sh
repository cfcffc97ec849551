#!/bin/sh
set -e
cd "$(dirname "$0")/.."

out=${BENCH_DIR:-build/tb/verilator}
mkdir -p "$out"

# RTL as design.json lists it, else every file under rtl/
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
[ -n "$rtl" ] || rtl=$(ls rtl/*.sv)

# The kit's clock-gate cell as a latch, for runs outside sign-off
cat > "$out/icg_cell.v" <<'EOF'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

bench="macros/fakeram_256x64.sv macros/fakeram7_128x64.sv model/axbridge_ref.sv
       tb/axbridge_bench_pkg.sv tb/axbridge_tests_pkg.sv tb/axbridge_tlb_tb.sv"

verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module axbridge_tlb_tb -Mdir "$out/obj" -o bench \
  $rtl "$out/icg_cell.v" $bench > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

if [ $# -eq 0 ]; then
  set -- "+test=workload +seed=1" "+test=random +seed=2" "+test=latency" "+test=resets +seed=3" \
         "+test=dr1" "+test=dr2" "+test=dr3" "+test=dr4" "+test=token" "+test=permissions" \
         "+test=review2" "+test=apb"
fi

status=0
for run in "$@"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/bench" $run +period_ns=0.83333 > "$out/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out/$name.log" | tail -1)
  [ -n "$verdict" ] || verdict="BENCH FAIL (no verdict)"
  printf '%-28s %6.2f s  %s\n' "$name" "$seconds" "$verdict"
  case "$verdict" in "BENCH PASS") ;; *) status=1 ;; esac
done
exit $status
