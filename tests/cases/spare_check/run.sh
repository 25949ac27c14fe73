#!/usr/bin/env bash
# The spare check passes on the layout and fails on a copy with one group of spares removed.
set -u
cd "$(dirname "$0")/../../.."

def=${SPARE_DEF:-build/g1600/layout/final.def}
out=${SPARE_OUT:-build/spare_check}
group=${SPARE_GROUP:-spare_b0c04r03}
openroad=${OPENROAD:-openroad}
mkdir -p "$out"

if [ ! -f "$def" ]; then
  echo "spare_check: no layout at $def"
  exit 1
fi

# copy with one group removed, cells and tie nets
cat > "$out/remove_group.tcl" <<TCL
set platform \$::env(PLATFORM_DIR)
read_lef \$platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob \$platform/lef/asap7sc7p5t_28_*_1x_220121a.lef \$platform/lef/fakeram*.lef] { read_lef \$lef }
read_def $def
set block [ord::get_db_block]
set removed 0
foreach inst [\$block getInsts] {
  if {[string match ${group}_* [\$inst getName]]} {
    odb::dbInst_destroy \$inst
    incr removed
  }
}
foreach net [\$block getNets] {
  if {[string match ${group}_* [\$net getName]]} {
    odb::dbNet_destroy \$net
  }
}
puts "removed \$removed cells of $group"
write_def $out/one_group_removed.def
TCL
PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7} "$openroad" -exit -no_init "$out/remove_group.tcl" > "$out/remove_group.log" 2>&1
if ! grep -q "^removed 16 cells of $group" "$out/remove_group.log"; then
  echo "spare_check: the copy without $group was not made"
  tail -5 "$out/remove_group.log"
  exit 1
fi

failed=0
SPARE_DEF=$def "$openroad" -exit -no_init scripts/check_spares.tcl > "$out/layout.log" 2>&1
status=$?
grep -E "^(PASS|FAIL) " "$out/layout.log"
if [ "$status" -ne 0 ] || ! grep -q "^check_spares: PASS" "$out/layout.log"; then
  echo "spare_check: the check fails on the layout itself"
  failed=1
fi
SPARE_DEF=$out/one_group_removed.def "$openroad" -exit -no_init scripts/check_spares.tcl > "$out/removed.log" 2>&1
status=$?
grep -E "^FAIL " "$out/removed.log"
if [ "$status" -ne 1 ] || ! grep -q "^FAIL nearest" "$out/removed.log"; then
  echo "spare_check: the check does not fail on the copy without $group (exit $status)"
  failed=1
fi
if [ "$failed" -ne 0 ]; then
  echo "spare_check: FAIL"
  exit 1
fi
echo "spare_check: PASS, the check passes on the layout and fails on the copy without $group"
