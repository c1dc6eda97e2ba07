#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# flat_timing.sh : flat timing of all levels at both corners
# ------------------------------------------------------------------------------
set -uo pipefail

# Usage: flat_timing.sh [final|place]

stage=${1:-final}
root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
jobs=${FLAT_TIMING_JOBS:-3}
session_seconds=${FLAT_TIMING_SECONDS:-3600}
inputs=${FLAT_TIMING_INPUTS:-$root/build/signoff}
out=$root/build/flat_timing/$stage
levels="fac_top fac_bank fac_dram"
mkdir -p "$out"

fail() {
  echo "FLAT FAIL $1"
  echo "FLAT TIMING FAIL"
  exit 1
}

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------

# The final stage reads each level's netlist and its extracted SPEF of each
# corner from that level's sign-off run (build/signoff/LEVEL: layout/final.v
# and parasitics/SS.spef and FF.spef). FLAT_TIMING_INPUTS names another
# folder of such runs, for example a copy kept while the levels are rebuilt.
# The place stage reads the views that placed_views.tcl writes from
# 3_place.odb, with estimated parasitics, for trials before routing; they
# serve both corners.
netlists=""
spefs_slow=""
spefs_fast=""
missing=0
for level in $levels; do
  case $stage in
    final)
      signoff=$inputs/$level
      netlist=$signoff/layout/final.v
      slow=$signoff/parasitics/SS.spef
      fast=$signoff/parasitics/FF.spef ;;
    place)
      netlist=$out/views/$level.v
      slow=$out/views/$level.spef
      fast=$slow ;;
    *)
      fail "unknown stage $stage, expected final or place" ;;
  esac
  for file in "$netlist" "$slow" "$fast"; do
    if [ ! -s "$file" ]; then
      echo "FLAT FAIL missing $file"
      missing=1
    fi
  done
  netlists="$netlists $netlist"
  spefs_slow="$spefs_slow $level $slow"
  spefs_fast="$spefs_fast $level $fast"
done
[ $missing -eq 0 ] || fail "inputs missing"

# ------------------------------------------------------------------------------
# Liberty of each corner
# ------------------------------------------------------------------------------

# The cell lists come from the platform as the flow configures it, and the
# SRAM views from the partitions' own settings. The SRAMs have typical views
# only, which serve both corners.
orfs_setting() {
  ${MAKE:-make} -s --no-print-directory -C "$flow_home" \
    DESIGN_CONFIG="$root/flow/$1/config.mk" WORK_HOME="$out/orfs" "print-$2" |
    sed -n "s/^$2: //p"
}

cells_slow=$(orfs_setting fac_top WC_NLDM_LIB_FILES)
cells_fast=$(orfs_setting fac_top BC_NLDM_LIB_FILES)
srams="$(orfs_setting fac_bank ADDITIONAL_LIBS) $(orfs_setting fac_dram ADDITIONAL_LIBS)"
phy=$root/macros/dram_phy
for list in "$cells_slow" "$cells_fast" "$srams"; do
  [ -n "${list// /}" ] || fail "no Liberty list from $flow_home"
  for file in $list; do
    [ -s "$file" ] || fail "missing Liberty $file"
  done
done

# Clock gates held open
# The platform's ICG cells pass no rising clock edge in OpenSTA once SE is
# held at 1, so every session reads copies of the cell Liberty in which
# icg_liberty.py has removed the condition that does it.
# FLAT_TIMING_BREAK=liberty keeps the platform's own files.
if [ "${FLAT_TIMING_BREAK:-}" = liberty ]; then
  echo "FLAT break: the platform's own cell Liberty, whose clock gates pass no rising edge under scan_en"
else
  rm -rf "$out/liberty"
  mkdir -p "$out/liberty"
  log=$out/liberty/icg_liberty.log
  cells_slow=$(python3 "$root/scripts/flat_timing/icg_liberty.py" "$out/liberty" $cells_slow 2>> "$log") ||
    fail "slow cell Liberty not copied: $(tail -1 "$log")"
  cells_fast=$(python3 "$root/scripts/flat_timing/icg_liberty.py" "$out/liberty" $cells_fast 2>> "$log") ||
    fail "fast cell Liberty not copied: $(tail -1 "$log")"
fi

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

if [ "$stage" = place ]; then
  echo "FLAT note: placed databases, estimated parasitics and ideal clocks; not sign-off figures"
fi

# One corner a session, because a second corner in a session mixes the
# corners' clock latencies, and one mode a session, because a session keeps
# every constraint that it has read.
session() {
  local mode=$1 corner=$2 liberty spefs
  if [ "$corner" = slow ]; then
    liberty="$cells_slow $srams $phy/dram_phy_ss.lib"
    spefs=$spefs_slow
  else
    liberty="$cells_fast $srams $phy/dram_phy_ff.lib"
    spefs=$spefs_fast
  fi
  rm -f "$out/$mode.$corner.result"
  FLAT_MODE=$mode FLAT_CORNER=$corner \
  FLAT_LIBERTY="$liberty" FLAT_NETLISTS="$netlists" FLAT_SPEFS="$spefs" \
  FLAT_PARTITIONS="fac_bank fac_dram" \
  FLAT_SDC=$root/constraints/fac_top.$mode.sdc \
  FLAT_PARTITION_SDCS="fac_bank $root/constraints/fac_bank.$mode.sdc fac_dram $root/constraints/fac_dram.$mode.sdc" \
  FLAT_IDEAL_CLOCKS=$([ "$stage" = place ] && echo 1 || echo 0) \
  FLAT_REPORT=$out/$mode.$corner.rpt FLAT_RESULT=$out/$mode.$corner.result \
  FLAT_TIMING_BREAK=${FLAT_TIMING_BREAK:-} \
    timeout "$session_seconds" sta -no_init -no_splash -threads 1 -exit \
    "$root/scripts/flat_timing/flat_timing.tcl" > "$out/$mode.$corner.log" 2>&1
  echo $? > "$out/$mode.$corner.status"
}

command -v sta > /dev/null || fail "sta is not on PATH"
start=$(date +%s)
for corner in slow fast; do
  for mode in func shift; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    session $mode $corner &
  done
done
wait

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

verdict=PASS
for corner in slow fast; do
  for mode in func shift; do
    status=$(cat "$out/$mode.$corner.status" 2>/dev/null || echo none)
    if [ -s "$out/$mode.$corner.result" ]; then
      cat "$out/$mode.$corner.result"
      grep -q "  PASS$" "$out/$mode.$corner.result" || verdict=FAIL
    else
      echo "FLAT FAIL $mode $corner: session ended with status $status and no result, see $out/$mode.$corner.log"
      tail -5 "$out/$mode.$corner.log" | sed "s/^/  /"
      verdict=FAIL
    fi
    [ "$status" = 0 ] || verdict=FAIL
  done
done
echo "FLAT TIMING $verdict in $(( $(date +%s) - start )) s, reports in $out"
[ $verdict = PASS ]
