#!/usr/bin/env bash
# The view read-back must fail on each broken copy of the views below: the shift constraints as
# their source file, a constraint on a port that the block lacks, parasitics without one net, and
# a timing model cut off halfway.
set -u
cd "$(dirname "$0")/../../.."

top=laoag_sidx
views=${VIEWS_DIR:-build/views}
out=${READBACK_BUILD:-build/views_readback}
cases=tests/cases/views_readback
for name in $top.lef ${top}_func.sdc ${top}_shift.sdc $top.spef ${top}_fast.lib; do
  if [ ! -f "$views/$name" ]; then
    echo "views_readback: no $views/$name, so the bad cases cannot be made (run make views first)"
    exit 1
  fi
done
passed=0
failed=0

# A copy of the good views, as links, without the one file that the case replaces
prepare() {
  rm -rf "$out/$1"
  mkdir -p "$out/$1"
  for file in "$views/$top".* "$views/${top}"_*; do
    ln -s "$(realpath "$file")" "$out/$1/"
  done
  rm "$out/$1/$2"
}

check() {
  status=0
  VIEWS_DIR=$out/$1 ${OPENROAD:-openroad} -no_splash -exit flow/views_readback.tcl > "$out/$1.log" 2>&1 || status=$?
  if [ "$status" -eq 1 ] && grep -q -E "$2" "$out/$1.log"; then
    grep -E '^(FAIL|\[ERROR)' "$out/$1.log"
    passed=$((passed + 1))
  else
    echo "$1: the read-back did not fail as it must (exit $status)"
    failed=$((failed + 1))
  fi
}

prepare source_sdc ${top}_shift.sdc
cp constraints/laoag_sidx_shift.sdc "$out/source_sdc/${top}_shift.sdc"
check source_sdc "^FAIL +sdc +${top}_shift.sdc: .*1 files sourced"

prepare unmatched_port ${top}_func.sdc
cat "$views/${top}_func.sdc" $cases/unmatched_port.sdc > "$out/unmatched_port/${top}_func.sdc"
check unmatched_port "^FAIL +sdc +${top}_func.sdc: 1 queries that match nothing"

# The first net of the SPEF is dropped.
prepare missing_net $top.spef
awk '/^\*D_NET/ && !done { skip = 1; done = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
  "$views/$top.spef" > "$out/missing_net/$top.spef"
check missing_net "^FAIL +spef +$top.spef: [0-9]+ drivers without parasitics, [1-9][0-9]* of them with loads"
rm -f "$out/missing_net/$top.spef"

prepare cut_model ${top}_fast.lib
head -c $(( $(stat -c %s "$views/${top}_fast.lib") / 2 )) "$views/${top}_fast.lib" > "$out/cut_model/${top}_fast.lib"
check cut_model "^FAIL +liberty +stopped"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
