#!/usr/bin/env bash
# Covariance unit test with Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/covariance
build=${BUILD_DIR:-$root/build/covariance/unit}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
lanes=${LANES:-2}
mkdir -p "$build"

# Make the vectors from the reference model
echo "== vectors"
python3 "$here/make_vectors.py" --out "$build/vectors" --seed "${SEED:-1}"

# Build the testbench once
echo "== build, LANES = $lanes"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  -GLANES="$lanes" --top-module covariance_tb --Mdir "$build/obj$lanes" -o covariance_tb \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$here/cell_models.sv" \
  "$root/rtl/modbury_pkg.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/sram_2p_256x32.sv" \
  "$root/rtl/cov_lane.sv" \
  "$root/rtl/covariance.sv" \
  "$here/covariance_tb.sv" > "$build/build$lanes.log" 2>&1 \
  || { cat "$build/build$lanes.log"; echo "BUILD FAIL"; exit 1; }
bench=$build/obj$lanes/covariance_tb

passed=0
failed=0

# Run the clean case, which must pass
echo "== clean"
if "$bench" +vectors="$build/vectors" +verilator+seed+"${SEED:-1}" > "$build/clean$lanes.log" 2>&1 \
  && grep -q "^BENCH PASS" "$build/clean$lanes.log"; then
  sed "s/^/  /" "$build/clean$lanes.log"
  echo "ok   clean"
  passed=$((passed + 1))
else
  tail -n 30 "$build/clean$lanes.log"
  echo "FAIL clean"
  failed=$((failed + 1))
fi

# Run each injected fault, which the checks must catch
for fault in entry dmax latency grants throughput block_end; do
  log=$build/$fault$lanes.log
  "$bench" +vectors="$build/vectors" +verilator+seed+"${SEED:-1}" +corrupt="$fault" > "$log" 2>&1 || true
  if grep -q "^BENCH FAIL" "$log"; then
    echo "ok   $fault caught: $(grep -m1 ERROR "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL $fault not caught"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
