#!/bin/bash
# Runs make gating-check's check on copies of the tree that each carry one
# patch of a list, and requires every copy to fail with errors of the checker
# that the list names. A patch that does not apply, a copy that passes, or a
# failure without the named checker's errors fails the target.
set -u
cd "$(dirname "$0")/.."

list=${1:-tests/cases/checkers/controls.txt}
jobs=${GATING_CONTROLS_JOBS:-4}
start=$(date +%s)
[ -f "$list" ] || { echo "gating controls: no list $list"; exit 1; }
mkdir -p "${GATING_CONTROLS_DIR:-build/gating_controls}"
out=$(realpath "${GATING_CONTROLS_DIR:-build/gating_controls}")
rm -rf "${out:?}"/*

patches=()
checkers=()
while IFS= read -r line; do
  case "$line" in ''|'#'*) continue ;; esac
  IFS=$'\x1f' read -r -a fields <<< "${line// ;; /$'\x1f'}"
  if [ "${#fields[@]}" -ne 2 ]; then
    echo "gating controls: not two fields: $line"
    exit 1
  fi
  [ -f "tests/cases/${fields[0]}" ] || { echo "gating controls: no patch tests/cases/${fields[0]}"; exit 1; }
  patches+=("${fields[0]}")
  checkers+=("${fields[1]}")
done < "$list"
[ "${#patches[@]}" -gt 0 ] || { echo "gating controls: no control in $list"; exit 1; }

# One control: copy, patch, check, verdict "result<TAB>detail".
control() {
  local index=$1
  local name
  name=$(basename "${patches[$index]}" .patch)
  local tree=$out/$name
  mkdir -p "$tree"
  cp -r rtl tb model tests macros design.json scripts tools "$tree/"
  if ! (cd "$tree" && patch -p1 -s < "tests/cases/${patches[$index]}") > "$tree/patch.log" 2>&1; then
    printf 'error\tthe patch does not apply: %s\n' "$(head -n 1 "$tree/patch.log")" > "$tree/verdict"
    return
  fi
  local code=0
  (cd "$tree" && GATING_CHECK_DIR=$tree/gating_check scripts/gating_check.sh) > "$tree/gating_check.log" 2>&1 || code=$?
  local named
  named=$(cat "$tree"/gating_check/*.log 2> /dev/null | grep -c -E "^ERROR .* ${checkers[$index]}:")
  local summary
  summary=$(grep '^gating check:' "$tree/gating_check.log" | sed 's/ in [0-9]* s, logs.*//')
  if [ "$code" -eq 0 ]; then
    printf 'missed\t%s\n' "${summary:-no summary}" > "$tree/verdict"
  elif [ "$named" -eq 0 ]; then
    printf 'error\tfailed without %s errors: %s\n' "${checkers[$index]}" "${summary:-no summary}" > "$tree/verdict"
  else
    printf 'caught\t%s errors of %s, %s\n' "$named" "${checkers[$index]}" "${summary:-no summary}" > "$tree/verdict"
  fi
}

running=0
for index in "${!patches[@]}"; do
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
  control "$index" &
  running=$((running + 1))
done
wait

caught=0
printf '%-36s %-7s %s\n' control result detail
for index in "${!patches[@]}"; do
  name=$(basename "${patches[$index]}" .patch)
  result=error
  detail="no verdict written"
  [ ! -f "$out/$name/verdict" ] || IFS=$'\t' read -r result detail < "$out/$name/verdict"
  printf '%-36s %-7s %s\n' "$name" "$result" "$detail"
  [ "$result" != caught ] || caught=$((caught + 1))
done
echo "gating controls: $caught of ${#patches[@]} caught in $(( $(date +%s) - start )) s, logs in $out"
[ "$caught" -eq "${#patches[@]}" ]
