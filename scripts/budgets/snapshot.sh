#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# snapshot.sh : copy of the routed top that the budgets read
# ------------------------------------------------------------------------------
set -uo pipefail

# Usage: snapshot.sh DIR

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:?snapshot folder}
build=$root/build
top=$build/flow/fac_top/results/asap7/fac_top/base
signoff=$build/signoff/fac_top

fail() {
  echo "BUDGETS FAIL $1"
  exit 1
}

copy() {
  [ -s "$1" ] || fail "missing $1"
  mkdir -p "$out/$2"
  cp -p "$1" "$out/$2/" || fail "cannot copy $1"
}

# The SHA-256 of one input in the sign-off run's report, or a failure.
signoff_input() {
  python3 -c 'import json, sys
inputs = json.load(open(sys.argv[1])).get("inputs", {})
if sys.argv[2] not in inputs:
    sys.exit(1)
print(inputs[sys.argv[2]])' "$signoff/report.json" "$1"
}

rm -rf "$out"

# Routed top and its sign-off run
copy "$top/6_final.odb" top
copy "$signoff/parasitics/SS.spef" signoff
copy "$signoff/parasitics/FF.spef" signoff
for mode in func shift; do
  for corner in SS FF; do
    copy "$signoff/timing/$mode/$corner/sta.tsv" "signoff/timing/$mode/$corner"
  done
done
copy "$root/constraints/fac_top.func.sdc" constraints
copy "$root/constraints/fac_top.shift.sdc" constraints

# The parasitics and timing must belong to this database, not to a top that
# has been routed again since its sign-off run.
cmp -s "$out/top/6_final.odb" "$signoff/layout/final.odb" ||
  fail "$top/6_final.odb is not the database of the sign-off run in $signoff"

# Partition views and leads of both corners
for level in fac_bank fac_dram; do
  short=${level#fac_}
  for corner in slow fast; do
    copy "$build/flow/$level/results/asap7/$level/base/${level}_$corner.lib" "$short"
    copy "$build/flow/$level/results/asap7/$level/base/${level}_$corner.clock" "$short"
  done
  # BUDGETS_BREAK=view puts the bank's fast view in place of its slow one.
  if [ "${BUDGETS_BREAK:-}" = view ] && [ $level = fac_bank ]; then
    cp "$out/$short/${level}_fast.lib" "$out/$short/${level}_slow.lib"
  fi

  # The views must be those that the top's sign-off run read, as its report
  # records them. Up to the top's ECO the top is placed and routed on its
  # partitions' global-routing views, while its ECO and sign-off read the
  # routed ones, so the top's own copies are no reference.
  for corner in slow fast; do
    view=build/flow/$level/results/asap7/$level/base/${level}_$corner.lib
    recorded=$(signoff_input "$view") || fail "the sign-off run in $signoff records no $view"
    actual=$(sha256sum "$out/$short/${level}_$corner.lib" | cut -d' ' -f1)
    [ "$recorded" = "$actual" ] ||
      fail "$view differs from the view that the sign-off run in $signoff read"
  done
done

# PHY
copy "$root/macros/dram_phy/dram_phy_ss.lib" phy
copy "$root/macros/dram_phy/dram_phy_ff.lib" phy

echo "BUDGETS inputs copied to $out"
