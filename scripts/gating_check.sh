#!/bin/sh
cd "$(dirname "$0")/.."

mkdir -p "${GATING_CHECK_DIR:-build/gating_check}"
out=$(realpath "${GATING_CHECK_DIR:-build/gating_check}")
start=$(date +%s)

# The twelve runs of the bench
set -- "+test=workload +seed=1" "+test=random +seed=2" "+test=latency" "+test=resets +seed=3" \
       "+test=dr1" "+test=dr2" "+test=dr3" "+test=dr4" "+test=token" "+test=permissions" \
       "+test=review2" "+test=apb"

# A run is clean when the bench passes, the simulator exits without error and
# the checker prints its summary with no error. A missing summary means that
# the checker was not bound or the run stopped early.
clean=0
for run in "$@"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log=$out/$name.log
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  if tools/sim/gating_check.sh "$out" $run > "$log" 2>&1; then
    code=0
  else
    code=$?
  fi
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)

  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  [ -n "$verdict" ] || verdict="BENCH FAIL (no verdict)"
  [ "$code" -eq 0 ] || verdict="$verdict, exit $code"
  errors=$(grep -c '^ERROR' "$log")
  checker_errors=$(grep -c -E '^ERROR .* (l2_gating_checker|l2_page_inv_checker|ret_count_checker|wc_inv_fill_checker|l1_page_inv_checker):' "$log")
  summary=$(grep '^l2_gating_checker:' "$log" | tail -n 1)
  page_summary=$(grep '^l2_page_inv_checker:' "$log" | tail -n 1)
  count_summary=$(grep '^ret_count_checker:' "$log" | tail -n 1)
  fill_summary=$(grep '^wc_inv_fill_checker:' "$log" | tail -n 1)
  l1_summary=$(grep '^l1_page_inv_checker:' "$log" | tail -n 1)
  if [ -z "$summary" ] || [ -z "$page_summary" ] || [ -z "$count_summary" ] || [ -z "$fill_summary" ] ||
     [ -z "$l1_summary" ]; then
    result="no checker summary"
  elif [ "$verdict" = "BENCH PASS" ] && [ "$errors" -eq 0 ]; then
    result=clean
    clean=$((clean + 1))
  else
    result="$checker_errors checker errors, $errors in all"
  fi

  printf '%-24s %7.2f s  %-24s %s\n' "$name" "$seconds" "$verdict" "$result"
done

echo "gating check: $clean of $# runs clean in $(( $(date +%s) - start )) s, logs in $out"
[ "$clean" -eq $# ]
