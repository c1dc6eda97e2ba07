#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# handoff.sh : fac_top hand-off views and their manifest
# ------------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cores=${HANDOFF_CORES:-2}
session_seconds=${HANDOFF_SECONDS:-3600}
out=$root/build/handoff
work=$out/work
levels="fac_top fac_bank fac_dram"

fail() {
  echo "HANDOFF FAIL $1"
  exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# Every view comes from the routed database that the level's sign-off run
# read, so each run's record of 6_final.odb and 6_final.gds must match the
# files as they are now.
results() {
  echo "$root/build/flow/$1/results/asap7/$1/base"
}

recorded() {
  python3 -c 'import json, sys
inputs = json.load(open(sys.argv[1]))["inputs"]
print(inputs.get(sys.argv[2], "none"))' "$1" "$2"
}

for level in $levels; do
  signoff=$root/build/signoff/$level
  for file in "$(results $level)/6_final.odb" "$(results $level)/6_final.gds" "$signoff/report.json" \
              "$signoff/layout/final.v" "$signoff/layout/final.pg.v" \
              "$signoff/parasitics/SS.spef" "$signoff/parasitics/TT.spef" "$signoff/parasitics/FF.spef"; do
    [ -s "$file" ] || fail "missing $file"
  done
  for stage in odb gds; do
    path="build/flow/$level/results/asap7/$level/base/6_final.$stage"
    want=$(recorded "$signoff/report.json" "$path") || fail "unreadable $signoff/report.json"
    have=$(sha256sum "$root/$path" | cut -d' ' -f1)
    [ "$want" = "$have" ] || fail "$path is not the one that the sign-off run in build/signoff/$level read"
  done
  echo "HANDOFF $level: routed database and GDS as read by build/signoff/$level"
done

rm -rf "$out/views" "$work"
mkdir -p "$out/views" "$work"

# ------------------------------------------------------------------------------
# Liberty of each corner
# ------------------------------------------------------------------------------

orfs_work="$work/orfs"
source "$root/scripts/handoff/corners.sh"

liberty() {
  local corner=$1 files
  files="${cells[$corner]} $(results fac_bank)/fac_bank_$corner.lib $(results fac_dram)/fac_dram_$corner.lib"
  files="$files $root/macros/dram_phy/dram_phy_${phy[$corner]}.lib"
  for file in $files; do
    [ -s "$file" ] || fail "missing Liberty $file"
  done
  echo "$files"
}

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

top_odb=$(results fac_top)/6_final.odb
top_signoff=$root/build/signoff/fac_top

session() {
  local name=$1 script=$2
  shift 2
  env "$@" HANDOFF_ODB="$top_odb" HANDOFF_OUT="$work" \
    timeout "$session_seconds" openroad -no_init -no_splash -threads "$cores" -exit "$script" \
    > "$work/$name.log" 2>&1 || fail "session $name ended with status $?, see $work/$name.log"
  echo "HANDOFF $name: $(grep -h 'FLW-102[0-9]' "$work/$name.log" | sed 's/^\[INFO FLW-[0-9]*\] //' | tr '\n' ' ')"
}

# One model a session, late and early at each corner. The early one takes
# its checks from the late one, so it runs second. The slow late one also
# writes the LEF.
for corner in slow typ fast; do
  for early in 0 1; do
    session "model_$corner$([ $early = 1 ] && echo _early)" "$root/scripts/handoff/model.tcl" \
      HANDOFF_CORNER=$corner HANDOFF_EARLY=$early HANDOFF_LIBERTY="$(liberty $corner)" \
      HANDOFF_SDC="$root/constraints/fac_top.func.sdc" \
      HANDOFF_SPEF="$top_signoff/parasitics/${spef[$corner]}.spef"
  done
done

# One mode a session, because a session keeps every constraint it has read
for mode in func shift; do
  session "sdc_$mode" "$root/scripts/handoff/sdc.tcl" \
    HANDOFF_MODE=$mode HANDOFF_LIBERTY="$(liberty slow)" \
    HANDOFF_SDC="$root/constraints/fac_top.$mode.sdc" \
    HANDOFF_SPEF="$top_signoff/parasitics/SS.spef"
done

# ------------------------------------------------------------------------------
# Views and manifest
# ------------------------------------------------------------------------------

manifest=$out/views/MANIFEST
printf "%-28s %-64s %s\n" file sha256 source > "$manifest"

# $1 file in views, $2 source text
record() {
  [ -s "$out/views/$1" ] || fail "no $1 written"
  printf "%-28s %-64s %s\n" "$1" "$(sha256sum "$out/views/$1" | cut -d' ' -f1)" "$2" >> "$manifest"
}

# $1 source, $2 name in views
take() {
  cp "$1" "$out/views/$2" || fail "cannot copy $1"
  record "$2" "copy of ${1#$root/} ($(sha256sum "$1" | cut -c1-12))"
}

take "$(results fac_top)/6_final.gds" fac_top.gds

cp "$work/fac_top.lef" "$out/views/fac_top.lef"
record fac_top.lef "write_abstract_lef -bloat_occupied_layers, scripts/handoff/model.tcl on build/flow/fac_top/results/asap7/fac_top/base/6_final.odb"

for corner in slow typ fast; do
  cp "$work/fac_top_$corner.lib" "$out/views/fac_top_$corner.lib"
  record "fac_top_$corner.lib" "write_timing_model, scripts/handoff/model.tcl on 6_final.odb, build/signoff/fac_top/parasitics/${spef[$corner]}.spef, constraints/fac_top.func.sdc without set_driving_cell; mean clk arrival $(cat "$work/fac_top_$corner.clock") ps"
  cp "$work/fac_top_${corner}_early.lib" "$out/views/fac_top_${corner}_early.lib"
  record "fac_top_${corner}_early.lib" "the same with the cells' capacitance ranges closed to their low end, for early paths; mean clk arrival $(cat "$work/fac_top_${corner}_early.clock") ps"
done

for mode in func shift; do
  cp "$work/fac_top.$mode.sdc" "$out/views/fac_top.$mode.sdc"
  record "fac_top.$mode.sdc" "write_sdc, scripts/handoff/sdc.tcl: constraints/fac_top.$mode.sdc resolved on 6_final.odb with build/signoff/fac_top/parasitics/SS.spef"
done

for level in $levels; do
  signoff=$root/build/signoff/$level
  take "$signoff/layout/final.v" "$level.v"
  take "$signoff/layout/final.pg.v" "$level.pg.v"
  for corner in SS FF; do
    take "$signoff/parasitics/$corner.spef" "$level.$corner.spef"
  done
done

echo "HANDOFF views written to $out/views, $(($(wc -l < "$manifest") - 1)) files listed in $manifest"
