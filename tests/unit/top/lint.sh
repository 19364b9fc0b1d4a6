#!/usr/bin/env bash
# Elaborate modbury_sst in Verilator and Yosys for two and three lanes
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/top/lint}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$build"

sram_models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
sram_libs=(
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
)

# RTL in dependency order, package first
rtl=()
for file in "$root"/rtl/*.sv; do
  case $(basename "$file") in
    modbury_pkg.sv) ;;
    *) rtl+=("$file") ;;
  esac
done

passed=0
failed=0

for lanes in 2 3; do
  dir=$build/lanes$lanes
  mkdir -p "$dir"
  sed -E "s/(parameter int LANES = )[0-9]+;/\1$lanes;/" "$root/rtl/modbury_pkg.sv" > "$dir/modbury_pkg.sv"
  grep -q "LANES = $lanes;" "$dir/modbury_pkg.sv" || { echo "cannot set LANES = $lanes"; exit 1; }

  echo "== Verilator lint, LANES = $lanes"
  if verilator --lint-only -Wall -Wno-fatal +define+FUNCTIONAL --top-module modbury_sst \
      "$dir/modbury_pkg.sv" "$root/tests/unit/ingress/cell_models.sv" "${sram_models[@]}" "${rtl[@]}" \
      > "$dir/verilator.log" 2>&1; then
    # Warnings from the kit models are not ours to fix
    own=$(grep -E '^%Warning' "$dir/verilator.log" | grep -v "$kit" | grep -v cell_models.sv || true)
    if [ -n "$own" ]; then
      echo "$own" | grep -E 'modbury_sst.sv|ingress.sv' | sed 's/^/  /' || true
      echo "$own" | sed -E 's/^%Warning-[A-Z]+: ([^:]+):.*/\1/' | sort | uniq -c \
        | sed 's/^/  warnings: /'
    fi
    echo "ok   verilator-lanes$lanes"
    passed=$((passed + 1))
  else
    grep -E '^%Error' "$dir/verilator.log" | head -20
    echo "FAIL verilator-lanes$lanes"
    failed=$((failed + 1))
  fi

  echo "== Yosys read_slang, LANES = $lanes"
  {
    echo "read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    for lib in "${sram_libs[@]}"; do echo "read_liberty -lib $lib"; done
    echo "read_slang --top modbury_sst $dir/modbury_pkg.sv ${rtl[*]}"
    echo "hierarchy -check -top modbury_sst"
    echo "stat"
  } > "$dir/elaborate.ys"
  if yosys -q -l "$dir/yosys.log" -s "$dir/elaborate.ys" > /dev/null 2>&1; then
    grep -E "^\s+[0-9]+ .*(cells|sg13g2_slgcp_1|RM_IHPSG13)" "$dir/yosys.log" | tail -n 8 | sed 's/^/  /' || true
    echo "ok   yosys-lanes$lanes"
    passed=$((passed + 1))
  else
    grep -iE "error" "$dir/yosys.log" | head -20
    echo "FAIL yosys-lanes$lanes"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
