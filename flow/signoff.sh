#!/bin/bash
# Rebuilds both levels to GDS and signs them off: the lane and its final
# views, the top on those views, signoff at both levels and the project's
# own checks on sign-off's netlists and parasitics. Every step runs after
# a failure too, and the run fails at the end unless both levels give
# SIGNOFF PASS and every check passes.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
out=build/signoff
summary=$out/summary.txt
mkdir -p "$out"
: > "$summary"
failed=0

# $1 name, rest: command, logged to build/signoff/NAME.log
step() {
  local name=$1
  shift
  local start=$(date +%s)
  local status=0
  "$@" > "$out/$name.log" 2>&1 || status=$?
  local line="$name: exit $status after $(( $(date +%s) - start )) s"
  if [ "$status" -ne 0 ]; then
    failed=1
    tail -5 "$out/$name.log"
  fi
  echo "$line" | tee -a "$summary"
  return "$status"
}

# $1 level: the verdict is the last SIGNOFF line of its log
verdict() {
  local verdict
  verdict=$(grep -oE '^SIGNOFF [A-Z]+' "$out/signoff_$1.log" 2>/dev/null | tail -1)
  echo "$1: ${verdict:-no verdict}" | tee -a "$summary"
  [ "$verdict" = "SIGNOFF PASS" ] || failed=1
}

# $1 name, $2 reason: a step that does not run fails the run
skip() {
  echo "$1: not run, $2" | tee -a "$summary"
  failed=1
}

# A level whose build fails is not signed off, since its sign-off would ask
# for the same stages again: the top's global route failed twice that way,
# an hour each, in the first run from a clean checkout.
# LANE
lane_signoff=""
top_signed=0
views=build/flow_lane/final
if step lane_build make lane-final lane-final-views lane-picture; then
  step signoff_frag_lane make lane-signoff LANE_SIGNOFF_JOBS="$jobs" &
  lane_signoff=$!

  # TOP, placed and routed on the lane's final views
  if step top_build make top-final top-routed-picture TOP_LANE_VIEWS=$views TOP_BACK_LANE_VIEWS=$views; then
    step signoff_frag_resolver make top-signoff TOP_LANE_VIEWS=$views TOP_BACK_LANE_VIEWS=$views \
      TOP_SIGNOFF_JOBS="$jobs"
    top_signed=1
  else
    skip signoff_frag_resolver "the top's build failed"
  fi
else
  skip signoff_frag_lane "the lane's build failed"
  skip top_build "the lane's build failed"
  skip signoff_frag_resolver "the lane's build failed"
fi
if [ -n "$lane_signoff" ]; then
  wait "$lane_signoff"
fi
verdict frag_lane
verdict frag_resolver

# PROJECT CHECKS
# Flat timing, clock insertion and skew, SLVT share, channels and lane
# utilization, scan shift and the four-state reset run, CHECKS_JOBS at a
# time: each flat timing session holds about 11 GB and takes about 8
# minutes, the top's scan shift about 6 GB and 90 minutes, so three side
# by side take about 100 minutes where one at a time took about three hours.
# They read both levels' sign-off outputs.
if [ "$top_signed" -eq 1 ]; then
  step checks make -k -j "${CHECKS_JOBS:-3}" checks-all
else
  skip checks "the top's sign-off did not run"
fi

echo "signoff summary in $summary"
[ "$failed" -eq 0 ] && echo "make signoff: every level SIGNOFF PASS and every check passed" \
  || { echo "make signoff: not signed off, see $summary"; exit 1; }
