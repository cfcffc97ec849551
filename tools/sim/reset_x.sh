#!/bin/sh
set -e
cd "$(dirname "$0")/../.."

out=${RESET_X_DIR:-build/reset_x}
design=${RESET_X_DESIGN:-design.json}
bench=${RESET_X_BENCH:-tb/reset_x_tb.sv}
mkdir -p "$out"
for file in "$design" "$bench"; do
  [ -r "$file" ] || { echo "reset check: $file can't be read"; exit 1; }
done

rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
[ -n "$rtl" ] || rtl=$(ls rtl/*.sv)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# A file given as an argument replaces the design file of the same name
{
  for file in $rtl; do
    for replacement in "$@"; do
      [ "$(basename "$replacement")" = "$(basename "$file")" ] && file=$replacement
    done
    echo "$file"
  done
  echo tests/checkers/gate_enable_checker.sv
  echo "-v $cells"
  echo macros/fakeram_256x64.sv
  echo macros/fakeram7_128x64.sv
  echo "$bench"
} > "$out/files.f"

if poppy sim -f "$out/files.f" --top reset_x_tb --timescale 1ns/1ps --threads 1 --seed 1 \
     --cache "$out/cache" > "$out/reset_x.log" 2>&1; then
  code=0
else
  code=$?
fi
grep -E "^ERROR" "$out/reset_x.log" | head -10
grep -E "RESET X" "$out/reset_x.log" || true

# CLOCK GATE ENABLES
# Every clock gate of the RTL carries a bound checker, which prints one
# summary line. No line at all means that the checker was not bound.
gates=$(grep -c "^gate_enable_checker: " "$out/reset_x.log" || true)
gate_errors=$(grep "^gate_enable_checker: " "$out/reset_x.log" | awk '$2 != 0 || $6 == 0' | wc -l)
echo "gate enables: $gates gates checked, $gate_errors with an unknown enable after reset acted or never judged"
if [ "$code" -ne 0 ] || ! grep -q "^RESET X PASS" "$out/reset_x.log"; then
  echo "reset check failed (exit $code), log in $out/reset_x.log"
  exit 1
fi
if [ "$gates" -eq 0 ] || [ "$gate_errors" -ne 0 ]; then
  echo "reset check failed at the clock gate enables, log in $out/reset_x.log"
  exit 1
fi
