#!/usr/bin/env bash
# A copy of the RTL in which a descriptor that reads no table completes 4 cycles after it takes its
# context slot, run with the release 1.2 bench and with the patched release 1.3 RTL and bench. The
# no-table latency checks must fail on every lane of both.
set -u
cd "$(dirname "$0")/../../.."

if [ -z "${LATENCY_BAD_SIM:-}" ]; then
  echo "latency_bad: LATENCY_BAD_SIM names no simulator, so no run can be made (run make latency-bad)"
  exit 1
fi
read -r -a simulator <<< "$LATENCY_BAD_SIM"
cells=${LATENCY_BAD_CELLS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
out=${LATENCY_BAD_BUILD:-build/latency_bad}
limit=${LATENCY_BAD_TIMEOUT:-120}
delay=${LATENCY_BAD_DELAY:-yes}
runs=(test=latency test=stalls)
lanes=4
shown=${LATENCY_BAD_SHOWN:-3}
started=$(date +%s)

if [ ! -f build/eco1/src/applied.sha256 ]; then
  echo "latency_bad: build/eco1/src holds no patched copy (run make eco1-src)"
  exit 1
fi
cell_models=("$cells"/asap7sc7p5t_*_RVT_*.v)
if [ ! -f "${cell_models[0]}" ]; then
  echo "latency_bad: no cell models in $cells"
  exit 1
fi

# field DESIGN EXPRESSION: one value or list of a design description
field() {
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); v = eval(sys.argv[2]); print('\n'.join(v) if isinstance(v, list) else v)" "$1" "$2" 2> /dev/null
}

# copy NAME RTL DESIGN: the RTL in folder RTL copied and delayed, with the bench of DESIGN
copy() {
  rm -rf "$out/$1"
  mkdir -p "$out/$1/rtl"
  cp "$2"/*.sv "$out/$1/rtl/" || return 1
  if [ "$delay" = yes ]; then
    patch -p1 -s --no-backup-if-mismatch -d "$out/$1" < tests/cases/latency_bad/delay.patch || { echo "latency_bad: the delay does not apply to $2"; return 1; }
  fi
  for file in $(field "$3" 'd["files"]'); do
    echo "$out/$1/rtl/$(basename "$file")"
  done > "$out/$1/files.f"
  field "$3" 'd["bench"]["files"]' >> "$out/$1/files.f"
  printf '%s\n' "${cell_models[@]}" >> "$out/$1/files.f"
  for folder in $(field "$3" 'd["bench"]["inc"]'); do
    echo "+incdir+$folder"
  done >> "$out/$1/files.f"
  for file in $(grep -v '^+' "$out/$1/files.f"); do
    [ -f "$file" ] || { echo "latency_bad: $file is missing"; return 1; }
  done
}

# judge NAME DESIGN KIND: the runs that hold the no-table latency checks, then each lane's failing
# ones, among which a descriptor of KIND must fail as well when KIND is given
judge() {
  local period run log status failed=0 lane count matched
  period=$(field "$2" 'd["clocks"][0]["period_ns"]')
  : > "$out/$1/checks.txt"
  for run in "${runs[@]}"; do
    log=$out/$1/$run.log
    status=0
    timeout --kill-after=10 "$limit" "${simulator[@]}" -f "$out/$1/files.f" "+$run" +seed=1 +error_limit=100000 \
      "+period_ns=$period" > "$log" 2>&1 || status=$?
    if ! grep -q '^\[[0-9.]* ns\] test ' "$log"; then
      echo "  $run: did not start, exit $status: $(grep -m 1 -i 'error' "$log")"
      failed=1
      continue
    fi
    if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
      echo "  $run: timed out after $limit s"
      failed=1
      continue
    fi
    if ! grep -q '^BENCH ' "$log"; then
      echo "  $run: exit $status with no verdict"
      failed=1
      continue
    fi
    echo "  $run: $(grep '^BENCH ' "$log" | tail -n 1), $(grep -c '^BENCH FAIL at ' "$log") failing checks"
    grep '^BENCH FAIL at ' "$log" | sed -e 's/^BENCH FAIL at [^:]*: //' -e "s/^/$run\t/" >> "$out/$1/checks.txt"
  done
  for lane in $(seq 0 $((lanes - 1))); do
    count=$(grep -c "	no-table latency on lane $lane, " "$out/$1/checks.txt")
    [ "$count" -gt 0 ] || failed=1
    if [ -n "$3" ]; then
      matched=$(grep "	no-table latency on lane $lane, " "$out/$1/checks.txt" | grep -c "$3")
      [ "$matched" -gt 0 ] || failed=1
      echo "  lane $lane: $count failing no-table latency checks, $matched of them of the kind $3"
    else
      echo "  lane $lane: $count failing no-table latency checks"
    fi
    grep "	no-table latency on lane $lane, " "$out/$1/checks.txt" | head -n "$shown" | sed 's/^/    /'
    if [ -n "$3" ]; then
      grep "	no-table latency on lane $lane, " "$out/$1/checks.txt" | grep "$3" | head -n 1 | sed 's/^/    /'
    fi
  done
  count=$(grep -vc "	no-table latency on lane " "$out/$1/checks.txt")
  echo "  other failing checks: $count"
  grep -v "	no-table latency on lane " "$out/$1/checks.txt" | cut -f 2- | sed -e 's/[0-9a-f]\{48\}/.../' -e 's/[0-9][0-9]*/N/g' \
    | sort | uniq -c | sed 's/^/   /'
  return $failed
}

status=0
echo "latency_bad: release 1.2 RTL and bench, delay $delay"
if copy r12 rtl design.json && judge r12 design.json ""; then
  echo "latency_bad 1.2: the no-table latency checks fail on every lane"
else
  echo "latency_bad 1.2: FAIL, the no-table latency checks do not fail on every lane or a run could not be judged"
  status=1
fi
echo "latency_bad: release 1.3 RTL and bench, delay $delay"
if copy r13 build/eco1/src/rtl eco/eco1/design.json && judge r13 eco/eco1/design.json "PASS by an active label below 16"; then
  echo "latency_bad 1.3: the no-table latency checks fail on every lane, those of labels below 16 included"
else
  echo "latency_bad 1.3: FAIL, the no-table latency checks do not fail on every lane or a run could not be judged"
  status=1
fi
if [ "$status" -eq 0 ]; then
  echo "latency_bad: PASS, $(( $(date +%s) - started )) s"
else
  echo "latency_bad: FAIL, $(( $(date +%s) - started )) s"
fi
exit $status
