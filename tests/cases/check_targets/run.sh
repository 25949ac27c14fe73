#!/usr/bin/env bash
# The target check passes on good.def and fails on wrong_edge.def, whose lkp_valid[1] sits on the north edge,
# and on equal_margins.def, whose die has the same margin on every side and so misses the core's ratio.
set -u
cd "$(dirname "$0")/../../.."

cases=tests/cases/check_targets
out=build/check_targets
mkdir -p "$out"
passed=0
failed=0

check() {
  TARGET_PLACED_DEF=$cases/$1.def TARGET_FLOORPLAN_DEF=$cases/$1.def TARGET_FLOW_DIR=$cases/settings \
    openroad -exit -no_init scripts/check_targets.tcl > "$out/$1.log" 2>&1
}

if check good; then
  passed=$((passed + 1))
else
  echo "good.def: the check failed"
  grep '^FAIL' "$out/good.log"
  failed=$((failed + 1))
fi

check wrong_edge
status=$?
if [ "$status" -eq 1 ] && grep -q '^FAIL pins .*lkp_valid\[1\] on north, not west' "$out/wrong_edge.log"; then
  grep '^FAIL' "$out/wrong_edge.log"
  passed=$((passed + 1))
else
  echo "wrong_edge.def: the check did not fail on the misplaced pin (exit $status)"
  failed=$((failed + 1))
fi

check equal_margins
status=$?
if [ "$status" -eq 1 ] && grep -q '^FAIL die ' "$out/equal_margins.log" && ! grep -q '^FAIL outline' "$out/equal_margins.log"; then
  grep '^FAIL' "$out/equal_margins.log"
  passed=$((passed + 1))
else
  echo "equal_margins.def: the check did not fail on the die's ratio alone (exit $status)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
