#!/bin/sh
# ============================================================================
# switching.sh : build and run the set-point switching test
# ============================================================================

# Usage: switching.sh WORK_DIR [PATCH] for the RTL. With PATCH, the channel
# clock switch is built from a patched copy in WORK_DIR, and the design is
# left as it is.
# Usage: switching.sh WORK_DIR --netlist TOP_NETLIST PARTITION_NETLIST
# [top|units] [FAULT] for the netlists (netlist_sources.py says which units
# run as netlists).
# Exit status 0 is a pass, 1 a failure that the bench reported, 2 a run that
# could not complete.

set -u
work=$1
shift
threads=${THREADS:-3}
mkdir -p "$work"
work=$(realpath "$work")
label=switching
start=$(date +%s)

# Sources
bench_sources="tb/switch_tb.sv tb/cfe_top_tb.sv"
if [ "${1:-}" = --netlist ]; then
  label=switching-netlist
  scope=${4:-top}
  fault=${5:-}
  python3 tests/switching/netlist_sources.py --work "$work" --top-netlist "$2" \
    --partition-netlist "$3" --scope "$scope" ${fault:+--fault "$fault"} || {
    echo "$label: FAIL, the netlist sources could not be written"
    exit 2
  }
  sed "s/^/$label: /" "$work/units.txt"
  sources="$bench_sources $(cat "$work/sources.txt")"
else
  patch_file=${1:-}
  switch_source=rtl/channel_clock_switch.sv
  if [ -n "$patch_file" ]; then
    switch_source=$work/channel_clock_switch.sv
    if ! patch -s -o "$switch_source" rtl/channel_clock_switch.sv "$patch_file"; then
      echo "$label: FAIL, $patch_file does not apply"
      exit 2
    fi
  fi
  sources="$bench_sources sim/fakeram7_256x256.sv tests/four_state/icg_model.sv"
  for file in rtl/*.sv; do
    [ "$file" = rtl/channel_clock_switch.sv ] || sources="$sources $file"
  done
  sources="$sources $switch_source"
fi
prepared=$(date +%s)

# Build
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
     --top-module switch_tb -Mdir "$work/obj" $sources > "$work/build.log" 2>&1; then
  echo "$label: FAIL, Verilator build failed (see $work/build.log)"
  exit 2
fi
built=$(date +%s)

# Run
"$work/obj/Vswitch_tb" +test=switching > "$work/run.log" 2>&1
finished=$(date +%s)
timing="build $((built - prepared)) s, run $((finished - built)) s"
[ "$label" = switching ] || timing="sources $((prepared - start)) s, $timing"

pulses=$(grep -m1 '^shortest ch_clk pulses' "$work/run.log" | sed 's/^shortest ch_clk pulses: //')
switches=$(grep -m1 '^set-point switches' "$work/run.log" | awk '{print $3}' | tr -d ,)
if grep -q '^BENCH PASS' "$work/run.log" && [ -n "$pulses" ] && [ -n "$switches" ]; then
  echo "$label: PASS, $switches set-point switches, shortest ch_clk pulses $pulses ($timing)"
  exit 0
fi
first=$(grep -m1 '^BENCH FAIL' "$work/run.log")
if [ -n "$first" ]; then
  errors=$(grep -c '^BENCH FAIL' "$work/run.log")
  echo "$label: FAIL, $errors bench failure lines, first: $first ($timing)"
  exit 1
fi
echo "$label: FAIL, no closing line from the bench (see $work/run.log)"
exit 2
