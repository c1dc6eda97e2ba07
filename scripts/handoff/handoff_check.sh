#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# handoff_check.sh : abstract LEF and timing models read back
# ------------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cores=${HANDOFF_CORES:-2}
session_seconds=${HANDOFF_SECONDS:-3600}
tolerance=${HANDOFF_TOLERANCE_PS:-5}
break_input=${HANDOFF_CHECK_BREAK:-}
views=$root/build/handoff/views
work=$root/build/handoff/work
out=$root/build/handoff/check${break_input:+_$break_input}
results=$root/build/flow/fac_top/results/asap7/fac_top/base
signoff=$root/build/signoff/fac_top

fail() {
  echo "HANDOFF CHECK FAIL $1"
  exit 1
}

for file in "$results/6_final.odb" "$views/fac_top.lef" "$work/fac_top.model.sdc" \
            "$views/fac_top_slow.lib" "$views/fac_top_typ.lib" "$views/fac_top_fast.lib" \
            "$views/fac_top_slow_early.lib" "$views/fac_top_typ_early.lib" "$views/fac_top_fast_early.lib" \
            "$signoff/parasitics/SS.spef" "$signoff/parasitics/TT.spef" "$signoff/parasitics/FF.spef"; do
  [ -s "$file" ] || fail "missing $file (run make handoff first)"
done
rm -rf "$out"
mkdir -p "$out"

orfs_work="$out/orfs"
source "$root/scripts/handoff/corners.sh"

liberty() {
  echo "${cells[$1]} $root/build/flow/fac_bank/results/asap7/fac_bank/base/fac_bank_$1.lib" \
       "$root/build/flow/fac_dram/results/asap7/fac_dram/base/fac_dram_$1.lib $root/macros/dram_phy/dram_phy_${phy[$1]}.lib"
}

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# abstract: one signal pin moved 1 um along its edge in a copy of the LEF.
# model: one input's setup arc raised by 50 ps in a copy of the slow model.
# driver: a slow model written with the SDC's driving cell on every input.
# early: the slow late model read for early paths too.
lef=$views/fac_top.lef
declare -A model early
for corner in slow typ fast; do
  model[$corner]=$views/fac_top_$corner.lib
  early[$corner]=$views/fac_top_${corner}_early.lib
done
case $break_input in
  "") ;;
  abstract)
    lef=$out/broken.lef
    python3 - "$views/fac_top.lef" "$lef" <<'EOF' || fail "cannot write the broken LEF"
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"(PIN ring_in_valid\n(?:.*\n)*?\s+RECT\s+)([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)")
match = pattern.search(text)
if not match:
    sys.exit("no ring_in_valid rectangle")
x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
moved = "%s%.3f %.3f %.3f %.3f" % (match.group(1), x0, y0 + 1, x1, y1 + 1)
open(sys.argv[2], "w").write(text[:match.start()] + moved + text[match.end():])
EOF
    ;;
  model)
    model[slow]=$out/broken_slow.lib
    python3 - "$views/fac_top_slow.lib" "${model[slow]}" <<'EOF' || fail "cannot write the broken model"
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r'(pin\("ring_in_valid"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-\d.]+)', re.S)
match = pattern.search(text)
if not match or 'pin("' in match.group(1)[5:]:
    sys.exit("no setup arc on ring_in_valid")
raised = "%s%.5f" % (match.group(1), float(match.group(2)) + 50)
open(sys.argv[2], "w").write(text[:match.start()] + raised + text[match.end():])
EOF
    ;;
  driver)
    mkdir -p "$out/driver"
    HANDOFF_DRIVER=keep HANDOFF_CORNER=slow HANDOFF_OUT=$out/driver HANDOFF_ODB=$results/6_final.odb \
    HANDOFF_LIBERTY="$(liberty slow)" HANDOFF_SDC=$root/constraints/fac_top.func.sdc \
    HANDOFF_SPEF=$signoff/parasitics/SS.spef \
      timeout "$session_seconds" openroad -no_init -no_splash -threads "$cores" -exit \
      "$root/scripts/handoff/model.tcl" > "$out/driver/model.log" 2>&1 || fail "cannot write the model with its driver"
    model[slow]=$out/driver/fac_top_slow.lib
    ;;
  early) early[slow]=${model[slow]} ;;
  *) fail "unknown HANDOFF_CHECK_BREAK $break_input, expected abstract, model, driver or early" ;;
esac

# ------------------------------------------------------------------------------
# Abstract LEF
# ------------------------------------------------------------------------------

verdict=PASS
HANDOFF_ODB=$results/6_final.odb HANDOFF_LEF=$lef \
  timeout "$session_seconds" openroad -no_init -no_splash -threads "$cores" -exit \
  "$root/scripts/handoff/check_abstract.tcl" > "$out/abstract.log" 2>&1
status=$?
grep "^ABSTRACT" "$out/abstract.log" || tail -20 "$out/abstract.log"
if [ $status -ne 0 ] || ! grep -q "^ABSTRACT PASS" "$out/abstract.log"; then
  grep -q "^ABSTRACT FAIL$" "$out/abstract.log" || echo "ABSTRACT FAIL session ended with status $status"
  verdict=FAIL
fi

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

# The design side writes the wrapper and the port constraints that the model
# side then reads, one corner a session on each side. The model side reads
# the early model for early paths.
for corner in slow typ fast; do
  mkdir -p "$out/$corner"
  for file in $(liberty $corner); do
    [ -s "$file" ] || fail "missing Liberty $file"
  done

  HANDOFF_SIDE=design HANDOFF_CORNER=$corner HANDOFF_OUT=$out/$corner HANDOFF_ODB=$results/6_final.odb \
  HANDOFF_LIBERTY="$(liberty $corner)" HANDOFF_SDC=$work/fac_top.model.sdc \
  HANDOFF_SPEF=$signoff/parasitics/${spef[$corner]}.spef \
    timeout "$session_seconds" openroad -no_init -no_splash -threads "$cores" -exit \
    "$root/scripts/handoff/port_timing.tcl" > "$out/$corner/design.log" 2>&1 ||
    { echo "PORTS $corner FAIL design session ended with status $?, see $out/$corner/design.log"; verdict=FAIL; continue; }

  HANDOFF_SIDE=model HANDOFF_CORNER=$corner HANDOFF_OUT=$out/$corner HANDOFF_LIBERTY="${model[$corner]}" \
  HANDOFF_EARLY_LIBERTY="${early[$corner]}" HANDOFF_WRAPPER=$out/$corner/wrapper.v HANDOFF_SDC=$out/$corner/ports.sdc \
    timeout "$session_seconds" sta -no_init -no_splash -threads "$cores" -exit \
    "$root/scripts/handoff/port_timing.tcl" > "$out/$corner/model.log" 2>&1 ||
    { echo "PORTS $corner FAIL model session ended with status $?, see $out/$corner/model.log"; verdict=FAIL; continue; }

  tclsh "$root/scripts/handoff/compare_ports.tcl" $corner "$out/$corner/design.ports" "$out/$corner/model.ports" \
    "$tolerance" "$out/$corner/design.loaded.ports" "$out/$corner/model.loaded.ports" || verdict=FAIL
done

echo "HANDOFF CHECK $verdict"
[ $verdict = PASS ]
