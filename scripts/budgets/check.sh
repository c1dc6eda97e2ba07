#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check.sh : port budgets against the flat run
# ------------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
jobs=${BUDGETS_CHECK_JOBS:-2}
max_tolerance=${BUDGETS_CHECK_MAX_TOLERANCE:-5}
min_tolerance=${BUDGETS_CHECK_MIN_TOLERANCE:-2}
session_seconds=${BUDGETS_CHECK_SECONDS:-3600}
inputs=${FLAT_TIMING_INPUTS:-$root/build/signoff}
break_input=${BUDGETS_CHECK_BREAK:-}
budgets=$root/constraints/budgets
out=$root/build/budgets/check${break_input:+_$break_input}
levels="fac_top fac_bank fac_dram"
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "BUDGETS CHECK FAIL $1"
  exit 1
}

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# optimistic: the bank's response output maximum cut by 150 ps in a copy of
# the budgets. missing: the bank's shift budgets left out of a copy.
case $break_input in
  "") ;;
  optimistic)
    mkdir -p "$out/budgets"
    cp "$budgets"/*.sdc "$out/budgets/"
    python3 - "$out/budgets/fac_bank.func.sdc" <<'PYTHON' || fail "cannot write the optimistic budget"
import re, sys
path = sys.argv[1]
text = open(path).read()
pattern = re.compile(r"(set_output_delay\s+\{\*\}\$outside -max )(\S+)(\s+\[get_ports \{resp_valid)")
match = pattern.search(text)
if not match:
    sys.exit("no response output maximum")
value = float(match.group(2)) - 150
open(path, "w").write(text[:match.start(2)] + "%g" % value + text[match.end(2):])
PYTHON
    budgets=$out/budgets ;;
  missing)
    mkdir -p "$out/budgets"
    cp "$budgets"/*.sdc "$out/budgets/"
    rm "$out/budgets/fac_bank.shift.sdc"
    budgets=$out/budgets ;;
  *) fail "unknown BUDGETS_CHECK_BREAK $break_input, expected optimistic or missing" ;;
esac

# ------------------------------------------------------------------------------
# Netlists, parasitics and Liberty
# ------------------------------------------------------------------------------

# The flat run's own inputs: each level's netlist and SS and FF SPEF from its
# sign-off run, and the cell, SRAM and PHY views of each corner.
netlists=""
spefs_slow=""
spefs_fast=""
for level in $levels; do
  netlist=$inputs/$level/layout/final.v
  for file in "$netlist" "$inputs/$level/parasitics/SS.spef" "$inputs/$level/parasitics/FF.spef"; do
    [ -s "$file" ] || fail "missing $file"
  done
  netlists="$netlists $netlist"
  spefs_slow="$spefs_slow $level $inputs/$level/parasitics/SS.spef"
  spefs_fast="$spefs_fast $level $inputs/$level/parasitics/FF.spef"
done

unset FLAT_TIMING_BREAK
source "$root/scripts/flat_timing/liberty.sh"

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# One mode and corner a session, as in flat timing
session() {
  local mode=$1 corner=$2 liberty spefs
  liberty=$(corner_liberty $corner)
  spefs=$([ "$corner" = slow ] && echo "$spefs_slow" || echo "$spefs_fast")
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_IDEAL_CLOCKS=0 FLAT_TIMING_BREAK= \
  FLAT_LIBERTY="$liberty" FLAT_NETLISTS="$netlists" FLAT_SPEFS="$spefs" \
  FLAT_PARTITIONS="fac_bank fac_dram" FLAT_SDC=$root/constraints/fac_top.$mode.sdc \
  FLAT_PARTITION_SDCS="fac_bank $root/constraints/fac_bank.$mode.sdc fac_dram $root/constraints/fac_dram.$mode.sdc" \
  FLAT_REPORT=$out/$mode.$corner.rpt FLAT_RESULT=$out/$mode.$corner.flat \
  FLAT_SCRIPT=$root/scripts/flat_timing/flat_timing.tcl \
  BUDGETS_CHECK_SDC_DIR=$budgets BUDGETS_CHECK_MAX_TOLERANCE=$max_tolerance BUDGETS_CHECK_MIN_TOLERANCE=$min_tolerance \
  BUDGETS_CHECK_RESULT=$out/$mode.$corner.result \
    timeout "$session_seconds" sta -no_init -no_splash -threads 1 -exit \
    "$root/scripts/budgets/check.tcl" > "$out/$mode.$corner.log" 2>&1
  echo $? > "$out/$mode.$corner.status"
}

start=$(date +%s)
run_sessions

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

verdict=PASS
for mode in func shift; do
  for corner in slow fast; do
    status=$(cat "$out/$mode.$corner.status" 2>/dev/null || echo none)
    if [ -s "$out/$mode.$corner.result" ]; then
      cat "$out/$mode.$corner.result"
    else
      echo "BUDGETS CHECK FAIL $mode $corner: session ended with status $status and no result, see $out/$mode.$corner.log"
      tail -5 "$out/$mode.$corner.log" | sed "s/^/  /"
      verdict=FAIL
    fi
    [ "$status" = 0 ] || verdict=FAIL
  done
done
echo "BUDGETS CHECK $verdict in $(( $(date +%s) - start )) s, budgets from $budgets"
[ $verdict = PASS ]
