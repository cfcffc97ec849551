#!/bin/sh
set -e
cd "$(dirname "$0")/../.."

list=${1:-tests/cases/mutants/proofs.txt}
cases=$(dirname "$list")
threads=${MUTANT_THREADS:-4}
wall=${MUTANT_WALL_S:-600}

# eqcheck refuses a path through a symbolic link, so every run uses the real folder
mkdir -p "${MUTANT_PROOF_DIR:-build/mutants/proofs}"
out=$(realpath "${MUTANT_PROOF_DIR:-build/mutants/proofs}")

top=$(python3 -c "import json; print(json.load(open('design.json'))['top'])")
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
clocks=$(python3 -c "import json; print(', '.join(c['port'] for c in json.load(open('design.json'))['clocks']))")
lib_dir=$(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM")
libs="$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib"
lib_options=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
liberty=$(echo "'$libs'" | sed "s/ \+/', '/g")

[ -f "$list" ] || { echo "proofs: no list $list"; exit 1; }

# FROZEN DESIGN
# The frozen reference, lowered to gate cells with every x as 0, is the
# candidate of each block proof. The mutant is the golden, with its x free.
# It is built only where the list has a block proof.
frozen=$out/frozen
rm -rf "$frozen"
mkdir -p "$frozen"
if grep -q -E '^[^#[:space:]]+[[:space:]]+[a-z]+[[:space:]]+block([[:space:]]|$)' "$list"; then
  # shellcheck disable=SC2086
  gatesyn ref --top "$top" $lib_options -o "$frozen/ref.v" $rtl > "$frozen/ref.log" 2>&1 \
    || { tail -n 20 "$frozen/ref.log"; exit 1; }
  {
    echo "read_liberty -lib $libs"
    echo "read_verilog -icells $frozen/ref.v"
    echo "hierarchy -top $top"
    echo "techmap"
    echo "setundef -zero"
    echo "write_verilog -noattr -noexpr $frozen/gates.v"
  } > "$frozen/lower.ys"
  yosys -q -l "$frozen/lower.log" "$frozen/lower.ys" > /dev/null 2>&1 \
    || { tail -n 20 "$frozen/lower.log"; exit 1; }
fi

# MUTANTS
status=0
count=0
printf '%-26s %-10s %-15s %-10s %6s\n' mutant claim scope result time
while read -r patch claim scope pins <&3; do
  case "$patch" in ''|'#'*) continue ;; esac
  # The fourth column chooses the macro pins that a module proof compares:
  # all of them (the default) or only those that the macro acts on.
  pins=${pins:-all}
  name=${patch%.patch}
  [ "$pins" = all ] || name=${name}_$pins
  count=$((count + 1))
  work=$out/$name
  rm -rf "$work"
  mkdir -p "$work/in"
  cp -r rtl "$work/rtl"
  if ! patch -s -p1 --fuzz=0 -d "$work" < "$cases/$patch" > "$work/patch.log" 2>&1 \
     || diff -q -r rtl "$work/rtl" > /dev/null; then
    printf '%-26s %-10s %-15s %-10s\n' "$name" "$claim" "$scope" "no patch"
    status=1
    continue
  fi
  start=$(date +%s)

  if [ "$scope" = block ] && [ "$pins" != all ]; then
    result="no proof"
    detail="a block proof compares every macro pin"
  elif [ "$scope" = block ]; then
    # Register by register over the whole block, from any state in which the
    # paired registers agree.
    # shellcheck disable=SC2086
    if (cd "$work" && gatesyn ref --top "$top" $lib_options -o in/mutant.v $rtl > ref.log 2>&1); then
      cp "$frozen/gates.v" "$work/in/frozen.v"
      sed -e "s|@TOP@|$top|" -e "s|@LIBERTY@|$liberty|" -e "s|@CLOCKS@|$clocks|" \
          -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" tools/mutants/job.yaml.in > "$work/job.yaml"
      code=0
      (cd "$work" && eqcheck --config job.yaml > eqcheck.log 2>&1) || code=$?
      case $code in
        0) result=equivalent ;;
        1) result=differs ;;
        *) result="undecided (exit $code)" ;;
      esac
      detail="exit $code"
    else
      result="no reference"
      detail=$(tail -n 1 "$work/ref.log")
    fi
  else
    # One module, sequentially from the all-zero state, in the open tools
    code=0
    MITER_MODULE=$scope MITER_FROZEN=. MITER_MUTANT=$work MITER_OUTPUT=$work/miter MITER_MACRO_PINS=$pins \
      MITER_LIBS=$libs MITER_FILES=$rtl \
      yosys -q -l "$work/miter.log" -c scripts/mutant_miter.tcl > /dev/null 2>&1 || code=$?
    if [ "$code" -eq 0 ]; then
      timeout "$wall" yosys-abc -c "read_aiger $work/miter.aig; print_stats; strash; dprove -v" \
        > "$work/prove.log" 2>&1 || code=$?
      detail=
      if grep -q -i '^Networks are equivalent' "$work/prove.log"; then
        result=equivalent
        detail="induction to depth $(sed -n 's/^K-step (K= *\([0-9]*\),.*/\1/p' "$work/prove.log" | tail -n 1)"
      elif grep -q -i '^Networks are not equivalent' "$work/prove.log"; then
        result=differs
        detail="first difference in frame $(sed -n 's/.*asserted in frame \([0-9]*\).*/\1/p' "$work/prove.log" | tail -n 1)"
      else
        result="undecided (exit $code)"
      fi
    else
      result="no miter"
      detail=$(grep -h ERROR "$work/miter.log" | head -n 1)
    fi
  fi

  printf '%-26s %-10s %-15s %-10s %4d s  %s\n' "$name" "$claim" "$scope" "$result" \
    $(( $(date +%s) - start )) "$detail"
  [ "$result" = "$claim" ] || status=1
done 3< "$list"

if [ "$count" -eq 0 ]; then
  echo "proofs: no patch in $list"
  exit 1
fi

if [ "$status" -ne 0 ]; then
  echo "proofs: a result differs from its claim, logs in $out"
fi
exit $status
