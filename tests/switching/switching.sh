#!/bin/sh
# ============================================================================
# switching.sh : build and run the set-point switching test
# ============================================================================

# Usage: switching.sh WORK_DIR [PATCH]. With PATCH, the channel clock switch
# is built from a patched copy in WORK_DIR, and the design is left as it is.
# Exit status 0 is a pass, 1 a failure that the bench reported, 2 a run that
# could not complete.

set -u
work=$1
patch_file=${2:-}
threads=${THREADS:-3}
mkdir -p "$work"
work=$(realpath "$work")

# Sources
switch_source=rtl/channel_clock_switch.sv
if [ -n "$patch_file" ]; then
  switch_source=$work/channel_clock_switch.sv
  if ! patch -s -o "$switch_source" rtl/channel_clock_switch.sv "$patch_file"; then
    echo "switching: FAIL, $patch_file does not apply"
    exit 2
  fi
fi
sources="tb/switch_tb.sv tb/cfe_top_tb.sv sim/fakeram7_256x256.sv tests/four_state/icg_model.sv"
for file in rtl/*.sv; do
  [ "$file" = rtl/channel_clock_switch.sv ] || sources="$sources $file"
done
sources="$sources $switch_source"

# Build
start=$(date +%s)
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
     --top-module switch_tb -Mdir "$work/obj" $sources > "$work/build.log" 2>&1; then
  echo "switching: FAIL, Verilator build failed (see $work/build.log)"
  exit 2
fi
built=$(date +%s)

# Run
"$work/obj/Vswitch_tb" +test=switching > "$work/run.log" 2>&1
finished=$(date +%s)
timing="build $((built - start)) s, run $((finished - built)) s"

pulses=$(grep -m1 '^shortest ch_clk pulses' "$work/run.log" | sed 's/^shortest ch_clk pulses: //')
switches=$(grep -m1 '^set-point switches' "$work/run.log" | awk '{print $3}' | tr -d ,)
if grep -q '^BENCH PASS' "$work/run.log" && [ -n "$pulses" ] && [ -n "$switches" ]; then
  echo "switching: PASS, $switches set-point switches, shortest ch_clk pulses $pulses ($timing)"
  exit 0
fi
first=$(grep -m1 '^BENCH FAIL' "$work/run.log")
if [ -n "$first" ]; then
  errors=$(grep -c '^BENCH FAIL' "$work/run.log")
  echo "switching: FAIL, $errors bench failure lines, first: $first ($timing)"
  exit 1
fi
echo "switching: FAIL, no closing line from the bench (see $work/run.log)"
exit 2
