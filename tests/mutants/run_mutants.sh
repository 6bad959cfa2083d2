#!/usr/bin/env bash
# Own mutants of the final revision, in two sets: restore_dis, the logic of CTRL.RESTORE_DIS
# (default), and port, the AXI4-Lite port's capture of write address, write data and read address
set -uo pipefail
cd "$(dirname "$0")/../.."

DESIGN=design-final.json
SET=restore_dis
OUT=
JOBS=4
BAD=0
while [ $# -gt 0 ]; do
  case "$1" in
    --bad) BAD=1 ;;
    --set) SET=$2; shift ;;
    --out) OUT=$2; shift ;;
    --jobs) JOBS=$2; shift ;;
    *) echo "mutants: unknown option $1"; exit 2 ;;
  esac
  shift
done
if [ "$JOBS" -gt 4 ]; then JOBS=4; fi
case "$SET" in
  restore_dis | port) ;;
  *) echo "mutants: unknown set $SET"; exit 2 ;;
esac
if [ "$BAD" -eq 1 ] && [ "$SET" != restore_dis ]; then
  echo "mutants: the bad case belongs to the restore_dis set"
  exit 2
fi
if [ -z "$OUT" ]; then
  OUT=build/mutants-${SET//_/-}
  if [ "$BAD" -eq 1 ]; then OUT=$OUT-bad; fi
fi

# Check the tools and the design description
for tool in verilator jq patch make timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "mutants: $tool is missing"
    exit 1
  fi
done
if [ ! -f "$DESIGN" ]; then
  echo "mutants: $DESIGN is missing"
  exit 1
fi

RTL_FILES=$(jq -r '.files[]' "$DESIGN")
TB_FILES=$(jq -r '.bench.files[]' "$DESIGN")
TB_TOP=$(jq -r '.bench.top' "$DESIGN")
DEFINES=$(jq -r '.bench.defines // {} | to_entries[] | "-D\(.key)=\(.value)"' "$DESIGN")
PERIOD=$(jq -r '.clocks[0].period_ns' "$DESIGN")
MODELS="tests/models/fakeram7_256x32.v tests/models/fakeram_256x128.v tests/models/ICGx2_ASAP7_75t_L.v"
if [ -z "$RTL_FILES" ] || [ -z "$TB_FILES" ] || [ -z "$DEFINES" ]; then
  echo "mutants: $DESIGN lists no files or defines"
  exit 1
fi

# The runs that hold the cases of RESTORE_DIS and the AXI4-Lite transfers around resets and ECC,
# with the design description's seeds
mapfile -t RUNS < <(jq -r '.bench.plusargs[]' "$DESIGN" |
  grep -E '^\+test=(cases|ecc|reset_core|reset_axi|reset_both|random)( |$)')
if [ "${#RUNS[@]}" -ne 6 ]; then
  echo "mutants: found ${#RUNS[@]} of the 6 runs in $DESIGN"
  exit 1
fi

# The unmutated copy first, then every mutant; the bad case holds the mutant that changes nothing
if [ "$BAD" -eq 1 ]; then
  VARIANTS=(restore_dis_no_change)
else
  VARIANTS=(unmutated)
  for patch_file in tests/mutants/"$SET"_*.patch; do
    [ -f "$patch_file" ] || continue
    name=$(basename "$patch_file" .patch)
    if [ "$name" != restore_dis_no_change ]; then VARIANTS+=("$name"); fi
  done
fi

rm -rf "$OUT"
mkdir -p "$OUT"
if [ "${#VARIANTS[@]}" -lt 2 ] && [ "$BAD" -eq 0 ]; then
  echo "mutants: no mutant of the $SET set in tests/mutants"
  exit 1
fi
echo "mutants: ${#VARIANTS[@]} variants, ${#RUNS[@]} runs each, $JOBS at a time, in $OUT"

# Copy, mutate, build and run one variant; its verdict goes to its own file
variant() {
  local name=$1
  local dir=$OUT/$name
  local start=$SECONDS
  local failed=""
  mkdir -p "$dir/src"

  # copy the sources and apply the mutant
  for file in $RTL_FILES $TB_FILES $MODELS; do
    mkdir -p "$dir/src/$(dirname "$file")"
    cp "$file" "$dir/src/$file"
  done
  if [ "$name" != unmutated ]; then
    if ! patch -s -p1 -d "$dir/src" < "tests/mutants/$name.patch" > "$dir/patch.log" 2>&1; then
      echo "mutants: $name: the patch does not apply"
      echo "error" > "$dir/verdict"
      return
    fi
  fi

  # build the bench
  echo "mutants: $name: building"
  (
    cd "$dir/src" &&
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir ../obj --cc --main --exe --prefix Vbench \
      --top-module "$TB_TOP" -o bench --x-initial unique --x-assign unique --output-groups 3 \
      --output-split-cfuncs 1000 $DEFINES $MODELS $RTL_FILES $TB_FILES
  ) > "$dir/verilate.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "mutants: $name: Verilator failed, see $dir/verilate.log"
    echo "error" > "$dir/verdict"
    return
  fi

  # Compile the bench's long initial process, the largest generated file, without optimization,
  # which takes the compiler over an hour otherwise. It must stand in the fast list as a file of
  # its own, not inside a group, or it would be linked twice.
  local largest
  largest=$(ls -S "$dir"/obj/Vbench_*.cpp | grep -v -e '__Slow\.cpp$' -e '_vm_classes_' | head -n 1)
  largest=$(basename "$largest" .cpp)
  if [ -z "$largest" ] || ! grep -q "^  $largest \\\\\$" "$dir/obj/Vbench_classes.mk" ||
     grep -q "^#include \"$largest.cpp\"\$" "$dir"/obj/Vbench_vm_classes_*.cpp; then
    echo "mutants: $name: the largest file ${largest:-(none)} is not a class file of its own"
    echo "error" > "$dir/verdict"
    return
  fi
  sed -i "/^  $largest \\\\\$/d" "$dir/obj/Vbench_classes.mk"
  echo "VM_CLASSES_SLOW += $largest" >> "$dir/obj/Vbench_classes.mk"
  echo "mutants: $name: $largest compiled without optimization"
  if ! make -s -C "$dir/obj" -f Vbench.mk -j 1 OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0 > "$dir/make.log" 2>&1; then
    echo "mutants: $name: the compiler failed, see $dir/make.log"
    echo "error" > "$dir/verdict"
    return
  fi
  echo "mutants: $name: built in $((SECONDS - start)) s"

  # run the bench
  mkdir -p "$dir/runs"
  for args in "${RUNS[@]}"; do
    local label
    label=$(echo "$args" | cut -d' ' -f1 | sed 's/^+//')
    # shellcheck disable=SC2086
    timeout 600 "$dir/obj/bench" +verilator+seed+1 $args +period_ns="$PERIOD" > "$dir/runs/$label.log" 2>&1
    local status=$?
    # The simulator's own closing lines begin with "- "
    if [ $status -eq 0 ] && ! grep -q "BENCH FAIL" "$dir/runs/$label.log" &&
       [ "$(grep -v '^- ' "$dir/runs/$label.log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ]; then
      echo "mutants: $name: $label passes"
    else
      echo "mutants: $name: $label FAILS ($(grep -c '^ERROR' "$dir/runs/$label.log") errors, exit $status)"
      failed="$failed $label"
    fi
  done
  echo "${failed# }" > "$dir/failed"
  if [ -z "$failed" ]; then echo "pass" > "$dir/verdict"; else echo "fail" > "$dir/verdict"; fi
  echo "mutants: $name: done in $((SECONDS - start)) s"
}

for name in "${VARIANTS[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do wait -n; done
  variant "$name" &
done
wait

# Judge: the unmutated copy passes every run, and every mutant fails one
ok=1
printf 'mutants: %-28s %-9s %s\n' variant verdict "failing runs"
for name in "${VARIANTS[@]}"; do
  verdict=$(cat "$OUT/$name/verdict" 2>/dev/null || echo error)
  failing=$(cat "$OUT/$name/failed" 2>/dev/null || echo "")
  if [ "$verdict" = error ]; then
    result=ERROR
    ok=0
  elif [ "$name" = unmutated ]; then
    if [ "$verdict" = pass ]; then result=PASSED; else result=FAILED; ok=0; fi
  elif [ "$verdict" = fail ]; then
    result=KILLED
  else
    result=SURVIVED
    ok=0
  fi
  printf 'mutants: %-28s %-9s %s\n' "$name" "$result" "${failing:--}"
done
if [ $ok -eq 1 ]; then
  echo "mutants: PASS"
  exit 0
fi
echo "mutants: FAIL"
exit 1
