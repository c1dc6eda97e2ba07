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

source "$root/scripts/flat_timing/liberty.sh"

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
  liberty=$(corner_liberty $corner)
  spefs=$([ "$corner" = slow ] && echo "$spefs_slow" || echo "$spefs_fast")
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

start=$(date +%s)
run_sessions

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
