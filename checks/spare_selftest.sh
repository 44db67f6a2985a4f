#!/usr/bin/env bash
# Spare inventory check against damaged copies of a routed D0 bank
set -uo pipefail

routed=${1:-build/pme_bank_d0/final.def}
work=build/checks
mkdir -p "$work"
status=0

# Expect the check to fail on each damaged copy
expect_fail() {
  local name=$1
  shift
  if python3 checks/spare_inventory.py pme_bank "$work/$name.def" "$@" > "$work/$name.log" 2>&1; then
    echo "selftest: $name was not caught"
    status=1
  elif ! grep -q '^FAIL' "$work/$name.log"; then
    echo "selftest: $name stopped the check before any test: $(tail -1 "$work/$name.log")"
    status=1
  else
    echo "selftest: $name caught: $(grep -m1 '^FAIL' "$work/$name.log")"
  fi
}

# Drop one NAND2 from the first group
awk '/^COMPONENTS [0-9]+ ;/{$2 = $2 - 1} /^ *- spare_000_nand2_1 /{skip=1} skip{if (/;[ ]*$/) skip=0; next} {print}' \
  "$routed" > "$work/spare_missing.def"
expect_fail spare_missing --share 1.5

# Ask for a larger share than the bank carries
cp "$routed" "$work/spare_share.def"
expect_fail spare_share --share 5

exit $status
