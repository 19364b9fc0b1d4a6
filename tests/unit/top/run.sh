#!/usr/bin/env bash
# Top-level smoke test with Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/top/smoke}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

rtl=("$root/rtl/modbury_pkg.sv")
for file in "$root"/rtl/*.sv; do
  [ "$(basename "$file")" = modbury_pkg.sv ] || rtl+=("$file")
done

echo "== build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --top-module smoke_tb --Mdir "$build/obj" -o smoke_tb \
  "$root/tests/unit/ingress/cell_models.sv" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "${rtl[@]}" "$root/tests/unit/top/smoke_tb.sv" > "$build/build.log" 2>&1 \
  || { grep -E '^%Error' "$build/build.log" | head -20; echo "0 passed, 1 failed"; exit 1; }

echo "== smoke"
if "$build/obj/smoke_tb" 2>&1 | tee "$build/smoke.log" | grep -E '^\[smoke\]|^ERROR|PASS|FAIL'; then :; fi
if grep -q '^smoke_tb: PASS' "$build/smoke.log"; then
  echo "1 passed, 0 failed"
else
  echo "0 passed, 1 failed"
  exit 1
fi
