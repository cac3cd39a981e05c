#!/usr/bin/env bash
# ============================================================================
# model_compare.sh : hand-off timing models against flat timing
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build
top=
views=
modes="high low shift"
corners="slow fast"
fault=
jobs=4
out=
while [ $# -gt 0 ]; do
  case $1 in
    --build)   build=$2; shift 2 ;;
    --top)     top=$2; shift 2 ;;
    --views)   views=$2; shift 2 ;;
    --modes)   modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --fault)   fault=$2; shift 2 ;;
    --jobs)    jobs=$2; shift 2 ;;
    --out)     out=$2; shift 2 ;;
    *) echo "model_compare: FAIL unknown option $1 (--build --top --views --modes --corners --fault --jobs --out)" >&2
       exit 2 ;;
  esac
done
top=${top:-$build/cfe_top_be/results/asap7/cfe_top/base}
views=${views:-$build/handoff/cfe_top}
if [ -z "$out" ]; then
  out=$root/build/model_compare
  [ -n "$fault" ] && out=$out/fault_${fault//[^A-Za-z0-9_]/_}
fi

for mode in $modes; do
  case $mode in high|low|shift) ;; *) echo "model_compare: FAIL unknown mode $mode"; exit 1 ;; esac
done
case $jobs in [1-9]|[1-9][0-9]) ;; *) echo "model_compare: FAIL --jobs $jobs is not a count"; exit 1 ;; esac
for corner in $corners; do
  case $corner in slow|fast) ;; *) echo "model_compare: FAIL unknown corner $corner"; exit 1 ;; esac
done
: "${FLOW_HOME:?FLOW_HOME is not set}"
for tool in sta make python3; do
  command -v $tool >/dev/null || { echo "model_compare: FAIL $tool not found"; exit 1; }
done

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

partition=$build/fetch_channel_be/results/asap7/fetch_channel/base
export COMPARE_TOP_NETLIST=${COMPARE_TOP_NETLIST:-$top/6_final.v}
export COMPARE_TOP_SPEF=${COMPARE_TOP_SPEF:-$top/6_final.spef}
export COMPARE_PARTITION_NETLIST=${COMPARE_PARTITION_NETLIST:-$partition/6_final.v}
export COMPARE_PARTITION_SPEF=${COMPARE_PARTITION_SPEF:-$partition/6_final.spef}
export COMPARE_SDC=${COMPARE_SDC:-$root/constraints/cfe_top.sdc}

missing=0
inputs="$COMPARE_TOP_NETLIST $COMPARE_TOP_SPEF $COMPARE_PARTITION_NETLIST $COMPARE_PARTITION_SPEF $COMPARE_SDC"
for mode in $modes; do
  for corner in $corners; do
    inputs="$inputs $views/cfe_top_${mode}_$corner.lib"
  done
done
for file in $inputs; do
  if [ ! -s "$file" ]; then
    echo "model_compare: FAIL missing input $file"
    missing=1
  fi
done
[ $missing = 1 ] && exit 1
mkdir -p "$out"

# The flat side reads the top's and partition's extractions stitched into
# one SPEF, as flat timing does, because separate reads would leave every
# boundary net with one segment only.
export COMPARE_FLAT_SPEF=$out/cfe_top_flat.spef
python3 "$root/scripts/stitch_spef.py" "$COMPARE_TOP_SPEF" "$COMPARE_PARTITION_SPEF" "$COMPARE_FLAT_SPEF" \
  >"$out/stitch.log" 2>&1
status=$?
cat "$out/stitch.log"
if [ $status != 0 ] || ! grep -q "^stitch_spef: PASS" "$out/stitch.log"; then
  echo "model_compare: FAIL parasitics not stitched, see $out/stitch.log"
  exit 1
fi

# Libraries as the flow reads them, and the SRAM's single view
library_list() {
  make -s -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/fetch_channel/config.mk" \
    WORK_HOME="$out/make" "print-$1" | sed -n "s/^$1: //p"
}
sram_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x256.lib
slow_libs="$(library_list SLOW_LIB_FILES) $sram_lib"
fast_libs="$(library_list FAST_LIB_FILES) $sram_lib"
if [ "$slow_libs" = " $sram_lib" ] || [ "$fast_libs" = " $sram_lib" ]; then
  echo "model_compare: FAIL the flow's library lists are empty"
  exit 1
fi

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------

# The view of each selected mode and corner is copied, less the arcs that
# --fault names, and compared in place of the original.
if [ -n "$fault" ]; then
  mkdir -p "$out/views"
  for mode in $modes; do
    for corner in $corners; do
      view=cfe_top_${mode}_$corner.lib
      if ! COMPARE_SIDE=fault COMPARE_MODE=$mode COMPARE_CORNER=$corner COMPARE_OUT="$out" \
          COMPARE_MODEL="$views/$view" COMPARE_FAULT="$fault" COMPARE_FAULT_COPY="$out/views/$view" \
          sta -no_init -no_splash -exit "$root/scripts/model_compare.tcl" >"$out/fault_${mode}_$corner.log" 2>&1; then
        echo "model_compare: FAIL fault $fault not planted in $view"
        cat "$out/fault_${mode}_$corner.log"
        exit 1
      fi
      cat "$out/fault_${mode}_$corner.log"
    done
  done
  views=$out/views
fi

# ----------------------------------------------------------------------------
# Sessions, flat then model, one mode and corner each
# ----------------------------------------------------------------------------

session() {
  local mode=$1 corner=$2 libs=$slow_libs side status=0
  [ "$corner" = fast ] && libs=$fast_libs
  for side in flat model; do
    COMPARE_SIDE=$side COMPARE_MODE=$mode COMPARE_CORNER=$corner COMPARE_LIBS="$libs" \
      COMPARE_OUT="$out" COMPARE_MODEL="$views/cfe_top_${mode}_$corner.lib" \
      sta -no_init -no_splash -threads 1 -exit "$root/scripts/model_compare.tcl" \
      >"$out/${mode}_${corner}_$side.log" 2>&1
    status=$?
    [ $status = 0 ] || break
  done
  echo "$side $status" >"$out/${mode}_$corner.status"
}

for mode in $modes; do
  for corner in $corners; do
    rm -f "$out/${mode}_$corner".* "$out/${mode}_${corner}"_*.log
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    session $mode $corner &
  done
done
wait

# ----------------------------------------------------------------------------
# Verdicts and summary
# ----------------------------------------------------------------------------

# The model session compares; a flat session that stops leaves its own
# FAIL line. Either way the pair passes only on its model session's PASS.
failed=0
verdicts=()
for mode in $modes; do
  for corner in $corners; do
    side=none
    status=crashed
    [ -f "$out/${mode}_$corner.status" ] && read -r side status <"$out/${mode}_$corner.status"
    log=$out/${mode}_${corner}_$side.log
    grep -E "^(PASS|FAIL) $mode/$corner/" "$log" 2>/dev/null
    line=$(grep -E "^model_compare: (PASS|FAIL)" "$log" 2>/dev/null | tail -1)
    if [ "$side" != model ] || [ "$status" != 0 ] || ! echo "$line" | grep -q "^model_compare: PASS"; then
      failed=1
      grep -E "^FAIL " "$log" 2>/dev/null | grep -v "^FAIL $mode/$corner/" | sed "s|^|$mode/$corner $side: |"
      [ -z "$line" ] && line="model_compare: FAIL $mode $corner, $side session stopped (status $status), log $log"
    fi
    verdicts+=("$line")
  done
done

summary=$out/summary.txt
tolerance=$(sed -n 's/^set tolerance *//p' "$root/scripts/model_compare.tcl")
{
  echo "Hand-off timing models of cfe_top against flat timing of the routed hierarchy"
  echo "models          $views"
  echo "top netlist     $COMPARE_TOP_NETLIST"
  echo "top parasitics  $COMPARE_TOP_SPEF"
  echo "partition       $COMPARE_PARTITION_NETLIST"
  echo "partition SPEF  $COMPARE_PARTITION_SPEF"
  echo "flat SPEF       $COMPARE_FLAT_SPEF"
  echo "constraints     $COMPARE_SDC"
  [ -n "$fault" ] && echo "planted fault   $fault"
  echo
  printf "%-6s %-6s %-10s %6s %8s %9s %-18s %9s %-18s %7s  %s\n" \
    mode corner group ports compared "setup ps" "at" "hold ps" "at" missing result
  for mode in $modes; do
    for corner in $corners; do
      groups=$out/${mode}_$corner.groups
      if [ -f "$groups" ]; then
        awk -v mode=$mode -v corner=$corner '
          NF != 9 { printf "%-6s %-6s line not parsed: %s\n", mode, corner, $0; next }
          { printf "%-6s %-6s %-10s %6s %8s %9s %-18s %9s %-18s %7s  %s\n",
              mode, corner, $1, $2, $3, $4, $5, $6, $7, $8, $9 }' "$groups"
      else
        printf "%-6s %-6s %-10s %6s %8s %9s %-18s %9s %-18s %7s  %s\n" $mode $corner - - - - - - - - FAIL
      fi
    done
  done
  echo
  echo "Differences are model slack less flat slack in ps, the largest by size in each group."
  echo "A positive difference means an optimistic model. Compared counts the ports with an arc"
  echo "on both sides, and missing counts the kinds of arc that one side lacks. The tolerance"
  echo "is $tolerance ps."
} >"$summary"
if grep -q "line not parsed" "$summary"; then
  failed=1
  echo "model_compare: FAIL a group table is not parsed, see $summary"
fi

printf '%s\n' "${verdicts[@]}"
echo "model_compare: summary in $summary"
exit $failed
