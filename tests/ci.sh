#!/usr/bin/env bash
# Checks of every landing: lock, benches and mutants, reference model, four-state
# reset runs, the lane through global placement with its floorplan checks, and the
# early constraint checks of both levels.
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
jobs=${CI_JOBS:-$(nproc)}
passed=0
failed=0
failures=()

# $1 name, rest: command; its log goes to build/ci/NAME.log
step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($(( $(date +%s) - start )) s), last lines of build/ci/$name.log:"
    tail -15 "build/ci/$name.log" | sed 's/^/      /'
  fi
}


# LOCK
step lock signoff lock

# REFERENCE MODEL
step model_selftest python3 -m model.selftest
step model_policies python3 -m model.check_policies --trials 2000

# FOUR-STATE RESET RUNS
step xprop_lane bash tests/xprop/frag_lane_xprop.sh
step xprop_top bash tests/xprop/frag_resolver_xprop.sh

# LANE BENCH WITH THE RTL'S ASSERTIONS
step assert_lane env ASSERT_JOBS="$jobs" sh tests/assert/frag_lane_assert.sh

# BENCHES AND MUTANTS
step lane_function signoff run signoff/frag_lane.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/ci/signoff_lane
step top_function signoff run signoff/frag_resolver.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/ci/signoff_top

# LANE THROUGH GLOBAL PLACEMENT, FLOORPLAN AND SCAN TARGETS, EARLY CHECKS
step lane_flow make ci-flow

# TOP SYNTHESIS AND EARLY CHECKS
step top_synth make ci-top-synth
step top_early signoff run signoff/frag_resolver.toml -j "$jobs" --early build/flow_top/synth/frag_resolver.v --out build/ci/early_top

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
