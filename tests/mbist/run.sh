#!/bin/bash
set -uo pipefail

fail() {
  echo "$1"
  echo "MBIST FAIL"
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
[[ $# -ge 1 && -f $1 ]] || fail "no netlist ${1:-given}"
netlist=$(realpath "$1")
out=${2:-$root/build/mbist}
runs=${3:-$root/tests/mbist/runs.txt}
[[ -f $runs ]] || fail "no run list $runs"
threads=${MBIST_THREADS:-3}
mkdir -p "$out" || fail "cannot make $out"

period=$(python3 -c "import json; print(json.load(open('$root/design.json'))['clocks'][0]['period_ns'])") \
  || fail "no clock period in design.json"

# CELL MODELS
# Timing checks are not simulated, so the delayed copies of the inputs are joined to the inputs.
# The flops' Q gets a 10 ps delay because with zero-delay models a flop late in the
# clock tree's event order would capture the new Q of its neighbour.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sed -e 's/delayed_//g' -e 's/^\(\s*\)buf (Q\(_N\)\?, /\1buf #0.01 (Q\2, /' "$cells/sg13g2_stdcell.v" \
  > "$out/sg13g2_stdcell_sim.v" || fail "cannot write cell models"
grep -q 'buf #0.01 (Q, ' "$out/sg13g2_stdcell_sim.v" || fail "no flop output found in the cell models"

# BUILD
# The build takes several minutes, so it is kept while the netlist and the sources are unchanged.
sources=(
  "$netlist"
  "$root/tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$root/tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$root/tb/models/bre_sram_model.v"
  "$cells/sg13g2_udp.v"
  "$out/sg13g2_stdcell_sim.v"
  "$root/tb/bre_model_pkg.sv"
  "$root/tb/griffon_bre_tb.sv"
)
for file in "${sources[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done
stamp=$(cat "${sources[@]}" | md5sum | cut -d' ' -f1)

if [[ -x $out/obj/bench && $(cat "$out/obj/stamp" 2>/dev/null) == "$stamp" ]]; then
  echo "bench already built for this netlist"
else
  rm -rf "$out/obj"
  echo "building the bench on $netlist"
  verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
    --top-module griffon_bre_tb -Mdir "$out/obj" -o bench -j "$threads" \
    --output-split 20000 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    "${sources[@]}" > "$out/build.log" 2>&1 || { grep '%Error' "$out/build.log" | head -20; fail "build failed"; }
  [[ -x $out/obj/bench ]] || fail "build gave no bench"
  echo "$stamp" > "$out/obj/stamp"
fi

# RUNS
names=()
running=0
while read -r name rest; do
  [[ -z $name || $name == \#* ]] && continue
  read -ra plusargs <<< "$rest"
  names+=("$name")
  rm -f "$out/$name.log" "$out/$name.rc" "$out/$name.seconds"
  (
    cd "$root"
    start=$(date +%s)
    timeout 1800 "$out/obj/bench" "${plusargs[@]}" "+period_ns=$period" > "$out/$name.log" 2>&1
    echo $? > "$out/$name.rc"
    echo $(( $(date +%s) - start )) > "$out/$name.seconds"
  ) &
  running=$((running + 1))
  if (( running >= threads )); then
    wait -n
    running=$((running - 1))
  fi
done < "$runs"
wait
(( ${#names[@]} > 0 )) || fail "no runs in $runs"

# VERDICT
# Every BIST of a run must show exactly the fail bits of its planted macros, and the fault-free run none.
failed=0
while read -r name rest; do
  [[ -z $name || $name == \#* ]] && continue
  log=$out/$name.log
  problem=""
  mask=$(grep -o '+fault_mask=[0-9A-Fa-f]*' <<< "$rest" | cut -d= -f2)
  faults=$(grep -o '+sram_fault2\?=' <<< "$rest" | wc -l)
  if [[ $rest == *+test=mbist_fault* ]]; then
    [[ -n $mask ]] || problem="no +fault_mask"
    expected_fail=1
  else
    mask=0
    expected_fail=0
  fi
  expected=""
  for ((bit = 9; bit >= 0; bit--)); do
    expected+=$(( (16#${mask:-0} >> bit) & 1 ))
  done

  rc=$(cat "$out/$name.rc" 2>/dev/null)
  planted=$(grep -c 'holds a planted' "$log" 2>/dev/null)
  done_count=$(grep -c 'mbist_done [0-9]* cycles after mbist_en' "$log" 2>/dev/null)
  bist_cycles=$(grep -o 'mbist_done [0-9]* cycles' "$log" 2>/dev/null | awk '{print $2}' | sort -u | paste -sd/)
  status=$(grep -o 'mbist_fail [01x], BIST fail bits [01x]*' "$log" 2>/dev/null)
  status_count=$(grep -c . <<< "$status")
  seen=$(awk '{print $6}' <<< "$status" | sort -u | paste -sd/)
  seen_fail=$(awk '{print $2}' <<< "$status" | tr -d , | sort -u | paste -sd/)
  cycles=$(grep -o 'records taken [0-9]*, cycles [0-9]*' "$log" 2>/dev/null | awk '{print $5}')

  if [[ ! -s $log ]]; then
    problem="no log"
  elif [[ $rc != 0 ]]; then
    problem="simulator exit ${rc:-missing}"
  elif grep -q 'BENCH FAIL\|%Error\|^ERROR' "$log"; then
    problem=$(grep -m1 '^ERROR\|%Error' "$log")
    problem=${problem:-BENCH FAIL}
  elif ! grep -qx 'BENCH PASS' "$log"; then
    problem="no BENCH PASS"
  elif [[ $planted != "$faults" ]]; then
    problem="$planted macros hold a fault, $faults planted"
  elif [[ $done_count -lt 1 || $status_count != "$done_count" ]]; then
    problem="$done_count BIST ends and $status_count status lines"
  elif [[ $seen != "$expected" || $seen_fail != "$expected_fail" ]]; then
    problem="status differs from the planted faults"
  elif [[ -z $cycles ]]; then
    problem="no cycle count"
  fi

  verdict=PASS
  if [[ -n $problem ]]; then
    verdict="FAIL ($problem)"
    failed=$((failed + 1))
  fi
  printf '%-10s mbist_fail %-3s fail bits %-10s expected %s  BIST %s cycles  run %s cycles  %s s  %s\n' \
    "$name" "${seen_fail:--}" "${seen:--}" "$expected" "${bist_cycles:--}" "${cycles:--}" \
    "$(cat "$out/$name.seconds" 2>/dev/null || echo -)" "$verdict"
done < "$runs"

[[ $failed -eq 0 ]] || fail "$failed of ${#names[@]} runs failed"
echo "MBIST PASS"
