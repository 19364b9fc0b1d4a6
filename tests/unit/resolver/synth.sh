#!/usr/bin/env bash
# Synthesize the resolver alone and check its flop-to-flop timing
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/resolver/synth}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
steering=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
power=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
margin=${MARGIN:-1.2}
mkdir -p "$out"
cd "$root"

# Plain mapping counts the cells; the buffered one, with the flow's ABC
# script, gives paths that are not dominated by unbuffered fanout
write_synth() {
  local macs=$1 kind=$2 map
  if [ "$kind" = plain ]; then
    map="abc -liberty $cells"
  else
    printf 'set_driving_cell sg13g2_buf_4\nset_load 6\n' > "$out/abc.constr"
    map="abc -D 7142 -liberty $cells -dont_use sg13g2_slgcp_1 -dont_use sg13g2_lgcp_1 -constr $out/abc.constr -script {+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c}"
  fi
  cat > "$out/$kind$macs.tcl" <<TCL
yosys -import
read_liberty -lib $cells
read_liberty -lib $steering
read_liberty -lib $power
read_slang --top resolver -G MACS=$macs rtl/modbury_pkg.sv rtl/clock_gate.sv rtl/sram_1p_256x64.sv rtl/sram_1p_256x32.sv rtl/resolver_adder.sv rtl/resolver_csa.sv rtl/resolver_mac.sv rtl/resolver_multiplier.sv rtl/resolver_divider.sv rtl/resolver_smoother.sv rtl/resolver.sv
synth -top resolver -flatten
splitnets
yosys rename -wire -suffix _reg {t:\$_*DFF*}
dfflibmap -liberty $cells
$map
opt_clean -purge
tee -o $out/$kind$macs.stat stat -liberty $cells
write_verilog -noattr $out/$kind$macs.v
TCL
}

cat > "$out/sta.tcl" <<TCL
read_liberty $cells
read_liberty $steering
read_liberty $power
read_verilog \$::env(NETLIST)
link_design resolver
create_clock -name clk -period 7.142 [get_ports clk]
set flops [get_cells -filter "ref_name =~ sg13g2_dfrbpq*"]
set flop_clocks [get_pins -of_objects \$flops -filter "name == CLK"]
set flop_data [get_pins -of_objects \$flops -filter "name == D"]
report_checks -path_delay max -from \$flop_clocks -to \$flop_data -fields {fanout} -digits 2
TCL

status=0
for macs in 1 2; do
  for kind in plain buffered; do
    echo "== synthesize MACS = $macs, $kind mapping"
    write_synth $macs $kind
    yosys -q -c "$out/$kind$macs.tcl" > "$out/$kind$macs.log" 2>&1 \
      || { tail -n 20 "$out/$kind$macs.log"; echo "synthesis failed"; exit 1; }
    echo "  cells $(awk '/cells$/ {print $1; exit}' "$out/$kind$macs.stat"), flops $(awk '/sg13g2_dfrbpq_1/ {print $1; exit}' "$out/$kind$macs.stat")"
  done
  NETLIST=$out/buffered$macs.v sta -no_splash -exit "$out/sta.tcl" > "$out/sta$macs.rpt" 2>&1
  slack=$(awk '/slack/ {print $1; exit}' "$out/sta$macs.rpt")
  if [ -z "$slack" ]; then
    echo "  no timing report"; status=1; continue
  fi
  echo "  worst flop-to-flop slack $slack ns: $(grep -m1 Startpoint "$out/sta$macs.rpt" | cut -d' ' -f2) to $(grep -m1 Endpoint "$out/sta$macs.rpt" | cut -d' ' -f2)"
  if awk -v s="$slack" -v m="$margin" 'BEGIN {exit !(s < m)}'; then
    echo "  FAIL: below the $margin ns margin"; status=1
  else
    echo "  ok: at least $margin ns of margin"
  fi
done
exit $status
