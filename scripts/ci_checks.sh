#!/usr/bin/env bash
# The checks of every landing, in order. Each prints its own log under build/ci/;
# the summary line at the end counts them.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
pending=0
failures=()

check() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "   pass"
    passed=$((passed + 1))
  elif grep -q "^$name " signoff/pending 2>/dev/null; then
    # a miss of one of the project's own checks that signoff/pending lists
    echo "   FAIL, pending: $(grep "^$name " signoff/pending | cut -d' ' -f2- | sed 's/^ *//')"
    pending=$((pending + 1))
  else
    echo "   FAIL (build/ci/$name.log)"
    tail -n 20 "build/ci/$name.log" | sed 's/^/   | /'
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# signoff's verdict line decides; PARTIAL and OPEN exit 0, FAIL and ERROR do not
signoff_run() {
  signoff run -j 8 "$@"
}

# reference model
check model python3 -m model.test_model

# the make signoff driver's summary, on stand-in steps that miss on purpose
check signoff_summary make signoff-summary-test

# function: lock, design description, benches, mutants and coverage of both levels
check lane_function signoff_run signoff/meq_lane.toml --only lock,design,bench,mutants,coverage \
  --out build/ci/signoff_lane_function
check top_function signoff_run signoff/meq_top.toml --only lock,design,bench,mutants,coverage \
  --out build/ci/signoff_top_function

# the lane, the main partition, through global placement, with its floorplan and scan rules
check lane_place make lane-place
check lane_floorplan make lane-check-floorplan
check lane_early signoff_run signoff/meq_lane.toml --early build/flow/meq_lane/results/asap7/meq_lane/base/3_place.odb --out build/ci/signoff_lane_early

# four-state reset simulation of both levels, and the scan shift through the
# placed lane's chains
check reset_lane scripts/reset_sim.sh meq_lane
check reset_top scripts/reset_sim.sh meq_top
check scan_flush_lane make scan-flush-lane-place
check lane_measure make lane-place-measure

# the top's constraints on its synthesized netlist, with the placed lane's views
check lane_abstract make lane-place-abstract
check top_synth make top-synth
check top_early signoff_run signoff/meq_top.toml --early build/flow/meq_top/results/asap7/meq_top/base/1_2_yosys.v --out build/ci/signoff_top_early

if ((pending)); then
  echo "$pending own checks failed as signoff/pending lists"
fi
if ((failed)); then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
