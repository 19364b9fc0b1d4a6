#!/usr/bin/env bash
# Workload power of a stage database at the placement estimate: a trial probe
#
# Not a check: make check-power-ratios on the extracted layout is the check.
# Writes the stage's netlist and placement-estimate parasitics (typical
# corner), then runs scripts/power_estimate.sh and
# scripts/physical/power_ratios.py on them. On clean18's tree stage it read
# 86.920 mW in acquisition and 80.8% tracking, where clean17's extracted
# final layout read 87.644 mW and 80.8%.
#
#   scripts/trials/power_at_stage.sh <stage.odb> <folder>
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
odb=$(realpath "${1:?stage database}")
out=$(realpath -m "${2:?output folder}")
mkdir -p "$out"
cd "$root"
ODB=$odb OUT=$out openroad -no_init -no_splash -exit -threads 2 scripts/trials/netlist_at_stage.tcl \
  > "$out/netlist.log" 2>&1 || { tail -5 "$out/netlist.log"; echo "POWER TRIAL FAIL: netlist"; exit 1; }
NETLIST=$out/netlist.v SPEF=$out/netlist.spef POWER_DIR=$out/power scripts/power_estimate.sh
python3 scripts/physical/power_ratios.py "$out/power" || true
