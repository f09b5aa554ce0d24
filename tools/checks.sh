#!/bin/bash
set -uo pipefail

cd "$(dirname "$0")/.."
suite=${1:?usage: tools/checks.sh ci|signoff}
variant=${FLOW_VARIANT:-base}
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi
results=build/flow/results/ihp-sg13g2/griffon_bre/$variant
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Prints a background job's output and passes when it wrote an exit status of 0.
background_result() {
  cat "$1"
  [ -s "$2" ] || { echo "no exit status in $2"; return 1; }
  [ "$(cat "$2")" = 0 ]
}

case $suite in
  ci)
    step signoff-function signoff run signoff/griffon_bre.toml --only lock,design,bench,coverage,mutants -D variant=$variant -j 8
    step xprop tests/xprop/run.sh build/xprop
    step flow make ci-flow
    # The synthesised netlist has unbuffered reset nets, which put the race 5.5 to 6.5 ns before the edge
    step commit-cut env CUT_OFFSETS="5.5 6.5 0.25" tests/resets/run.sh commit $results/1_2_yosys.v build/commit_cut
    step signoff-early signoff run signoff/griffon_bre.toml --early $results/3_3_place_gp.odb -D variant=$variant -j 8
    ;;
  signoff)
    # Sign-off's own run takes longest (its drc over an hour), so it runs in the background
    # while the scripts that do not read its results run one by one. Its output is printed
    # when it ends, and the two scripts that read its results follow.
    mkdir -p build
    # The reset cuts below read the slow parasitics of this variant, which no earlier stage extracts
    step parasitics make parasitics
    rm -f build/signoff_step.log build/signoff_step.rc build/commit_cut_step.log build/commit_cut_step.rc \
      build/snapshot_cut_step.log build/snapshot_cut_step.rc
    ( signoff run signoff/griffon_bre.toml -D variant=$variant -j 8 "${record[@]}" > build/signoff_step.log 2>&1
      echo $? > build/signoff_step.rc ) &
    signoff_job=$!
    # The reset cuts simulate the final netlist with its slow parasitics. Each simulation reads the
    # SDF for many minutes before its first trial, so they run beside the rest, their offsets shared
    # among several simulations.
    ( env CUT_JOBS=3 tests/resets/run.sh commit $results/6_final.v build/commit_cut $results/parasitics/slow.spef \
        > build/commit_cut_step.log 2>&1
      echo $? > build/commit_cut_step.rc ) &
    commit_cut_job=$!
    ( env CUT_JOBS=6 tests/resets/run.sh snapshot $results/6_final.v build/snapshot_cut $results/parasitics/slow.spef \
        > build/snapshot_cut_step.log 2>&1
      echo $? > build/snapshot_cut_step.rc ) &
    snapshot_cut_job=$!
    step xprop tests/xprop/run.sh build/xprop
    step scan-shift tests/scan/run.sh $results/6_final.v build/scan
    step mbist tests/mbist/run.sh $results/6_final.v build/mbist
    step clock-slow make clock CLOCK_CORNER=slow
    step clock-fast make clock CLOCK_CORNER=fast
    step macro-slow make macro MACRO_CORNER=slow
    step macro-fast make macro MACRO_CORNER=fast
    step floorplan make floorplan-check
    step views make views
    step handoff-sdc tools/handoff_check.sh build/views build/handoff_check
    step pin-loads python3 tools/pin_loads.py build/views/griffon_bre_slow.lib build/views/griffon_bre_fast.lib
    # Rule M5.e (and Mn.e on Metal2 to Metal4), which the kit's deck in sign-off's drc does not report
    mkdir -p build/wide_spacing
    step wide-spacing "${PYTHON_EXE:-python3}" tools/wide_spacing.py $results/6_final.gds griffon_bre --report build/wide_spacing/markers.txt
    wait $commit_cut_job
    step commit-cut background_result build/commit_cut_step.log build/commit_cut_step.rc
    wait $snapshot_cut_job
    step snapshot-cut background_result build/snapshot_cut_step.log build/snapshot_cut_step.rc
    wait $signoff_job
    step signoff background_result build/signoff_step.log build/signoff_step.rc
    step tap-currents make tap-currents
    step port-timing make port-timing
    ;;
  *)
    echo "unknown suite $suite"
    exit 2
    ;;
esac

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$suite: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
