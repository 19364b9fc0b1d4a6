#!/usr/bin/env bash
# Tracker and reciprocal unit tests with Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/tracker
build=${BUILD_DIR:-$root/build/tracker/unit}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
lanes_list=${LANES:-"2 3"}
mkdir -p "$build"

passed=0
failed=0

# Run one bench: name, binary, expected verdict, then arguments
check() {
  local name=$1 bench=$2 verdict=$3
  shift 3
  local log=$build/$name.log
  "$bench" "$@" > "$log" 2>&1 || true
  if grep -q "^BENCH $verdict" "$log"; then
    if [ "$verdict" = PASS ]; then sed "s/^/  /" "$log" | grep -v -e "^  - " -e "Verilog \$finish"; fi
    echo "ok   $name"
    passed=$((passed + 1))
  else
    tail -n 30 "$log"
    echo "FAIL $name (expected BENCH $verdict)"
    failed=$((failed + 1))
  fi
}

echo "== vectors"
for lanes in $lanes_list; do
  python3 "$here/make_vectors.py" --out "$build/vectors" --seed "${SEED:-1}" --lanes "$lanes"
done

echo "== build reciprocal"
verilator --binary --timing -j 4 -Wall --top-module reciprocal_tb --Mdir "$build/obj_reciprocal" \
  -o reciprocal_tb "$root/rtl/reciprocal.sv" "$here/reciprocal_tb.sv" > "$build/build_reciprocal.log" 2>&1 \
  || { cat "$build/build_reciprocal.log"; echo "BUILD FAIL reciprocal"; exit 1; }
check reciprocal "$build/obj_reciprocal/reciprocal_tb" PASS +vectors="$build/vectors"
check reciprocal_corrupt "$build/obj_reciprocal/reciprocal_tb" FAIL +vectors="$build/vectors" +corrupt=result

for lanes in $lanes_list; do
  echo "== build tracker, LANES = $lanes"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL -GLANES="$lanes" \
    --top-module tracker_tb --Mdir "$build/obj_tracker$lanes" -o tracker_tb \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$here/cell_models.sv" \
    "$root/rtl/modbury_pkg.sv" \
    "$root/rtl/clock_gate.sv" \
    "$root/rtl/sram_1p_64x64.sv" \
    "$root/rtl/reciprocal.sv" \
    "$root/rtl/tracker.sv" \
    "$here/tracker_tb.sv" > "$build/build_tracker$lanes.log" 2>&1 \
    || { cat "$build/build_tracker$lanes.log"; echo "BUILD FAIL tracker"; exit 1; }
  bench=$build/obj_tracker$lanes/tracker_tb
  check "tracker$lanes" "$bench" PASS +vectors="$build/vectors"

  # Each injected fault must be caught
  for fault in entry dmax; do
    check "tracker${lanes}_$fault" "$bench" FAIL +vectors="$build/vectors" +corrupt="$fault"
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
