#!/usr/bin/env bash
# Resolver unit tests with Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/resolver
build=${BUILD_DIR:-$root/build/resolver/unit}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=$root/rtl
mkdir -p "$build"

arithmetic=(
  "$rtl/resolver_adder.sv" "$rtl/resolver_csa.sv" "$rtl/resolver_mac.sv"
  "$rtl/resolver_multiplier.sv" "$rtl/resolver_divider.sv" "$rtl/resolver_smoother.sv"
)
resolver=(
  "$rtl/modbury_pkg.sv" "$here/cell_models.sv"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$rtl/clock_gate.sv" "$rtl/sram_1p_256x64.sv" "$rtl/sram_1p_256x32.sv"
  "${arithmetic[@]}" "$rtl/resolver.sv"
)

passed=0
failed=0

# Make the vectors from the reference model
echo "== vectors"
python3 "$here/arith_vectors.py" "$build/vectors"
python3 "$here/resolver_vectors.py" "$build/vectors" | sed "s/^/  /"

# Build one bench: name, top, extra options, then sources
build_bench() {
  local name=$1 top=$2 options=$3
  shift 3
  echo "== build $name"
  # shellcheck disable=SC2086
  verilator --binary --timing -j 4 -Wno-fatal +define+FUNCTIONAL $options \
    --top-module "$top" --Mdir "$build/$name" -o "$name" "$@" > "$build/$name.build.log" 2>&1 \
    || { tail -n 30 "$build/$name.build.log"; echo "0 passed, 1 failed"; exit 1; }
}

# Run a case that must pass
expect_pass() {
  local name=$1 bench=$2
  shift 2
  if "$build/$bench/$bench" +vectors="$build/vectors" "$@" > "$build/$name.log" 2>&1 \
      && grep -q "^BENCH PASS" "$build/$name.log"; then
    grep -E '^\[' "$build/$name.log" | sed "s/^/  /"
    echo "ok   $name"
    passed=$((passed + 1))
  else
    tail -n 25 "$build/$name.log"
    echo "FAIL $name"
    failed=$((failed + 1))
  fi
}

# Run a case with an injected fault that the checks must catch
expect_fail() {
  local name=$1 bench=$2
  shift 2
  if "$build/$bench/$bench" +vectors="$build/vectors" "$@" > "$build/$name.log" 2>&1 \
      && grep -q "^BENCH FAIL" "$build/$name.log" && ! grep -q "^BENCH PASS" "$build/$name.log"; then
    echo "ok   $name (fault caught)"
    passed=$((passed + 1))
  else
    tail -n 10 "$build/$name.log"
    echo "FAIL $name (fault missed)"
    failed=$((failed + 1))
  fi
}

build_bench arith arith_tb "" "${arithmetic[@]}" "$here/arith_tb.sv"
build_bench resolver1 resolver_tb "-GMACS=1" "${resolver[@]}" "$here/resolver_tb.sv"
build_bench resolver2 resolver_tb "-GMACS=2" "${resolver[@]}" "$here/resolver_tb.sv"

expect_pass arith arith
expect_fail arith_fault arith +fault=1
expect_pass sweeps_macs1 resolver1
expect_fail sweeps_fault resolver1 +fault=300
expect_pass sweeps_macs2 resolver2

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
