#!/bin/bash
set -uo pipefail

fail() {
  echo "$1"
  echo "SCAN FAIL"
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
[[ $# -ge 1 && -f $1 ]] || fail "no netlist ${1:-given}"
netlist=$(realpath "$1")
out=${2:-$root/build/scan}
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out/lengths.args" "$out/scan.vvp" "$out/run.log"

# CHAINS IN THE NETLIST
python3 "$root/tests/scan/chains.py" "$netlist" "$out/lengths.args" > "$out/chains.log"
traced=$?
grep -v ' flops$' "$out/chains.log"
[[ -s $out/lengths.args ]] || fail "chain trace gave no lengths"

# CELL MODELS
# The flops' Q gets a 10 ps delay because with zero-delay models a flop late in the
# clock tree's event order would capture the new Q of its neighbour.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sed 's/^\(\s*\)buf (Q\(_N\)\?, /\1buf #0.01 (Q\2, /' "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_q_delay.v" \
  || fail "cannot write cell models"
grep -q 'buf #0.01 (Q, ' "$out/sg13g2_stdcell_q_delay.v" || fail "no flop output found in the cell models"

# SIMULATION
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
iverilog -g2012 -DFUNCTIONAL -o "$out/scan.vvp" -s griffon_bre_scan_tb \
  "$netlist" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$out/sg13g2_stdcell_q_delay.v" \
  "$root/tests/scan/griffon_bre_scan_tb.sv" > "$out/compile.log" 2>&1 || { grep -v sorry "$out/compile.log" | tail -20; fail "compile failed"; }

vvp -n "$out/scan.vvp" $(cat "$out/lengths.args") > "$out/run.log" 2>&1 || { tail "$out/run.log"; fail "simulator failed"; }
grep '^chain ' "$out/run.log"

# VERDICT
passed=$(grep -E '^chain ([0-9]|1[0-5]) (clk|ctl_clk) length [0-9]+ PASS$' "$out/run.log" | cut -d' ' -f2 | sort -u | wc -l)
[[ $passed -eq 16 ]] || fail "$passed of 16 chains passed the shift"
[[ $traced -eq 0 ]] || fail "netlist chains are broken"
echo "SCAN PASS"
