#!/bin/bash
set -uo pipefail

fail() {
  echo "$1"
  echo "COMMIT CUT FAIL"
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
[[ $# -ge 1 && -f $1 ]] || fail "no netlist ${1:-given}"
netlist=$(realpath "$1")
out=${2:-$root/build/commit_cut}
spef=${3:-}
read -r first last step <<< "${COMMIT_CUT_OFFSETS:-0.1 4.0 0.1}"
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out/griffon_bre.sdf" "$out/delays.sdf" "$out/netlist.v" "$out/set_taps.vh" "$out/sg13g2_stdcell_sim.v" "$out/commit_cut.vvp" "$out/run.log"
[[ -z $spef || -f $spef ]] || fail "no parasitics $spef"

# DELAYS
# Cell and wire delays of the slow corner, from the parasitics when they are given
libs=(
  "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
)
{
  for lib in "${libs[@]}"; do echo "read_liberty $lib"; done
  echo "read_verilog $netlist"
  echo "link_design griffon_bre"
  [[ -n $spef ]] && echo "read_spef $spef"
  echo "write_sdf -no_timestamp -digits 4 $out/griffon_bre.sdf"
} > "$out/sdf.tcl"
sta -no_splash -exit "$out/sdf.tcl" > "$out/sdf.log" 2>&1 || { tail "$out/sdf.log"; fail "sta failed"; }
[[ -s $out/griffon_bre.sdf ]] || fail "sta wrote no SDF"

# NETLIST, DELAYS AND TAPS
python3 "$root/tests/resets/prepare.py" "$netlist" "$out/griffon_bre.sdf" "$out" || fail "cannot prepare the netlist"

# CELL MODELS
# Timing checks are not simulated, so the delayed copies of the inputs are joined to the inputs.
# The storage primitives become models that start at 0. With the kit's tables a flop whose clock or
# data is still unknown at the start turns unknown, and the handshake registers without reset
# would then hold X for ever, since the gates propagate it where the RTL's if statements do not.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sed -e 's/delayed_//g' -e 's/\bihp_\(dff_r\|dff_sr_1\|latch\|latch_r\) (/sim_\1 storage (/' "$cells/sg13g2_stdcell.v" \
  > "$out/sg13g2_stdcell_sim.v" || fail "cannot write cell models"
! grep -qE '^\s*ihp_(dff|latch)' "$out/sg13g2_stdcell_sim.v" || fail "a storage primitive of the cell models has no start value"

# SIMULATION
iverilog -g2012 -gspecify -o "$out/commit_cut.vvp" -s griffon_bre_commit_cut_tb -I "$out" \
  "$out/netlist.v" \
  "$root/tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$root/tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$root/tb/models/bre_sram_model.v" \
  "$cells/sg13g2_udp.v" "$out/sg13g2_stdcell_sim.v" "$root/tests/resets/sim_cells.v" \
  "$root/tests/resets/griffon_bre_commit_cut_tb.sv" > "$out/compile.log" 2>&1 \
  || { grep -v sorry "$out/compile.log" | tail -20; fail "compile failed"; }
vvp -n "$out/commit_cut.vvp" "+sdf=$out/delays.sdf" "+first=$first" "+last=$last" "+step=$step" \
  > "$out/run.log" 2>&1 || { tail "$out/run.log"; fail "simulator failed"; }
grep -E '^(trial|ERROR|[0-9]+ trials)' "$out/run.log"

# VERDICT
grep -q 'SDF ERROR\|Unable to open\|NULL handle' "$out/run.log" && fail "the SDF was not applied in full"
grep -qx "COMMIT CUT PASS" "$out/run.log" || fail "$(grep -c '^ERROR' "$out/run.log") errors"
echo "COMMIT CUT PASS"
