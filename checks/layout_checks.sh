#!/usr/bin/env bash
# Own checks of the routed levels, after their sign-off runs
set -uo pipefail
cd "$(dirname "$0")/.."

# REV=b0 judges the ECO's layouts in build/LEVEL_b0 and their sign-off runs, REV=c0
# the C0 top in build/pme_top_c0 with B0's partitions, REV=d0 the 1.1 GHz grade in
# build/LEVEL_d0 with its own settings and limits, and REV=e0 the E0 top in
# build/pme_top_e0 with D0's partitions, settings and limits. The checks' self-tests run
# with A0 alone, since they test the checks and not a layout, except the chain order
# check's, which runs with C0, and the spare check's, which runs with D0.
rev=${REV:-a0}
suffix=$([ "$rev" = a0 ] || echo "_$rev")
label=layout_checks${suffix}
logs=build/layout_checks${suffix}
source checks/steps.sh

# Take each level's folder from make's revision map
declare -A folder
set -- ${REV_FOLDERS:?no level folders: run the checks through make layout-checks}
while [ $# -ge 2 ]; do
  folder[$1]=$2
  shift 2
done

# No control output unknown after reset, and the check on an unreset copy
if [ "$rev" = a0 ]; then
  step four-state make four-state
  step four-state-selftest make four-state-selftest
fi
[[ $rev = c0 || $rev = d0 || $rev = e0 ]] && step four-state make REV=$rev four-state

# A shift through all 24 chains of the routed slice, and the check on a cut chain
step scan-shift make LEVEL=pme_top BUILD=build/${folder[pme_top]} REV=$rev SCAN_STAGE=final scan-shift
[ "$rev" = a0 ] && step scan-shift-selftest make SCAN_STAGE=final scan-shift-selftest

# The order of every chain against B0's (C0) or D0's (E0), and the check on a swapped pair
if [[ $rev = c0 || $rev = e0 ]]; then
  step scan-order make REV=$rev scan-order
fi
[ "$rev" = c0 ] && step scan-order-selftest make scan-order-selftest

# Utilization, scan, SLVT share and hold buffers of each routed level. The top reads
# its partitions' outlines from this revision's views, because D0's are wider.
views="build/${folder[pme_bank]}/views/pme_bank.lef build/${folder[pme_result]}/views/pme_result.lef"
for level in pme_bank pme_result pme_top; do
  if [[ $rev = d0 || $rev = e0 ]]; then
    settings=flow/$level.d0.mk
    limits=signoff/${level}_d0.limits.toml
  else
    settings=flow/$level.mk
    limits=signoff/$level.limits.toml
  fi
  step "targets-$level" python3 checks/floorplan_targets.py "$level" "build/${folder[$level]}/final.def" \
    --settings "$settings" --limits "$limits" --views $views
  step "cells-$level" make LEVEL=$level BUILD=build/${folder[$level]} CELL_STAGE=final cell-targets
done
if [ "$rev" = a0 ]; then
  step targets-selftest checks/floorplan_selftest.sh build/pme_bank/final.def
  step cells-selftest make CELL_STAGE=final cell-targets-selftest
fi

# Clock insertion delay of the partitions
step clock-targets make REV=$rev clock-targets
[ "$rev" = a0 ] && step clock-targets-selftest make clock-targets-selftest

# The spare groups of every level, and the check on a group short of a cell
[[ $rev = d0 || $rev = e0 ]] && step spare-inventory make REV=$rev spare-inventory
[ "$rev" = d0 ] && step spare-inventory-selftest make spare-inventory-selftest

# The partitions' port budgets against the routed D0 or E0 top, and the check on damaged budgets
[[ $rev = d0 || $rev = e0 ]] && step partition-budgets make REV=$rev partition-budgets
[ "$rev" = d0 ] && step partition-budgets-selftest make partition-budgets-selftest

# Flat timing across the levels, and the check with the period halved
step flat-timing make REV=$rev flat-timing
[ "$rev" = a0 ] && step flat-timing-selftest make flat-timing-selftest

# Stand-ins where sign-off does not judge the slice as built, and the static IR drop
# of the whole slice with each partition's current where it is drawn
step nested-pins make REV=$rev nested-pins
[ "$rev" = a0 ] && step nested-pins-selftest make nested-pins-selftest
step macro-power make REV=$rev macro-power
[ "$rev" = a0 ] && step macro-power-selftest make macro-power-selftest
step flat-ir make REV=$rev flat-ir
[ "$rev" = a0 ] && step flat-ir-selftest make flat-ir-selftest

finish
