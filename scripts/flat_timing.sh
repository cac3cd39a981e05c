#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat timing of the hierarchy by mode and corner
# ============================================================================
#
# Usage: scripts/flat_timing.sh [--placed] [--modes LIST] [--corners LIST]
#                               [--fault NAME] [--jobs N] [--out DIR]

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
modes="high low shift"
corners="slow fast"
fault=
jobs=4
placed=0
out=
while [ $# -gt 0 ]; do
  case $1 in
    --placed)  placed=1; shift ;;
    --modes)   modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --fault)   fault=$2; shift 2 ;;
    --jobs)    jobs=$2; shift 2 ;;
    --out)     out=$2; shift 2 ;;
    *) echo "flat_timing: FAIL unknown option $1" >&2; exit 2 ;;
  esac
done
if [ -z "$out" ]; then
  out=$root/build/flat_timing
  [ $placed = 1 ] && out=$out/placed
  [ -n "$fault" ] && out=$out/fault_$fault
fi
mkdir -p "$out"

: "${FLOW_HOME:?FLOW_HOME is not set}"
for tool in sta make python3; do
  command -v $tool >/dev/null || { echo "flat_timing: FAIL $tool not found"; exit 1; }
done

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

partition=$root/build/fetch_channel_be/results/asap7/fetch_channel/base
top=${FLAT_TOP_DIR:-$root/build/cfe_top_be/results/asap7/cfe_top/base}
export FLAT_PARTITION_NETLIST=${FLAT_PARTITION_NETLIST:-$partition/6_final.v}
export FLAT_PARTITION_SPEF=${FLAT_PARTITION_SPEF:-$partition/6_final.spef}
export FLAT_SDC=${FLAT_SDC:-$root/constraints/cfe_top.sdc}

# The placed top has no tree and no parasitics; its figures only show that
# the hierarchy reads and links.
if [ $placed = 1 ]; then
  placed_odb=$root/build/cfe_top/results/asap7/cfe_top/base/3_place.odb
  netlist=$root/build/flat_timing/placed/cfe_top_3_place.v
  mkdir -p "$(dirname "$netlist")"
  if [ ! -f "$netlist" ] || [ "$placed_odb" -nt "$netlist" ]; then
    echo "read_db $placed_odb
write_verilog $netlist" >"$netlist.tcl"
    if ! openroad -no_init -exit "$netlist.tcl" >"$netlist.log" 2>&1; then
      echo "flat_timing: FAIL netlist of $placed_odb not written"
      exit 1
    fi
  fi
  export FLAT_TOP_NETLIST=$netlist
  export FLAT_TOP_SPEF=none
else
  export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$top/6_final.v}
  export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-$top/6_final.spef}
fi

# ----------------------------------------------------------------------------
# Flat parasitics
# ----------------------------------------------------------------------------

# OpenSTA keeps one parasitic network for a net and the nets joined to it
# through partition pins, so reading the top's SPEF and each partition's with
# -path leaves every boundary net with the segment read last. The two
# extractions are stitched into one SPEF instead. The placed top has no top
# segment to lose.
export FLAT_SPEF=none
if [ "$FLAT_TOP_SPEF" != none ]; then
  stitch_options=()
  case $fault in
    spef)     stitch_options=(--omit-instance u_channel2) ;;
    boundary) stitch_options=(--omit-top-segment "u_channel5/wr_data[255]") ;;
  esac
  FLAT_SPEF=$out/cfe_top_flat.spef
  python3 "$root/scripts/stitch_spef.py" "${stitch_options[@]}" \
    "$FLAT_TOP_SPEF" "$FLAT_PARTITION_SPEF" "$FLAT_SPEF" >"$out/stitch.log" 2>&1
  status=$?
  cat "$out/stitch.log"
  if [ $status != 0 ] || ! grep -q "^stitch_spef: PASS" "$out/stitch.log"; then
    echo "flat_timing: FAIL parasitics not stitched, see $out/stitch.log"
    exit 1
  fi
fi

# Libraries as the flow reads them, and the SRAM's single view
library_list() {
  make -s -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/fetch_channel/config.mk" \
    WORK_HOME="$out/make" "print-$1" | sed -n "s/^$1: //p"
}
sram_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x256.lib
slow_libs="$(library_list SLOW_LIB_FILES) $sram_lib"
fast_libs="$(library_list FAST_LIB_FILES) $sram_lib"

# ----------------------------------------------------------------------------
# Sessions, one mode and corner each
# ----------------------------------------------------------------------------

session() {
  local mode=$1 corner=$2 libs
  libs=$slow_libs
  [ "$corner" = fast ] && libs=$fast_libs
  local start=$(date +%s)
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS="$libs" FLAT_OUT="$out" FLAT_FAULT="$fault" \
    sta -no_init -no_splash -threads 1 -exit "$root/scripts/flat_timing.tcl" \
    >"$out/${mode}_$corner.log" 2>&1
  local status=$?
  echo "$status $(( $(date +%s) - start ))" >"$out/${mode}_$corner.status"
}

for mode in $modes; do
  for corner in $corners; do
    rm -f "$out/${mode}_$corner".{log,result,paths,status}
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

# A session passes only on a clean exit with its own PASS line.
failed=0
verdicts=()
for mode in $modes; do
  for corner in $corners; do
    log=$out/${mode}_$corner.log
    status=crashed
    seconds=0
    [ -f "$out/${mode}_$corner.status" ] && read -r status seconds <"$out/${mode}_$corner.status"
    line=$(grep -E "^flat_timing: (PASS|FAIL)" "$log" 2>/dev/null | tail -1)
    if [ "$status" != 0 ] || ! echo "$line" | grep -q "^flat_timing: PASS"; then
      failed=1
      [ -z "$line" ] && line="flat_timing: FAIL $mode $corner, no verdict (status $status), log $log"
    fi
    verdicts+=("$line")
    grep -E "^FAIL " "$log" 2>/dev/null | sed "s/^/  $mode $corner: /"
  done
done

summary=$out/summary.txt
{
  echo "Flat timing of cfe_top with eight fetch_channel copies"
  echo "top netlist      $FLAT_TOP_NETLIST"
  echo "top parasitics   $FLAT_TOP_SPEF"
  echo "partition        $FLAT_PARTITION_NETLIST"
  echo "partition SPEF   $FLAT_PARTITION_SPEF"
  echo "flat parasitics  $FLAT_SPEF"
  [ -n "$fault" ] && echo "planted fault    $fault"
  echo
  printf "%-6s %-6s %10s %12s %6s %10s %12s %6s %6s  %s\n" \
    mode corner "setup WNS" "setup TNS" count "hold WNS" "hold TNS" count time result
  for mode in $modes; do
    for corner in $corners; do
      result=$out/${mode}_$corner.result
      if [ -f "$result" ]; then
        awk -v mode=$mode -v corner=$corner '
          { value[$1] = $2 }
          END {
            printf "%-6s %-6s %10s %12s %6s %10s %12s %6s %5ss  %s\n", mode, corner,
              value["setup_wns"], value["setup_tns"], value["setup_violators"],
              value["hold_wns"], value["hold_tns"], value["hold_violators"],
              value["seconds"], (value["failures"] == 0 ? "PASS" : "FAIL")
          }' "$result"
      else
        printf "%-6s %-6s %10s %12s %6s %10s %12s %6s %6s  %s\n" $mode $corner - - - - - - - FAIL
      fi
    done
  done
  echo
  printf "%-18s %-6s %10s %8s  %s\n" target mode "figure ps" "limit ps" result
  for mode in $modes; do
    grep -hE "^(PASS|FAIL) (skew|insertion)/" "$out/${mode}_slow.log" 2>/dev/null |
      awk -v mode=$mode '{ printf "%-18s %-6s %10s %8s  %s\n", $2, mode, $3, $7 + 0, $1 }'
  done
  echo "Times are in ps; counts are violating endpoints."
} >"$summary"

printf '%s\n' "${verdicts[@]}"
echo "flat_timing: summary in $summary"
exit $failed
