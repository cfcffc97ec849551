#!/bin/sh
set -e
cd "$(dirname "$0")/.."

netlist=${1:?usage: scripts/scan_shift.sh NETLIST [OUTPUT_DIR]}
out=${2:-build/scan_shift/$(basename "$netlist" .v)}
mkdir -p "$out/cells"

# CELL MODELS
# The kit ships RVT models only; the LVT and SLVT cells share their function,
# so each file is copied under the other two suffixes. dff.v is left out
# because it redefines three flops that the sequential file already has.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
: > "$out/cells.f"
for file in "$kit"/asap7sc7p5t_*.v; do
  name=$(basename "$file" .v)
  cp "$file" "$out/cells/${name}.v"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$file" > "$out/cells/${name}_L.v"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$file" > "$out/cells/${name}_SL.v"
  printf '%s\n' "$out/cells/${name}.v" "$out/cells/${name}_L.v" "$out/cells/${name}_SL.v" >> "$out/cells.f"
done
echo "$kit/empty.v" >> "$out/cells.f"

# CHAINS FROM THE NETLIST
tclsh scripts/scan_chains.tcl "$netlist" > "$out/chains.txt"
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

# SHIFT SIMULATION
iverilog -g2012 -o "$out/shift.vvp" -s scan_shift_tb -f "$out/cells.f" \
  macros/fakeram_256x64.sv macros/fakeram7_128x64.sv "$netlist" scripts/scan_shift_tb.sv \
  > "$out/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$out/compile.log" | tail -20; exit 1; }
# shellcheck disable=SC2086
vvp -n "$out/shift.vvp" $args > "$out/shift.log" 2>&1 || true
grep -E "^(chain|SCAN|ERROR)" "$out/shift.log"
grep -q "^SCAN PASS" "$out/shift.log"
