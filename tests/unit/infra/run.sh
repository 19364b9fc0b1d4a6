#!/usr/bin/env bash
# Run the infrastructure unit tests with Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/infra/unit}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
here=$root/tests/unit/infra
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"

macros=(
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
wrappers=(
  "$rtl/sram_2p_256x32.sv"
  "$rtl/sram_1p_64x64.sv"
  "$rtl/sram_1p_256x64.sv"
  "$rtl/sram_1p_256x32.sv"
)

# Build and run one test: name, top module, then sources
run_test() {
  local name=$1 top=$2
  shift 2
  echo "== $name"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps +define+FUNCTIONAL \
    --top-module "$top" --Mdir "$build/$name" -o "$name" "$@" > "$build/$name.build.log" 2>&1 \
    || { cat "$build/$name.build.log"; echo "BUILD FAIL $name"; return 1; }
  "$build/$name/$name" | tee "$build/$name.log"
  grep -q "^BENCH PASS" "$build/$name.log"
}

tests=${*:-"primitives wrapper mbist config egress"}
status=0
for test in $tests; do
  case $test in
    primitives)
      run_test primitives primitives_tb "$here/cell_models.sv" "$rtl/clock_gate.sv" \
        "$rtl/clock_mux.sv" "$rtl/reset_sync.sv" "$rtl/sync_2ff.sv" \
        "$rtl/bus_pipeline.sv" "$here/primitives_tb.sv" || status=1 ;;
    wrapper)
      run_test wrapper wrapper_tb "${macros[@]}" "${wrappers[@]}" "$here/wrapper_tb.sv" || status=1 ;;
    mbist)
      run_test mbist mbist_tb "$here/cell_models.sv" "$rtl/clock_gate.sv" "${macros[@]}" \
        "${wrappers[@]}" "$rtl/mbist.sv" "$here/mbist_tb.sv" || status=1 ;;
    config)
      run_test config config_tb "$here/cell_models.sv" "$rtl/clock_gate.sv" "$rtl/modbury_pkg.sv" "$rtl/config_regs.sv" \
        "$here/config_tb.sv" || status=1 ;;
    egress)
      run_test egress egress_tb "$here/cell_models.sv" "$rtl/clock_gate.sv" \
        "$rtl/modbury_pkg.sv" "$rtl/egress.sv" "$here/egress_tb.sv" || status=1 ;;
    *)
      echo "unknown test $test"; status=1 ;;
  esac
done

if [ $status -eq 0 ]; then echo "ALL PASS"; else echo "SOME FAILED"; fi
exit $status
