#!/usr/bin/env bash
# Ingress unit tests with Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/ingress
build=${BUILD_DIR:-$root/build/ingress/unit}
mkdir -p "$build"

# Build the testbench once
echo "== build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ingress_tb --Mdir "$build/obj" -o ingress_tb \
  "$here/cell_models.sv" "$root/rtl/clock_gate.sv" "$root/rtl/clock_mux.sv" \
  "$root/rtl/reset_sync.sv" "$root/rtl/sync_2ff.sv" "$root/rtl/ingress.sv" \
  "$here/ingress_tb.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }
bench=$build/obj/ingress_tb

passed=0
failed=0

# Run one case that must pass
expect_pass() {
  local name=$1
  shift
  if "$bench" "$@" > "$build/$name.log" 2>&1; then
    grep -E '^\[|PASS' "$build/$name.log" | sed "s/^/  /" | tail -n 12
    echo "ok   $name"
    passed=$((passed + 1))
  else
    tail -n 25 "$build/$name.log"
    echo "FAIL $name"
    failed=$((failed + 1))
  fi
}

# Run one case with an injected fault that the checks must catch
expect_fail() {
  local name=$1
  shift
  if "$bench" "$@" > "$build/$name.log" 2>&1; then
    echo "FAIL $name: injected fault not detected"
    failed=$((failed + 1))
  else
    grep -m 1 '^ERROR' "$build/$name.log" | sed "s/^/  /" || true
    echo "ok   $name (fault detected)"
    passed=$((passed + 1))
  fi
}

seeds=${SEEDS:-"1 2 3 4"}
for seed in $seeds; do
  phase=$(( (seed * 3719) % 12500 ))
  for test in stream tlast accept reset; do
    expect_pass "$test-$seed" +test=$test +seed=$seed +desp_phase=$phase
  done
done
expect_pass testmode-1 +test=testmode +seed=1

# Other clock ratios
expect_pass reset-ratio-equal +test=reset +seed=11 +desp_period=7142 +desp_phase=1234
expect_pass reset-ratio-slow +test=reset +seed=12 +desp_period=31250 +desp_phase=777
expect_pass stream-ratio-fast +test=stream +seed=13 +desp_period=5000 +desp_phase=333

# The checks themselves
expect_fail inject-read-empty +test=stream +seed=5 +inject=read_empty
expect_fail inject-flush +test=stream +seed=6 +inject=flush
expect_fail inject-tready +test=reset +seed=7 +inject=tready
expect_fail inject-hold +test=reset +seed=8 +inject=hold

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
