#!/bin/bash
set -uo pipefail

views=${1:?usage: tools/handoff_check.sh VIEWS_DIR OUT_DIR [SDC ...]}
out=${2:?usage: tools/handoff_check.sh VIEWS_DIR OUT_DIR [SDC ...]}
shift 2
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib
declare -A libraries=([slow]=sg13g2_stdcell_slow_1p08V_125C.lib [typ]=sg13g2_stdcell_typ_1p20V_25C.lib
  [fast]=sg13g2_stdcell_fast_1p32V_m40C.lib)
mkdir -p "$out"
command -v sta > /dev/null || { echo "HANDOFF CHECK FAIL: sta not found"; exit 1; }

sdcs=("$@")
if [ ${#sdcs[@]} -eq 0 ]; then
  for mode in func shift mbist; do
    for corner in slow typ fast; do
      sdcs+=("$views/griffon_bre_${mode}_${corner}.sdc")
    done
  done
fi

failed=0
for sdc in "${sdcs[@]}"; do
  name=$(basename "$sdc" .sdc)
  corner=${name##*_}
  log=$out/$name.log
  if [ -z "${libraries[$corner]:-}" ]; then
    echo "FAIL $sdc: no corner in its name"
    failed=$((failed + 1))
    continue
  fi
  CHECK_SDC=$sdc CHECK_VIEW=$views/griffon_bre_$corner.lib CHECK_CELLS=$cells/${libraries[$corner]} \
    CHECK_OUT=$out sta -no_splash -exit "$(dirname "$0")/handoff_check.tcl" > "$log" 2>&1
  status=$?

  # OpenSTA only warns when a name in the SDC matches nothing, so a warning fails it.
  warnings=$(sed -n '/^SDC READ BEGIN$/,/^SDC READ END$/p' "$log" | grep -ci 'warning')
  if [ $status -ne 0 ] || [ "$warnings" -ne 0 ] || ! grep -q '^HANDOFF CHECK PASS$' "$log"; then
    echo "FAIL $name: exit $status, $warnings warnings while reading the SDC, log $log"
    grep -i 'warning\|error\|^FAIL' "$log" | head -5
    failed=$((failed + 1))
  else
    grep ' ports with ' "$log"
  fi
done

if [ $failed -ne 0 ]; then
  echo "HANDOFF CHECK FAIL: $failed of ${#sdcs[@]} SDCs"
  exit 1
fi
echo "HANDOFF CHECK PASS: ${#sdcs[@]} SDCs"
