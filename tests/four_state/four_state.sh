#!/bin/sh
# ============================================================================
# four_state.sh : four-state Icarus run of one level
# ============================================================================

# Usage: four_state.sh WORK_DIR LEVEL [PLUSARG ...], LEVEL being cfe_top or
# fetch_channel. Exit status 0 is a pass, 1 a failure that the bench
# reported, 2 a run that could not complete.

set -u
work=$1
level=$2
shift 2
mkdir -p "$work"

# Sources
case $level in
  cfe_top)
    sources="rtl/*.sv sim/fakeram7_256x256.sv"
    ;;
  fetch_channel)
    sources="rtl/fetch_*.sv rtl/gray_fifo.sv rtl/reset_sync.sv rtl/sync_2ff.sv rtl/clock_gate.sv"
    ;;
  *)
    echo "four-state: FAIL, unknown level $level"
    exit 2
    ;;
esac

# Build
start=$(date +%s)
binary=$work/$level.vvp
rm -f "$binary"
iverilog -g2012 -o "$binary" -s "${level}_four_state_tb" \
  "tests/four_state/${level}_four_state_tb.sv" tests/four_state/icg_model.sv $sources \
  > "$work/$level.build.log" 2>&1
if [ ! -f "$binary" ]; then
  echo "four-state $level: FAIL, iverilog failed (see $work/$level.build.log)"
  exit 2
fi

# Run
vvp -n "$binary" "$@" > "$work/$level.run.log" 2>&1
finished=$(date +%s)
grep "^four-state $level: " "$work/$level.run.log" | grep -v ": \(PASS\|FAIL\)," | head -8
closing=$(grep "^four-state $level: \(PASS\|FAIL\)," "$work/$level.run.log" | tail -1)
[ -n "$closing" ] && echo "$closing ($(($finished - $start)) s)"
case $closing in
  *": PASS"*) exit 0 ;;
  *": FAIL"*) exit 1 ;;
esac
echo "four-state $level: FAIL, no closing line from the bench (see $work/$level.run.log)"
exit 2
