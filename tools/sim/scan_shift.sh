#!/bin/sh
set -e
cd "$(dirname "$0")/../.."

usage="usage: tools/sim/scan_shift.sh NETLIST OUTPUT_DIR DESCRIPTION"
netlist=${1:?$usage}
out=${2:?$usage}
description=${3:?$usage}
for file in "$netlist" "$description"; do
  if [ ! -f "$file" ] || [ ! -r "$file" ]; then
    echo "SCAN FAIL: $file can't be read"
    exit 1
  fi
done
mkdir -p "$out/cells"

# CELL MODELS
# The kit ships RVT models only; the LVT and SLVT cells share their function,
# so each file is copied under the other two suffixes. dff.v is left out
# because it redefines three flops that the sequential file already has.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
: > "$out/files.f"
for file in "$kit"/asap7sc7p5t_*.v; do
  name=$(basename "$file" .v)
  cp "$file" "$out/cells/${name}.v"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$file" > "$out/cells/${name}_L.v"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$file" > "$out/cells/${name}_SL.v"
  printf -- '-v %s\n' "$out/cells/${name}.v" "$out/cells/${name}_L.v" "$out/cells/${name}_SL.v" >> "$out/files.f"
done
printf '%s\n' "-v $kit/empty.v" macros/fakeram_256x64.sv macros/fakeram7_128x64.sv \
  "$netlist" scripts/scan_shift_tb.sv >> "$out/files.f"

# CHAINS FROM THE NETLIST
tclsh scripts/scan_chains.tcl "$netlist" -flops "$out/flops.txt" > "$out/chains.txt"

# FLOP ORDER AGAINST THE DESCRIPTION
if tclsh scripts/scan_description.tcl -compare "$description" "$out/flops.txt"; then
  order_failed=0
else
  order_failed=1
fi

args=""
broken=0
while read -r chain flops inverted end; do
  case "$end" in
    scan_out*) ;;
    *) echo "chain $chain: $flops flops, then $end"; broken=1 ;;
  esac
  args="$args +length_$chain=$flops +invert_$chain=$inverted"
done < "$out/chains.txt"
if [ "$broken" -ne 0 ]; then
  echo "SCAN FAIL: a chain does not reach its scan_out in the netlist"
  exit 1
fi
if [ "$order_failed" -ne 0 ]; then
  echo "SCAN FAIL: the chains differ from the description $description"
  exit 1
fi

# SHIFT SIMULATION
# shellcheck disable=SC2086
if poppy sim -f "$out/files.f" --top scan_shift_tb --timescale 1ns/1ps -nospecify --threads 1 --seed 1 \
     --cache "$out/cache" $args > "$out/shift.log" 2>&1; then
  code=0
else
  code=$?
fi
grep -E "^(chain|SCAN|ERROR)" "$out/shift.log" || tail -n 20 "$out/shift.log"
if [ "$code" -ne 0 ] || ! grep -q "^SCAN PASS" "$out/shift.log"; then
  echo "scan shift failed (exit $code), log in $out/shift.log"
  exit 1
fi
