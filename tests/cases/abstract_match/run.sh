#!/usr/bin/env bash
# The abstract comparison passes on the committed views of release 1.3 against themselves with
# another header line, and fails on copies in which one pin has moved, in the LEF or in the pin order.
set -u
cd "$(dirname "$0")/../../.."

lef=views/laoag_sidx_eco1.lef
pins=views/laoag_sidx_eco1_pins.csv
out=build/abstract_match
mkdir -p "$out"
passed=0
failed=0

# Same views under another header
sed '1s/.*/# another header/' $lef > $out/same.lef
sed '1s/.*/# another header/' $pins > $out/same_pins.csv
if scripts/compare_abstract.sh $out/same.lef $out/same_pins.csv $lef $pins > $out/same.log; then
  passed=$((passed + 1))
else
  echo "same views: the comparison failed"
  cat $out/same.log
  failed=$((failed + 1))
fi

# lkp_valid[0] one track (0.048 um) further north in the LEF
awk 'BEGIN { shift = 0.048 }
  /^ *PIN lkp_valid\[0\]$/ { inside = 1 }
  inside && /^ *RECT / && !moved { $3 += shift; $5 += shift; moved = 1; $0 = "        " $0 }
  { print }' $lef > $out/moved.lef
# hdr_ready[3] one track further north in the pin order
awk -F, -v OFS=, '$1 == "hdr_ready[3]" { $6 = sprintf("%.3f", $6 + 0.048) } { print }' $pins > $out/moved_pins.csv

for case in "moved.lef $pins lkp_valid" "$lef moved_pins.csv hdr_ready"; do
  set -- $case
  first=$1
  second=$2
  [ "$first" = moved.lef ] && first=$out/moved.lef
  [ "$second" = moved_pins.csv ] && second=$out/moved_pins.csv
  if cmp -s "$first" $lef && cmp -s "$second" $pins; then
    echo "$3: the copy was not changed"
    failed=$((failed + 1))
    continue
  fi
  scripts/compare_abstract.sh "$first" "$second" $lef $pins > $out/moved_$3.log
  status=$?
  if [ $status -eq 1 ] && [ "$(grep -c '^FAIL' $out/moved_$3.log)" -eq 1 ]; then
    grep -A2 '^FAIL' $out/moved_$3.log
    passed=$((passed + 1))
  else
    echo "$3 moved: the comparison did not fail (exit $status)"
    cat $out/moved_$3.log
    failed=$((failed + 1))
  fi
done

echo "abstract_match: $passed passed, $failed failed"
[ $failed -eq 0 ]
