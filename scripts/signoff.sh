#!/usr/bin/env bash
# ============================================================================
# signoff.sh : both levels from a clean checkout to GDS and sign-off
# ============================================================================
#
# Usage: scripts/signoff.sh [--jobs N]
#
# Builds the partition to GDS and its views, signs it off, builds the top
# against those views to GDS, runs its repair round, writes its hand-off
# views, signs it off, and runs the project's own checks on the results.
# Every step runs even after a failure; the script exits 1 if any step
# failed. The sign-off command's verdict is its own:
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
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff.sh: PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    echo "signoff.sh: FAIL $name ($(( $(date +%s) - start )) s), log $out/$name.log"
  fi
  grep -E "^SIGNOFF|^(PASS|FAIL) |caught" "$out/$name.log" | tail -n 40 | sed 's/^/    /' || true
}

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

step fetch_channel_route make route-fetch_channel JOBS=$jobs
step fetch_channel_views make views-fetch_channel JOBS=$jobs
step fetch_channel_signoff signoff run signoff/fetch_channel.toml -j "$jobs" --out build/signoff/fetch_channel

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

step cfe_top_route   make route-cfe_top JOBS=$jobs
step cfe_top_eco     make eco-cfe_top JOBS=$jobs
step cfe_top_handoff make handoff-cfe_top JOBS=$jobs
step cfe_top_signoff signoff run signoff/cfe_top.toml -j "$jobs" --out build/signoff/cfe_top

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

step project_checks make -k project-checks JOBS=$jobs

echo "signoff.sh: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
