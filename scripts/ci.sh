#!/usr/bin/env bash
# ============================================================================
# ci.sh : landing checks of both levels
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name ($(( $(date +%s) - start )) s), log $out/$name.log"
    tail -n 25 "$out/$name.log" | sed 's/^/    /'
  fi
  grep -E "^(PASS|FAIL|ERROR|SIGNOFF|figures:)|^ci_flow:" "$out/$name.log" | sed 's/^/    /' || true
}

signoff_run() {
  local config=$1
  local name=$2
  shift 2
  signoff run "$config" -j "${CI_JOBS:-6}" --out "$out/signoff/$name" "$@"
}

# ----------------------------------------------------------------------------
# Partition flow in the background, beside the function checks. It runs
# through detailed placement, because the supply check wants cells on rows.
# ----------------------------------------------------------------------------

flow_start=$(date +%s)
scripts/ci_flow.sh --through detailed >"$out/partition_flow.log" 2>&1 &
flow_pid=$!

step fetch_channel_bench   signoff_run signoff/fetch_channel.toml fetch_channel_bench --only lock,design,bench,coverage
step cfe_top_bench         signoff_run signoff/cfe_top.toml cfe_top_bench --only lock,design,bench,coverage
step fetch_channel_mutants signoff_run signoff/fetch_channel.toml fetch_channel_mutants --only mutants
step cfe_top_mutants       signoff_run signoff/cfe_top.toml cfe_top_mutants --only mutants

if wait $flow_pid; then
  passed=$((passed + 1))
  echo "ci: PASS partition_flow ($(( $(date +%s) - flow_start )) s)"
else
  failed=$((failed + 1))
  failures+=(partition_flow)
  echo "ci: FAIL partition_flow, log $out/partition_flow.log"
  tail -n 25 "$out/partition_flow.log" | sed 's/^/    /'
fi
grep -E "^ci_flow:" "$out/partition_flow.log" | sed 's/^/    /' || true

# ----------------------------------------------------------------------------
# Constraints before routing, both levels
# ----------------------------------------------------------------------------

placed=build/fetch_channel/results/asap7/fetch_channel/base/3_place.odb
step fetch_channel_early signoff_run signoff/fetch_channel.toml fetch_channel_early --early "$placed"
step cfe_top_synthesis   make -s top-synth
step cfe_top_early       signoff_run signoff/cfe_top.toml cfe_top_early -D partition=build/fetch_channel/placed_views --early build/cfe_top/results/asap7/cfe_top/base/1_2_yosys.v

echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
