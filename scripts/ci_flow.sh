#!/usr/bin/env bash
# ============================================================================
# ci_flow.sh : partition flow through placement, with its checks
# ============================================================================
#
# Usage: scripts/ci_flow.sh [--through global|detailed] [--fresh]
#
# Runs fetch_channel from synthesis through global placement (CI) or detailed
# placement, then fails on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply, and on any
# floorplan or scan target that scripts/check_floorplan.tcl holds.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
through=global
fresh=0
while [ $# -gt 0 ]; do
  case $1 in
    --through) through=$2; shift 2 ;;
    --fresh)   fresh=1; shift ;;
    *) echo "ci_flow: unknown option $1" >&2; exit 2 ;;
  esac
done

design=fetch_channel
work=$root/build/$design
results=$work/results/asap7/$design/base
logs=$work/logs/asap7/$design/base
checks=$work/checks
export TMPDIR=/tmp

: "${FLOW_HOME:?FLOW_HOME is not set}"
for tool in openroad yosys make; do
  command -v $tool >/dev/null || { echo "ci_flow: $tool not found" >&2; exit 1; }
done
[ -f "$root/rtl/$design.sv" ] || { echo "ci_flow: rtl/$design.sv missing" >&2; exit 1; }

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

# The platform assigns DONT_USE_CELLS itself, so the list goes on the command
# line, where it wins.
dont_use=$(make -s -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/$design/config.mk" \
  print-FLOW_DONT_USE_CELLS | sed 's/^FLOW_DONT_USE_CELLS: //')

flow() {
  make -C "$FLOW_HOME" \
    DESIGN_CONFIG="$root/flow/$design/config.mk" \
    WORK_HOME="$work" \
    NUM_CORES=6 \
    DONT_USE_CELLS="$dont_use" \
    "$@"
}

if [ $fresh = 1 ]; then
  flow clean_all >/dev/null
fi

case $through in
  global)   target=$results/3_3_place_gp.odb ;;
  detailed) target=$results/3_place.odb ;;
  *) echo "ci_flow: --through global or detailed" >&2; exit 2 ;;
esac

start=$(date +%s)
flow "$target"
echo "ci_flow: flow through $through placement took $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Constraints, supplies and macros
# ----------------------------------------------------------------------------

# Mode shift is left to signoff --early: with scan_en held at 1, OpenSTA passes
# no edge through the ICG cells, so every register behind a clock gate reads
# as unclocked here. The flow's own mode times the same shift paths.
mkdir -p "$checks"
status=0
slow_libs=$(flow -s print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')
for mode in flow high low; do
  log=$checks/constraints_$mode.log
  sdc_mode=$mode
  [ $mode = flow ] && sdc_mode=
  if ! SIGNOFF_MODE=$sdc_mode CHECK_ODB=$target CHECK_SDC=$root/constraints/$design.sdc \
       CHECK_LIBS="$slow_libs" PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
       openroad -exit -no_init "$root/flow/common/check_constraints.tcl" >"$log" 2>&1; then
    echo "ci_flow: constraint check failed in mode $mode (see $log)"
    grep -E "^CHECK FAIL|Error" "$log" || true
    status=1
  fi
  # A name that matches nothing only warns in OpenSTA.
  if grep -E "\[WARNING STA-[0-9]+\].*(not found|no valid objects)" "$log"; then
    echo "ci_flow: a constraint matches nothing in mode $mode"
    status=1
  fi
  grep -E "^(WNS|TNS)" "$log" | sed "s/^/ci_flow: $mode /" || true
done

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

settings=$(flow -s print-MAX_ROUTING_LAYER print-IO_PLACER_H print-IO_PLACER_V \
  print-SCAN_CHAIN_ROOTS print-SCAN_CHAIN_BITS)

check_floorplan() {
  CHECK_ODB=$target CHECK_LEVEL=$design CHECK_SETTINGS="$settings" \
    openroad -exit -no_init "$root/scripts/check_floorplan.tcl"
}

if ! check_floorplan >"$checks/floorplan.log" 2>&1; then
  status=1
fi
grep -E "^(PASS|FAIL|floorplan)|Error" "$checks/floorplan.log" || true

# The check must fail on each planted fault, on the item it names.
for case in pin_side:pin_side/axi pin_order:pin_order/axi chain:chain/ layer:routing_layer; do
  fault=${case%%:*}
  item=${case#*:}
  log=$checks/floorplan_fault_$fault.log
  if CHECK_FAULT=$fault check_floorplan >"$log" 2>&1; then
    echo "ci_flow: check_floorplan passed with planted fault $fault"
    status=1
  elif ! grep -q "^FAIL $item" "$log"; then
    echo "ci_flow: check_floorplan missed planted fault $fault"
    status=1
  else
    echo "ci_flow: planted fault $fault caught"
  fi
done

exit $status
