#!/bin/bash
set -u
cd "$(dirname "$0")/.."

list=${1:-tests/counter_mutants.txt}
jobs=${COUNTER_MUTANTS_JOBS:-4}
default_target=rtl/config_regs.sv
start=$(date +%s)

[ -f "$list" ] || { echo "counter mutants: no list $list"; exit 1; }
mkdir -p "${COUNTER_MUTANTS_DIR:-build/counter_mutants}"
out=$(realpath "${COUNTER_MUTANTS_DIR:-build/counter_mutants}")

# COPY
# The bench script works from the root of its own tree, so the copy is such a
# tree: the sources, the macro models, the design file and the script.
base=$out/base
rm -rf "$base" "$out/mutants"
mkdir -p "$base/macros" "$base/tools/sim" "$out/mutants"
cp -r rtl tb model tests design.json "$base/"
cp macros/*.sv "$base/macros/"
cp tools/sim/run_bench.sh "$base/tools/sim/"

# MUTANT LIST
ids=()
runs=()
texts=()
replacements=()
targets=()
while IFS= read -r line; do
  case "$line" in ''|'#'*) continue ;; esac
  IFS=$'\x1f' read -r -a fields <<< "${line// ;; /$'\x1f'}"
  # A sixth field names the RTL file that holds the text, config_regs.sv
  # if it is left out.
  if [ "${#fields[@]}" -ne 5 ] && [ "${#fields[@]}" -ne 6 ]; then
    echo "counter mutants: not five or six fields: $line"
    exit 1
  fi
  target=$default_target
  [ "${#fields[@]}" -eq 5 ] || target=rtl/${fields[5]}
  [ -f "$target" ] || { echo "counter mutants: ${fields[0]}: no file $target"; exit 1; }
  for id in "${ids[@]}"; do
    [ "$id" != "${fields[0]}" ] || { echo "counter mutants: ${fields[0]} listed twice"; exit 1; }
  done
  ids+=("${fields[0]}")
  runs+=("${fields[1]}")
  texts+=("${fields[2]}")
  replacements+=("${fields[3]}")
  targets+=("$target")
done < "$list"
[ "${#ids[@]}" -gt 0 ] || { echo "counter mutants: no mutant in $list"; exit 1; }

# One bench argument per comma
arguments() {
  local split run
  IFS=, read -r -a split <<< "$1"
  for run in "${split[@]}"; do
    echo "$run" | sed 's/^ *//; s/ *$//'
  done
}

# Every run of the list, once each, for the unmutated copy
all_runs=()
for index in "${!ids[@]}"; do
  while IFS= read -r run; do
    listed=0
    for seen in "${all_runs[@]}"; do
      [ "$seen" != "$run" ] || listed=1
    done
    [ "$listed" -eq 1 ] || all_runs+=("$run")
  done < <(arguments "${runs[$index]}")
done

# Runs the bench in one tree and writes "result<TAB>first failing message" to
# its verdict file. A run that ends without a verdict did not compile or was
# stopped, so the tree counts as an error rather than as caught.
judge() {
  local tree=$1
  shift
  local bench=$tree/bench
  (cd "$tree" && BENCH_DIR=$bench tools/sim/run_bench.sh "$@") > "$tree/bench.out" 2>&1
  local result=survived message= name log
  for run in "$@"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log=$bench/$name.log
    if grep -q '^BENCH FAIL' "$log" 2> /dev/null; then
      [ "$result" = caught ] || message="$name: $(grep -m 1 '^ERROR' "$log" | sed 's/^ERROR [^ ]* //')"
      result=caught
    elif ! grep -q '^BENCH PASS' "$log" 2> /dev/null; then
      [ "$result" = error ] || message="$name: no verdict, $(tail -n 1 "$log" 2> /dev/null)"
      result=error
    fi
  done
  [ "$result" != survived ] || ! grep -q -v 'BENCH PASS$' "$tree/bench.out" || result=error
  printf '%s\t%s\n' "$result" "$message" > "$tree/verdict"
}

mutate() {
  local index=$1
  local tree=$out/mutants/${ids[$index]}
  cp -r "$base" "$tree"
  local count
  count=$(python3 -c '
import sys
path, text, replacement = sys.argv[1:]
source = open(path).read()
count = source.count(text)
if count == 1 and replacement != text:
    open(path, "w").write(source.replace(text, replacement))
print(count if replacement != text else "no change")
' "$tree/${targets[$index]}" "${texts[$index]}" "${replacements[$index]}")
  if [ "$count" != 1 ]; then
    printf 'error\ttext found %s times in %s\n' "$count" "${targets[$index]}" > "$tree/verdict"
    return
  fi
  local mutant_runs
  mapfile -t mutant_runs < <(arguments "${runs[$index]}")
  judge "$tree" "${mutant_runs[@]}"
}

# UNMUTATED COPY
# Survived here means that every run passed.
judge "$base" "${all_runs[@]}"
IFS=$'\t' read -r result message < "$base/verdict"
cat "$base/bench.out"
if [ "$result" != survived ]; then
  echo "counter mutants: the unmutated copy does not pass ($message), logs in $base/bench"
  exit 1
fi

# MUTANTS
# The simulator takes two to three CPUs a run even at one thread, so the
# caller holds the check to its CPUs (taskset) when they are shared.
running=0
for index in "${!ids[@]}"; do
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
  mutate "$index" &
  running=$((running + 1))
done
wait

# TABLE
caught=0
printf '\n%-22s %-9s %s\n' mutant result "first failing message"
for id in "${ids[@]}"; do
  result=error
  message="no verdict written"
  [ ! -f "$out/mutants/$id/verdict" ] || IFS=$'\t' read -r result message < "$out/mutants/$id/verdict"
  printf '%-22s %-9s %s\n' "$id" "$result" "$(echo "$message" | cut -c 1-110)"
  [ "$result" != caught ] || caught=$((caught + 1))
done

echo "counter mutants: $caught of ${#ids[@]} caught in $(( $(date +%s) - start )) s, logs in $out"
[ "$caught" -eq "${#ids[@]}" ]
