#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/xprop}
mkdir -p "$out"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mapfile -t sources < <(python3 -c "import json,sys; print('\n'.join(json.load(open('$root/design.json'))['files']))")

iverilog -g2012 -DFUNCTIONAL -o "$out/xprop.vvp" \
  -s griffon_bre_xprop_tb \
  "${sources[@]/#/$root/}" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$root/tests/xprop/griffon_bre_xprop_tb.sv" 2>&1 | tee "$out/compile.log"

vvp -n "$out/xprop.vvp" | tee "$out/run.log"
grep -qx "XPROP PASS" "$out/run.log"
! grep -q "XPROP FAIL" "$out/run.log"
