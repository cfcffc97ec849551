#!/bin/bash
# Rebuilds an earlier release from its tag in a clean checkout and runs every
# step of that tag's `make signoff`, each step on its own, so that the sign-off
# `lock` item, which fails on the tags since the locked bench became release
# 1.2's, does not stop the steps after it.
#
#     scripts/tag_rebuild.sh TAG WORK_DIR [THREADS]
#     scripts/tag_rebuild.sh --judge LOG     (judges one sign-off log alone)
#
# WORK_DIR must not exist. The checkout goes to WORK_DIR itself, with its
# build folder in WORK_DIR/build, so WORK_DIR must stand where sign-off finds
# the locked limits, as the project's own checkout does (beside it serves).
# The first step is `signoff lock`: it must compare the files, and the script
# stops with exit 1 when it compares nothing (LOCK N/A), since the runs after
# it would then not show that lock is their only failure. The other steps
# are those of the tag's `make signoff`: GDS and views, the sign-off run, the
# own checks and the SLVT share, and where the tag has the ECO (v1.2) the
# ECO's layout, its sign-off run and its own checks. Each step's exit status
# is printed. The script passes when every make step passes and every
# sign-off run ends with `lock` as its only failed check; it fails
# otherwise, and when a sign-off run prints no summary line.
# Run with no other sign-off run on the machine (memory).
set -u

# Passes when the log's last sign-off summary names lock as the only failed
# check.
judge() {
  local summary
  summary=$(grep -E '^SIGNOFF (PASS|FAIL)' "$1" | tail -n 1)
  if [ -z "$summary" ]; then
    echo "tag_rebuild: FAIL no sign-off summary in the log"
    return 1
  elif ! grep -qE '^SIGNOFF FAIL .*; failed: lock(;|$)' <<< "$summary"; then
    echo "tag_rebuild: FAIL expected lock as the only failed check: $summary"
    return 1
  fi
  echo "tag_rebuild: lock is the only failed check"
}
if [ $# -eq 2 ] && [ "$1" = --judge ]; then
  judge "$2"
  exit
fi

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 TAG WORK_DIR [THREADS]" >&2
  exit 2
fi
tag=$1
work=$2
threads=${3:-8}
repo=$(git -C "$(dirname "$0")" rev-parse --show-toplevel) || exit 2
if [ -e "$work" ]; then
  echo "tag_rebuild: $work exists" >&2
  exit 2
fi
git -C "$repo" rev-parse -q --verify "refs/tags/$tag" > /dev/null \
  || { echo "tag_rebuild: no tag $tag (make tags)" >&2; exit 2; }
git clone -q "$repo" "$work" && git -C "$work" checkout -q "$tag" || exit 2
mkdir -p "$work/build"
cd "$work" || exit 2
echo "tag_rebuild: $tag at $(git log -1 --format=%h), build in $work/build, $threads threads"

start=$(date +%s)
failed=0
step() {
  echo "=== $(date -u +%H:%M:%S) +$(( ($(date +%s) - start) / 60 )) min: $*"
  "$@"
  local status=$?
  echo "=== exit $status: $*"
  return $status
}
make_step() {
  step make "$@" THREADS="$threads" || failed=1
}
signoff_step() {
  local log
  log=$(mktemp)
  step signoff run "$1" -j "$threads" --out "$2" 2>&1 | tee "$log"
  judge "$log" || failed=1
  rm -f "$log"
}

# The lock compare: LOCK FAIL is expected on a tag, LOCK N/A means that
# nothing was compared.
lock_log=$(mktemp)
step signoff lock 2>&1 | tee "$lock_log"
if ! grep -qE '^LOCK (PASS|FAIL)$' "$lock_log"; then
  rm -f "$lock_log"
  echo "tag_rebuild: FAIL sign-off's lock compare compared nothing from $work"
  exit 1
fi
rm -f "$lock_log"

make_step gds views
signoff_step signoff/axbridge_tlb.toml build/signoff/axbridge_tlb
make_step -k check-floorplan check-clock equivalence check-scan check-reset bus-plan port-budget check-views census
step tclsh scripts/slvt_share.tcl build/pnr/6_final.v || failed=1
if [ -f eco/eco.mk ]; then
  make_step eco-layout
  signoff_step signoff/axbridge_tlb_return_count.toml build/signoff/axbridge_tlb_return_count
  make_step -k eco-checks
fi

echo "=== $(date -u +%H:%M:%S) +$(( ($(date +%s) - start) / 60 )) min: end"
if [ $failed -ne 0 ]; then
  echo "tag_rebuild: FAIL $tag"
  exit 1
fi
echo "tag_rebuild: PASS $tag (every step but the lock item)"
