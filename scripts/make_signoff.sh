#!/usr/bin/env bash
# make signoff: both levels from an empty build/ to sign-off, in order.
#
#   scripts/make_signoff.sh                  the steps below (called by make signoff)
#   scripts/make_signoff.sh --self-test DIR  the summary's own test (make signoff-summary-test)
#
# Each step runs once, with its output in build/make_signoff/STEP.log. The flow
# steps are make targets whose stages are skipped when their stamps match
# (scripts/stage.py), so a second run resumes where the first one stopped. A
# step misses when its command exits non-zero, and a signoff step also when its
# verdict line is not SIGNOFF PASS. A step whose needs missed does not run and
# counts as a miss. The run goes on through the other steps, writes the
# summary to build/signoff_summary.txt with the commit, and exits 1 if any step
# missed. Under make -n (an "n" among MAKEFLAGS' letters) the make steps run as
# make -n, which prints what each stage would do, and the other steps are only
# printed; no summary is written.
#
# Environment: MAKE (make), SIGNOFF_CORES (signoff's -j, 12).
set -uo pipefail
cd "$(dirname "$0")/.."

make_command=${MAKE:-make}
cores=${SIGNOFF_CORES:-12}
logs=build/make_signoff
summary=build/signoff_summary.txt

letters=""
read -r -a make_words <<< "${MAKEFLAGS:-}"
if ((${#make_words[@]})) && [[ ${make_words[0]} != -* ]]; then
  letters=${make_words[0]}
fi
dry_run=0
[[ $letters == *n* ]] && dry_run=1

declare -A result=()
rows=()
misses=()

# step NAME NEEDS KIND COMMAND...
#   NEEDS: steps that must have passed, with commas between them, or -
#   KIND: make (a make target), verdict (a signoff run), run (any other command)
step() {
  local name=$1 needs=$2 kind=$3
  shift 3
  local need reason=""
  if [[ $needs != - ]]; then
    for need in ${needs//,/ }; do
      if [[ ${result[$need]:-} != pass ]]; then
        reason="${reason:+$reason, }$need"
      fi
    done
  fi
  if ((dry_run)); then
    echo "== $name: $*"
    if [[ $kind == make ]]; then
      "$@" 2>&1 | grep -v '^make\[[0-9]*\]: \(Entering\|Leaving\)' | sed 's/^/   /'
    fi
    result[$name]=pass
    return
  fi
  if [[ -n $reason ]]; then
    echo "== $name: not run, needs $reason"
    result[$name]="not run"
    rows+=("$(printf '%-18s %-8s %7s  %s' "$name" "NOT RUN" "-" "needs $reason, which did not pass")")
    misses+=("$name")
    return
  fi
  local log=$logs/$name.log start=$SECONDS code verdict="" note
  echo "== $name: $* ($log)"
  {
    echo "# $*"
    echo "# started $(date '+%Y-%m-%d %H:%M:%S')"
  } > "$log"
  "$@" >> "$log" 2>&1
  code=$?
  echo "# exit $code at $(date '+%Y-%m-%d %H:%M:%S')" >> "$log"
  local minutes
  minutes=$(awk -v s=$((SECONDS - start)) 'BEGIN { printf "%.1f", s / 60 }')
  note="exit $code"
  if [[ $kind == verdict ]]; then
    verdict=$(grep -a '^SIGNOFF ' "$log" | tail -n 1)
    note="exit $code, ${verdict:-no verdict line}"
    if ((code == 0)) && [[ $verdict != "SIGNOFF PASS"* ]]; then
      code=1
    fi
  fi
  if ((code == 0)); then
    result[$name]=pass
    echo "   pass after $minutes min${verdict:+: $verdict}"
    rows+=("$(printf '%-18s %-8s %7s  %s' "$name" "pass" "$minutes" "$note")")
  else
    result[$name]=miss
    echo "   MISS after $minutes min: $note"
    tail -n 15 "$log" | sed 's/^/   | /'
    rows+=("$(printf '%-18s %-8s %7s  %s (%s)' "$name" "MISS" "$minutes" "$note" "$log")")
    misses+=("$name")
  fi
}

# side NAME... -- FUNCTION: FUNCTION calls step for the named steps, in that
# order, in the background; joined waits for every such group and takes in
# their results and rows. Under make -n FUNCTION runs in the foreground.
side_names=()
side() {
  local -a names=()
  while [[ $1 != -- ]]; do
    names+=("$1")
    shift
  done
  local function=$2
  if ((dry_run)); then
    "$function"
    return
  fi
  (
    local first=${#rows[@]} index name
    "$function"
    for index in "${!names[@]}"; do
      name=${names[$index]}
      printf '%s\n' "${result[$name]:-miss}" > "$logs/.$name.result"
      printf '%s\n' "${rows[$((first + index))]:-}" > "$logs/.$name.row"
    done
  ) &
  side_names+=("${names[@]}")
}

joined() {
  local name
  ((dry_run)) && return
  wait
  for name in "${side_names[@]}"; do
    result[$name]=$(cat "$logs/.$name.result" 2>/dev/null || echo miss)
    if [[ -s $logs/.$name.row ]] && [[ $(cat "$logs/.$name.row") == "$name "* ]]; then
      rows+=("$(cat "$logs/.$name.row")")
    else
      result[$name]=miss
      rows+=("$(printf '%-18s %-8s %7s  %s' "$name" "MISS" "-" "ran side by side and left no result")")
    fi
    if [[ ${result[$name]} != pass ]]; then
      misses+=("$name")
    fi
    rm -f "$logs/.$name.result" "$logs/.$name.row"
  done
  side_names=()
}

# The sign-off runs apply the release bars (--release): every check, and
# nothing may stand open on the pending list.
lane_signoff() {
  step signoff-lane     lane-flow          verdict signoff run --release -j "$cores" signoff/meq_lane.toml --out build/signoff/meq_lane
}

top_signoff() {
  step signoff-top      top-flow           verdict signoff run --release -j "$cores" signoff/meq_top.toml --out build/signoff/meq_top
}

signoff_steps() {
  # the flow: the lane to GDS, its views for the top, the top to GDS with the
  # ECO; the lane's whole sign-off runs beside the top's flow
  step lane-flow        -                  make "$make_command" --no-print-directory lane-eco
  step lane-views       lane-flow          make "$make_command" --no-print-directory lane-abstract lane-route-report
  side signoff-lane -- lane_signoff
  step top-flow         lane-views         make "$make_command" --no-print-directory top-eco
  joined
  # the top's whole sign-off, whose levels check reads the lane's run, beside
  # the project's own checks
  side signoff-top -- top_signoff
  side flat-lane flat-top -- flat_checks
  side scan-flush-lane scan-flush-top reset-sim lane-measure top-measure top-clock-budget views -- project_checks
  joined
}

# flat timing of both levels (two sta threads), beside the other checks
flat_checks() {
  step flat-lane        lane-flow          make "$make_command" --no-print-directory flat-lane
  step flat-top         lane-flow,top-flow make "$make_command" --no-print-directory flat-top
}

project_checks() {
  step scan-flush-lane  lane-flow          make "$make_command" --no-print-directory scan-flush-lane
  step scan-flush-top   lane-flow,top-flow make "$make_command" --no-print-directory scan-flush-top
  step reset-sim        -                  make "$make_command" --no-print-directory reset-sim
  step lane-measure     lane-flow          make "$make_command" --no-print-directory lane-measure
  step top-measure      top-flow           make "$make_command" --no-print-directory top-measure
  step top-clock-budget top-flow           make "$make_command" --no-print-directory top-clock-budget
  # the hand-off views of both levels
  step views            lane-flow,top-flow make "$make_command" --no-print-directory views
}

# stand-in steps: one passes, one fails on purpose, one needs the failed one,
# one prints an OPEN verdict, one a PASS verdict, one passes after the misses,
# and two run side by side, one of them failing on purpose
self_test_steps() {
  step first-pass    -             run true
  step fails         -             run bash -c 'echo "deliberate failure of the summary test"; exit 3'
  step needs-failed  fails         run true
  step open-verdict  -             verdict bash -c 'echo "SIGNOFF OPEN demo: all that failed is on the pending list"'
  step pass-verdict  -             verdict bash -c 'echo "SIGNOFF PASS demo: 3 passed"'
  step after-misses  first-pass    run true
  side side-pass side-fails -- self_test_side
  joined
}

self_test_side() {
  step side-pass     first-pass    run true
  step side-fails    -             run bash -c 'echo "deliberate failure beside another step"; exit 4'
}

passing_steps() {
  step first-pass    -             run true
  step pass-verdict  first-pass    verdict bash -c 'echo "SIGNOFF PASS demo: 3 passed"'
}

write_summary() {
  local title=$1 started=$2 commit status tree
  commit=$(git rev-parse HEAD 2>/dev/null || echo "unknown (git rev-parse failed)")
  if status=$(git status --porcelain 2>/dev/null); then
    if [[ -n $status ]]; then
      tree="work tree with uncommitted changes in $(wc -l <<< "$status") paths"
    else
      tree="work tree clean"
    fi
  else
    tree="work tree state unknown (git status failed)"
  fi
  {
    echo "$title"
    echo "commit $commit ($tree)"
    echo "started $started, ended $(date '+%Y-%m-%d %H:%M:%S'); step logs in $logs/"
    echo
    printf '%-18s %-8s %7s  %s\n' step result minutes detail
    printf '%s\n' "${rows[@]}"
    echo
    if ((${#misses[@]})); then
      echo "FAIL: ${#misses[@]} of ${#rows[@]} steps missed: ${misses[*]}"
    else
      echo "PASS: all ${#rows[@]} steps passed"
    fi
  } > "$summary"
}

started=$(date '+%Y-%m-%d %H:%M:%S')
case ${1:-} in
  "")
    if ((dry_run)); then
      echo "make signoff -n: the steps in order; make steps show what each stage would do"
      signoff_steps
      exit 0
    fi
    mkdir -p "$logs"
    signoff_steps
    write_summary "make signoff summary" "$started"
    ;;
  --self-test)
    out=${2:?usage: $0 --self-test DIR}
    mkdir -p "$out"
    logs=$out/logs
    mkdir -p "$logs"
    summary=$out/summary_with_misses.txt
    echo "-- stand-in steps with a deliberate failure"
    self_test_steps
    write_summary "make signoff summary (self-test, stand-in steps)" "$started"
    cat "$summary"
    failed=0
    if ((${#misses[@]} == 0)); then
      echo "self-test: FAIL, the run with a failing step reported no miss"
      failed=1
    fi
    missed_line=$(grep '^FAIL: ' "$summary")
    for expected in fails needs-failed open-verdict side-fails; do
      if [[ " ${missed_line#*missed: } " != *" $expected "* ]]; then
        echo "self-test: FAIL, the summary does not name $expected as a miss"
        failed=1
      fi
    done
    for passed in first-pass pass-verdict after-misses side-pass; do
      if ! grep -q "^$passed  *pass " "$summary"; then
        echo "self-test: FAIL, the summary does not show $passed as passed"
        failed=1
      fi
    done
    # the exit status of the driver itself, run as make signoff runs it
    if bash "$0" --self-test-run "$out" fail > "$out/run_fail.log" 2>&1; then
      echo "self-test: FAIL, the driver exited 0 with a failing step"
      failed=1
    else
      echo "self-test: the driver exited $? with a failing step (expected non-zero)"
    fi
    if bash "$0" --self-test-run "$out" pass > "$out/run_pass.log" 2>&1; then
      echo "self-test: the driver exited 0 with passing steps only (expected 0)"
    else
      echo "self-test: FAIL, the driver exited non-zero with passing steps only"
      failed=1
    fi
    if ((failed)); then
      echo "signoff summary self-test: FAIL"
      exit 1
    fi
    echo "signoff summary self-test: PASS"
    exit 0
    ;;
  --self-test-run)
    out=$2
    logs=$out/logs_$3
    mkdir -p "$logs"
    summary=$out/summary_$3.txt
    if [[ $3 == fail ]]; then
      self_test_steps
    else
      passing_steps
    fi
    write_summary "make signoff summary (self-test run: $3)" "$started"
    ;;
  *)
    echo "usage: $0 [--self-test DIR]" >&2
    exit 2
    ;;
esac

if ((${#misses[@]})); then
  echo "make signoff: FAIL, missed: ${misses[*]} (summary $summary)"
  exit 1
fi
echo "make signoff: PASS, every step passed (summary $summary)"
exit 0
