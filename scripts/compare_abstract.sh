#!/usr/bin/env bash
# The abstract and pin order of one grade against another's, apart from the header line
# Usage: compare_abstract.sh LEF PINS REFERENCE_LEF REFERENCE_PINS
set -u

if [ $# -ne 4 ]; then
  echo "usage: $0 LEF PINS REFERENCE_LEF REFERENCE_PINS"
  exit 2
fi

status=0
for pair in "$1 $3" "$2 $4"; do
  set -- $pair
  if [ ! -s "$1" ] || [ ! -s "$2" ]; then
    echo "FAIL abstract  missing or empty: $1 or $2"
    status=1
    continue
  fi
  lines=$(wc -l < "$1")
  differences=$(diff <(tail -n +2 "$1") <(tail -n +2 "$2") | grep -c '^[<>]')
  if [ "$differences" -eq 0 ]; then
    echo "PASS abstract  $1 equals $2 in all $((lines - 1)) lines after the header"
  else
    echo "FAIL abstract  $1 differs from $2 in $differences lines after the header, first:"
    diff <(tail -n +2 "$1") <(tail -n +2 "$2") | grep '^[<>]' | head -4
    status=1
  fi
done
exit $status
