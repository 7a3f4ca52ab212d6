#!/usr/bin/env bash
# Flat timing at both corners in both modes, one sta session each, run from
# the checkout's root: scripts/flat_timing.sh OUT_DIR [meq_top|meq_lane].
# FLAT_TOOL (sta, or openroad) and FLAT_THREADS (2) choose the timer; the
# FLAT_* inputs of flat_timing.tcl pass through. Exit 2 if a session could not
# run, 1 if one missed a limit or found a register that its clock does not
# reach, 0 if all four passed.
set -uo pipefail
cd "$(dirname "$0")/.."

if (($# < 1 || $# > 2)); then
  echo "usage: $0 OUT_DIR [meq_top|meq_lane]" >&2
  exit 2
fi
out=$1
export FLAT_OUT=$out
export FLAT_DESIGN=${2:-meq_top}
tool=${FLAT_TOOL:-sta}
threads=${FLAT_THREADS:-2}
mkdir -p "$out"

case $tool in
  sta) command=(sta -no_splash -no_init -exit -threads "$threads") ;;
  openroad) command=(openroad -no_splash -no_init -exit -threads "$threads") ;;
  *) echo "FLAT_TOOL '$tool' is neither sta nor openroad" >&2; exit 2 ;;
esac

status=0
for corner in slow fast; do
  for mode in func shift; do
    log=$out/$FLAT_DESIGN.$mode.$corner.log
    echo "== $FLAT_DESIGN $mode $corner ($log)"
    start=$SECONDS
    FLAT_CORNER=$corner FLAT_MODE=$mode "${command[@]}" scripts/flat_timing.tcl > "$log" 2>&1
    code=$?
    verdict=$(grep -h '^flat_timing' "$log" | tail -n 1)
    # a Tcl error also exits 1, but without a verdict line
    if ! grep -q ': \(PASS\|FAIL\)' <<< "$verdict"; then
      code=2
    fi
    echo "   exit $code after $((SECONDS - start)) s: ${verdict:-no verdict}"
    if ((code > status)); then
      status=$code
    fi
  done
done
exit $status
