#!/usr/bin/env bash
# ============================================================================
# signoff.sh : both levels from a clean checkout to GDS and sign-off
# ============================================================================
#
# Usage: scripts/signoff.sh [--jobs N]
#
# Builds the partition to GDS and its views, signs it off, builds the top
# against those views to GDS, runs its three repair rounds, writes its
# hand-off views, signs it off, and runs the project's own checks on the
# results. Steps that need nothing of each other run side by side: the RTL
# checks from the start, the partition's sign-off beside the top's route,
# and the checks on the final databases beside the top's sign-off. Flow
# steps keep N threads each (default 8), so their results do not depend on
# what runs beside them. Every step runs even after a failure; the script
# exits 1 if any step failed. The sign-off command's verdict is its own:
# SIGNOFF OPEN (exit 0) counts as run, and the verdict line is printed.

set -uo pipefail
cd "$(dirname "$0")/.."

jobs=8
while [ $# -gt 0 ]; do
  case $1 in
    --jobs) jobs=$2; shift 2 ;;
    *) echo "signoff.sh: unknown option $1" >&2; exit 2 ;;
  esac
done

out=build/signoff_all
rm -rf "$out"
mkdir -p "$out"
started=$(date +%s)

# A step writes its log and exit status to $out; its summary is printed
# when it ends.
step() {
  local name=$1
  shift
  local start=$(date +%s)
  "$@" >"$out/$name.log" 2>&1
  local rc=$?
  echo "$rc" >"$out/$name.rc"
  if [ "$rc" -eq 0 ]; then
    echo "signoff.sh: PASS $name ($(( $(date +%s) - start )) s)"
  else
    echo "signoff.sh: FAIL $name ($(( $(date +%s) - start )) s), log $out/$name.log"
  fi
  grep -E "^SIGNOFF|^(PASS|FAIL) |caught" "$out/$name.log" | tail -n 40 | sed 's/^/    /' || true
  return "$rc"
}

# ----------------------------------------------------------------------------
# Checks on the RTL, from the start
# ----------------------------------------------------------------------------

( step rtl_checks make -k four-state four-state-fault switching switching-fault ) &
rtl_checks=$!

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

step fetch_channel_route make route-fetch_channel JOBS=$jobs
step fetch_channel_views make views-fetch_channel JOBS=$jobs
( step fetch_channel_signoff signoff run signoff/fetch_channel.toml -j 4 --out build/signoff/fetch_channel ) &
partition_signoff=$!

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

step cfe_top_route   make route-cfe_top JOBS=$jobs
step cfe_top_eco     make eco-cfe_top JOBS=$jobs
step cfe_top_handoff make handoff-cfe_top JOBS=$jobs
( step cfe_top_signoff signoff run signoff/cfe_top.toml -j "$jobs" --out build/signoff/cfe_top ) &
top_signoff=$!

# ----------------------------------------------------------------------------
# Checks on the final databases, beside the top's sign-off
# ----------------------------------------------------------------------------

# The top's netlist, which the switching and scan checks share, is written
# once before they start; the RTL checks, which share the switching test's
# folder, have ended.
step top_netlist make top-netlist
wait "$rtl_checks"
( step layout_checks make -k flat-timing flat-timing-fault floorplan-final floorplan-final-fault \
    switching-netlist switching-netlist-fault FLAT_TIMING_JOBS=2 ) &
layout_checks=$!
( step scan_checks make scan-checks ) &
scan_checks=$!
( step model_compare make -k model-compare model-compare-fault MODEL_COMPARE_JOBS=2 ) &
model_compare=$!

wait "$partition_signoff" "$top_signoff" "$layout_checks" "$scan_checks" "$model_compare"

passed=0
failed=0
for rc in "$out"/*.rc; do
  if [ "$(cat "$rc")" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "signoff.sh: ${passed} passed, ${failed} failed ($(( $(date +%s) - started )) s)"
[ "$failed" -eq 0 ]
