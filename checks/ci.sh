#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

label=ci
logs=build/ci
source checks/steps.sh

# Testbench, coverage, mutants and the design description on the RTL
step function signoff run signoff/pme_top.toml --only lock,design,bench,coverage,mutants --out "$logs/signoff-function"

# Revision C0's design description and testbench on the patched sources
step c0-sources make c0-sources
step c0-function signoff run signoff/pme_top_c0.toml --only lock,design,bench --out "$logs/signoff-c0-function"

# Revision D0's design description and testbench on its sources, at 909 ps
step d0-sources make d0-sources
step d0-function signoff run signoff/pme_top_d0.toml --only lock,design,bench --out "$logs/signoff-d0-function"

# Revision E0's design description and testbench on its sources, with the table write lock
step e0-sources make e0-sources
step e0-function signoff run signoff/pme_top_e0.toml --only lock,design,bench --out "$logs/signoff-e0-function"

# The three mutants that the benches leave, proved to change no output
step mutant-proofs make mutant-proofs

# A variable given to the top on make's command line reaches no partition build
step partition-settings make partition-settings

# No control output unknown after reset, and the check itself on a damaged copy
step four-state make four-state
step four-state-selftest make four-state-selftest

# AXI4-Lite writes across a core reset, read order and readies in reset on every revision's sources,
# and the tests themselves on a copy with the old faults put back
for rev in a0 c0 d0 e0; do
  step "axi-tests-$rev" make REV=$rev axi-tests
done
step axi-tests-selftest make axi-tests-selftest

# Every level through detailed placement, with the stages' own checks
step place make all

# A shift through all 24 chains of the placed slice, and the check itself on a cut chain
step scan-shift make LEVEL=pme_top scan-shift
step scan-shift-selftest make scan-shift-selftest

# The bank's netlist after global placement against its RTL
step equivalence make LEVEL=pme_bank equiv

# Floorplan and scan targets of the placed levels, and the check itself on damaged copies
for level in pme_bank pme_result pme_top; do
  step "targets-$level" python3 checks/floorplan_targets.py "$level" "build/$level/6_detail_place.def" \
    --settings "flow/$level.mk" --limits "signoff/$level.limits.toml" \
    --views build/pme_bank/views/pme_bank.lef build/pme_result/views/pme_result.lef
done
step targets-selftest checks/floorplan_selftest.sh build/pme_bank/6_detail_place.def
for level in pme_bank pme_result pme_top; do
  step "cells-$level" make LEVEL=$level cell-targets
done
step cells-selftest make cell-targets-selftest

# Constraints and taps of every level before routing
step early-pme_bank signoff run signoff/pme_bank.toml --early build/pme_bank/4_global_place.def --out "$logs/early-pme_bank"
step early-pme_result signoff run signoff/pme_result.toml --early build/pme_result/6_detail_place.def --out "$logs/early-pme_result"
step early-pme_top signoff run signoff/pme_top.toml --early build/pme_top/6_detail_place.def --out "$logs/early-pme_top"

finish
