#!/bin/sh
set -e
cd "$(dirname "$0")/../.."

out=$1
shift
mkdir -p "$out"

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
[ -n "$rtl" ] || rtl=$(ls rtl/*.sv)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

{
  for file in $rtl; do echo "$file"; done
  echo tests/checkers/l2_gating_checker.sv
  echo tests/checkers/l2_page_inv_checker.sv
  echo tests/checkers/ret_count_checker.sv
  echo tests/checkers/wc_inv_fill_checker.sv
  echo tests/checkers/l1_page_inv_checker.sv
  echo "-v $cells"
  echo macros/fakeram_256x64.sv
  echo macros/fakeram7_128x64.sv
  echo model/axbridge_ref.sv
  echo tb/axbridge_bench_pkg.sv
  echo tb/axbridge_tests_pkg.sv
  echo tb/axbridge_tlb_tb.sv
} > "$out/files.f"

# One bench run with the checker bound in, its output on stdout
seed=$(echo "$*" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
# shellcheck disable=SC2068
exec poppy sim -f "$out/files.f" --top axbridge_tlb_tb --timescale 1ns/1ps --threads 1 \
  --seed "${seed:-1}" --cache "$out/cache" $@ +period_ns=0.83333
