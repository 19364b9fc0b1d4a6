#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run its tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tb/bench}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
seed=${SEED:-7}
mkdir -p "$build"

macros=(
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# RTL with the package first
rtl=("$root/rtl/modbury_pkg.sv")
for file in "$root"/rtl/*.sv; do
  [ "$(basename "$file")" = modbury_pkg.sv ] || rtl+=("$file")
done

# Build with unknown values made random, so that each run starts from an
# arbitrary power-up state
echo "== build"
start=$(date +%s.%N)
if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
    --x-assign unique --x-initial unique +define+FUNCTIONAL \
    --top-module modbury_sst_tb --Mdir "$build/obj" -o modbury_sst_tb \
    "${macros[@]}" "$root/tests/bench/cells.sv" "${rtl[@]}" "$root/tb/modbury_sst_tb.sv" \
    > "$build/build.log" 2>&1; then
  grep -E '^%Error' "$build/build.log" | head -20
  echo "BUILD FAIL"
  exit 1
fi
own=$(grep -cE '^%Warning.*tb/modbury_sst_tb.sv' "$build/build.log" || true)
printf 'built in %.1f s, %s bench warnings\n' "$(echo "$(date +%s.%N) - $start" | bc)" "$own"

# Run each test from the repository root, as the sign-off does
tests=${*:-"acquisition tracking recovery idle config modes bist backpressure stream resets link_reset scan_mode"}
failed=0
total=0
cd "$root"
for test in $tests; do
  log=$build/$test.log
  start=$(date +%s.%N)
  timeout 300 "$build/obj/modbury_sst_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    +test="$test" +period_ns=7.142 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|^%Error|Assertion failed' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s %-13s %6.2f s\n' "$verdict" "$test" "$seconds"
  grep -E '^FIGURE' "$log" | sed 's/^/     /' || true
  [ "$verdict" = PASS ] || grep -E 'BENCH FAIL|^%Error' "$log" | head -5 | sed 's/^/     /'
done
printf 'total %.2f s, %d failed\n' "$total" "$failed"
[ "$failed" -eq 0 ]
