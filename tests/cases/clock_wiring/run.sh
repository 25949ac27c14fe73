#!/usr/bin/env bash
# The clock wiring check passes on the ECO layout and fails on a copy with one clock net's wire moved.
set -u
cd "$(dirname "$0")/../../.."

start=${CLOCK_START:-build/g1600/layout/final.def}
eco=${CLOCK_ECO:-build/eco2/layout/final.def}
out=${CLOCK_OUT:-build/clock_wiring}
mkdir -p "$out"

# The first routed point of the first clock net moves one database unit east.
python3 - "$eco" "$out/moved.def" <<'PY'
import re
import sys
source, target = sys.argv[1], sys.argv[2]
done = False
inside = False
entry = False
with open(source) as handle, open(target, "w") as output:
    for line in handle:
        if line.startswith("NETS "):
            inside = True
        if inside and not done:
            if line.strip().startswith("- ") and "+ USE CLOCK" in line:
                entry = True
            match = re.search(r"\( (\d+) (\d+)", line) if entry and "ROUTED" in line else None
            if match:
                line = line[:match.start()] + f"( {int(match.group(1)) + 1} {match.group(2)}" + line[match.end():]
                done = True
        output.write(line)
if not done:
    sys.exit("clock_wiring: no routed clock net to move")
PY
[ $? -eq 0 ] || { echo "clock_wiring: FAIL, the changed copy was not made"; exit 1; }

failed=0
python3 scripts/check_clock_wiring.py "$start" "$eco" || failed=1
python3 scripts/check_clock_wiring.py "$start" "$out/moved.def" > "$out/moved.log"
status=$?
cat "$out/moved.log"
if [ "$status" -ne 1 ] || ! grep -q "^CLOCK WIRING FAIL: .* 1 changed" "$out/moved.log"; then
  echo "clock_wiring: the check does not fail on the copy with a moved clock wire"
  failed=1
fi
if [ "$failed" -ne 0 ]; then
  echo "clock_wiring: FAIL"
  exit 1
fi
echo "clock_wiring: PASS, the check passes on the ECO layout and fails on the changed copy"
