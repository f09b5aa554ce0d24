#!/bin/bash
# Gate-level reset cuts in Icarus with the netlist's slow-corner cell delays.
#   run.sh commit|snapshot NETLIST [OUT [SPEF]]
# commit:   ctl_rst_n falls before the ctl_clk edge of a commit write (griffon_bre_commit_cut_tb.sv)
# snapshot: rst_n falls before the clk edge at which the snapshot's held copy loads (griffon_bre_snapshot_cut_tb.sv)
# CUT_OFFSETS="first last step" gives the offsets before the edge in ns.
set -uo pipefail

cut=${1:-}
case $cut in
  commit) label="COMMIT CUT"; offsets="0.1 4.0 0.1" ;;
  snapshot) label="SNAPSHOT CUT"; offsets="0.0 3.0 0.05" ;;
  *) echo "usage: run.sh commit|snapshot NETLIST [OUT [SPEF]]"; echo "RESET CUT FAIL"; exit 1 ;;
esac
shift

fail() {
  echo "$1"
  echo "$label FAIL"
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
[[ $# -ge 1 && -f $1 ]] || fail "no netlist ${1:-given}"
netlist=$(realpath "$1")
out=${2:-$root/build/${cut}_cut}
spef=${3:-}
read -r first last step <<< "${CUT_OFFSETS:-$offsets}"
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out/griffon_bre.sdf" "$out/delays.sdf" "$out/netlist.v" "$out/set_taps.vh" "$out/snap_taps.vh" \
  "$out/sg13g2_stdcell_sim.v" "$out/cut.vvp" "$out"/run*.log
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
iverilog -g2012 -gspecify -o "$out/cut.vvp" -s griffon_bre_${cut}_cut_tb -I "$out" \
  "$out/netlist.v" \
  "$root/tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$root/tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$root/tb/models/bre_sram_model.v" \
  "$cells/sg13g2_udp.v" "$out/sg13g2_stdcell_sim.v" "$root/tests/resets/sim_cells.v" \
  "$root/tests/resets/griffon_bre_${cut}_cut_tb.sv" > "$out/compile.log" 2>&1 \
  || { grep -v sorry "$out/compile.log" | tail -20; fail "compile failed"; }
# The offsets are dealt out to CUT_JOBS simulations side by side (default 1), each of which reads the
# SDF itself: job j takes first + j*step, then every CUT_JOBS-th offset.
jobs=${CUT_JOBS:-1}
[[ $jobs =~ ^[1-9][0-9]*$ ]] || fail "CUT_JOBS is $jobs, not a count"
# The simulations take the last offset half a step up, so that rounding cannot drop or add one
last_bound=$(python3 -c "print(round($last + $step / 2, 6))")
pids=()
for ((job = 0; job < jobs; job++)); do
  job_first=$(python3 -c "print(round($first + $job * $step, 6))")
  job_step=$(python3 -c "print(round($step * $jobs, 6))")
  if python3 -c "import sys; sys.exit(0 if $job_first <= $last_bound else 1)"; then
    stdbuf -oL vvp -n "$out/cut.vvp" "+sdf=$out/delays.sdf" "+first=$job_first" "+last=$last_bound" "+step=$job_step" \
      > "$out/run_$job.log" 2>&1 &
    pids+=($!)
  fi
done
status=0
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
cat "$out"/run_*.log > "$out/run.log"
[[ $status = 0 ]] || { tail "$out/run.log"; fail "simulator failed"; }
grep -E '^(trial|ERROR|[0-9]+ trials)' "$out/run.log"

# VERDICT
expected=$(python3 -c "print(int(round(($last - $first) / $step)) + 1)")
trials=$(grep -hoE '^[0-9]+ trials' "$out"/run_*.log | awk '{n += $1} END {print n + 0}')
grep -q 'SDF ERROR\|Unable to open\|NULL handle' "$out/run.log" && fail "the SDF was not applied in full"
for log in "$out"/run_*.log; do
  grep -qx "$label PASS" "$log" || fail "$(grep -c '^ERROR' "$out/run.log") errors"
done
[[ $trials = "$expected" ]] || fail "$trials trials run, $expected offsets given"
echo "$trials trials"
echo "$label PASS"
