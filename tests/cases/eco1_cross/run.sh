#!/usr/bin/env bash
# Both directions of the ECO 1 bench patch. The locked bench and model on the patched RTL must fail
# only where the function changed, and the patched bench and model on the release 1.2 RTL must fail
# at every new and changed check.
set -u
cd "$(dirname "$0")/../../.."

if [ -z "${ECO1_CROSS_SIM:-}" ]; then
  echo "eco1_cross: ECO1_CROSS_SIM names no simulator, so no run can be made (run make eco1-cross)"
  exit 1
fi
read -r -a simulator <<< "$ECO1_CROSS_SIM"
cells=${ECO1_CROSS_CELLS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
out=${ECO1_CROSS_BUILD:-build/eco1_cross}
limit=${ECO1_CROSS_TIMEOUT:-120}
directions=${ECO1_CROSS_DIRECTIONS:-A B}
rtl_a=${ECO1_CROSS_A_RTL:-build/eco1/src/rtl}
rtl_b=${ECO1_CROSS_B_RTL:-rtl}
shown=${ECO1_CROSS_SHOWN:-4}
started=$(date +%s)

if [ ! -f build/eco1/src/applied.sha256 ]; then
  echo "eco1_cross: build/eco1/src holds no patched copy (run make eco1-src)"
  exit 1
fi
cell_models=("$cells"/asap7sc7p5t_*_RVT_*.v)
if [ ! -f "${cell_models[0]}" ]; then
  echo "eco1_cross: no cell models in $cells"
  exit 1
fi

# field DESIGN EXPRESSION: one value or list of a design description
field() {
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); v = eval(sys.argv[2]); print('\n'.join(v) if isinstance(v, list) else v)" "$1" "$2" 2> /dev/null
}

# files NAME RTL DESIGN: the RTL of the first design's list taken from folder RTL, with the bench of DESIGN
files() {
  mkdir -p "$out/$1"
  for file in $(field design.json 'd["files"]'); do
    echo "$2/${file#rtl/}"
  done > "$out/$1/files.f"
  field "$3" 'd["bench"]["files"]' >> "$out/$1/files.f"
  printf '%s\n' "${cell_models[@]}" >> "$out/$1/files.f"
  for folder in $(field "$3" 'd["bench"]["inc"]'); do
    echo "+incdir+$folder"
  done >> "$out/$1/files.f"
  for file in $(grep -v '^+' "$out/$1/files.f"); do
    [ -f "$file" ] || { echo "eco1_cross: $file is missing"; return 1; }
  done
}

# bench NAME DESIGN EXTRA: every run of DESIGN's bench, each run's failing checks in NAME/checks.txt
# as "run<TAB>message". A run that does not start, crashes, times out or stops at its error limit
# leaves its reason in NAME/broken.txt, since its later checks were never made.
bench() {
  : > "$out/$1/checks.txt"
  : > "$out/$1/broken.txt"
  runs=0
  failed_runs=0
  mapfile -t plusargs < <(field "$2" 'd["bench"]["plusargs"]')
  period=$(field "$2" 'd["clocks"][0]["period_ns"]')
  if [ "${#plusargs[@]}" -eq 0 ] || [ -z "$period" ]; then
    echo "bench: $2 gives no bench runs or clock period" >> "$out/$1/broken.txt"
    return
  fi
  for entry in "${plusargs[@]}"; do
    runs=$((runs + 1))
    read -r -a words <<< "$entry"
    run=$(echo "$entry" | sed -e 's/+//g' -e 's/ \+/,/g')
    log=$out/$1/run$runs.log
    status=0
    timeout --kill-after=10 "$limit" "${simulator[@]}" -f "$out/$1/files.f" "${words[@]}" $3 "+period_ns=$period" \
      > "$log" 2>&1 || status=$?
    last=$(grep '^BENCH ' "$log" | tail -n 1)
    if ! grep -q '^\[[0-9.]* ns\] test ' "$log"; then
      echo "$run: did not start, exit $status: $(grep -m 1 -i 'error' "$log")" >> "$out/$1/broken.txt"
      continue
    fi
    if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
      echo "$run: timed out after $limit s" >> "$out/$1/broken.txt"
      continue
    fi
    if grep -q '^BENCH FAIL: ' "$log"; then
      echo "$run: $(grep -m 1 '^BENCH FAIL: ' "$log")" >> "$out/$1/broken.txt"
    fi
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      continue
    fi
    if ! grep -q '^BENCH FAIL at ' "$log"; then
      echo "$run: exit $status, last verdict ${last:-none}, with no failing check" >> "$out/$1/broken.txt"
      continue
    fi
    failed_runs=$((failed_runs + 1))
    grep '^BENCH FAIL at ' "$log" | sed -e 's/^BENCH FAIL at [^:]*: //' -e "s/^/$run\t/" >> "$out/$1/checks.txt"
  done
}

# show NAME: the failing lines of each run, the first few of each
show() {
  for run in $(cut -f 1 "$out/$1/checks.txt" | uniq); do
    count=$(grep -c "^$run	" "$out/$1/checks.txt")
    echo "  $run: $count failing checks"
    grep "^$run	" "$out/$1/checks.txt" | head -n "$shown" | cut -f 2- | sed 's/^/    /'
  done
  sed 's/^/  not judged: /' "$out/$1/broken.txt"
}

# matches RUN MESSAGE LIST...: whether MESSAGE of RUN matches an entry "run<TAB>pattern" of LIST
matches() {
  local run=$1 message=$2 entry
  shift 2
  for entry in "$@"; do
    [ "${entry%%	*}" = "$run" ] || continue
    if printf '%s\n' "$message" | grep -qE "${entry#*	}"; then
      return 0
    fi
  done
  return 1
}

# Direction A: the locked bench on the patched RTL. The ID reads version 2, and with a global range
# based at 0 the invalid run's label 0 passes, which the scoreboard rejects, so that output is never
# counted as emitted and its lane is reported silent. Nothing else may fail.
may_fail_a=(
  "test=workload,seed=1	^ID reads 51d002[0-9a-f]{2}$"
  "test=registers,seed=1	^ID: 000 reads 51d002[0-9a-f]{2}, expected 51d001[0-9a-f]{2}$"
  "test=registers,seed=1	^ID after a refused write: 000 reads 51d002[0-9a-f]{2}, expected 51d001[0-9a-f]{2}$"
  "test=registers,seed=1	^000 reads 51d002[0-9a-f]{2} behind a handshake, expected 51d001[0-9a-f]{2}$"
  "test=registers,seed=1	^ID after an APB reset: 000 reads 51d002[0-9a-f]{2}, expected 51d001[0-9a-f]{2}$"
  "test=registers,seed=1	^ID access held across an APB reset$"
  "test=invalid,seed=1	^lane [0-9] output mismatch for descriptor [0-9a-f]{40}0000[0-9a-f]{4} accepted at cycle [0-9]+$"
  "test=invalid,seed=1	^lane [0-9]: descriptor not emitted after [0-9]+ cycles$"
  "test=invalid,seed=1	^label 0 on lane [0-9]: result [0-9], expected 1$"
  "test=invalid,seed=1	^invalid EMITTED: core register 17 reads [0-9a-f]+, expected [0-9a-f]+$"
)

direction_a() {
  echo "A: locked bench and model on the RTL in $rtl_a, the twelve runs of release 1.2"
  files a "$rtl_a" design.json || return 1
  bench a design.json ""
  show a
  local total unexplained=0 run message
  total=$(wc -l < "$out/a/checks.txt")
  while IFS=$'\t' read -r run message; do
    if ! matches "$run" "$message" "${may_fail_a[@]}"; then
      echo "  unexplained: $run: $message"
      unexplained=$((unexplained + 1))
    fi
  done < "$out/a/checks.txt"
  if [ -s "$out/a/broken.txt" ]; then
    echo "eco1_cross A: FAIL, $(wc -l < "$out/a/broken.txt") runs could not be judged"
    return 1
  elif [ "$unexplained" -gt 0 ]; then
    echo "eco1_cross A: FAIL, $unexplained of $total failing checks are not explained by the changed function"
    return 1
  elif [ "$total" -eq 0 ]; then
    echo "eco1_cross A: FAIL, no check failed in $runs runs, so the locked bench does not see the change"
    return 1
  fi
  echo "eco1_cross A: PASS, $total failing checks in $failed_runs of $runs runs, all explained by the changed function"
}

# Direction B: the patched bench on the release 1.2 RTL. Every check below must fail there. The
# reserved cases run at the end of the invalid run and are named by the text that starts their
# messages.
must_fail_b=(
  "test=workload,seed=1	^ID reads 51d001[0-9a-f]{2}$"
  "test=registers,seed=1	^ID: 000 reads 51d001[0-9a-f]{2}, expected 51d002[0-9a-f]{2}$"
  "test=registers,seed=1	^ID after a refused write: 000 reads 51d001[0-9a-f]{2}, expected 51d002[0-9a-f]{2}$"
  "test=registers,seed=1	^000 reads 51d001[0-9a-f]{2} behind a handshake, expected 51d002[0-9a-f]{2}$"
  "test=registers,seed=1	^ID after an APB reset: 000 reads 51d001[0-9a-f]{2}, expected 51d002[0-9a-f]{2}$"
  "test=registers,seed=1	^ID access held across an APB reset$"
  "test=invalid,seed=1	^label 0 on lane [0-9]: result [0-9], expected 0$"
)
for label in $(seq 0 15); do
  must_fail_b+=("test=invalid,seed=1	^reserved case global $label: ")
  must_fail_b+=("test=invalid,seed=1	^reserved case local $label: ")
done
for name in "overlap 3" "overlap 8" "overlap 15" "reserved only 0" "reserved only 7" "reserved only 15" \
  "binding label 0" "binding label 15" "recirculated label 5" "recirculated label 15" \
  "packet under binding label 15" "packet whose second pass continues under 14" "ID" "INVALID counter"; do
  must_fail_b+=("test=invalid,seed=1	^reserved case $name: ")
done
# A label below 16 inside a range reads an entry on this RTL, so it leaves after 7 cycles where the
# no-table latency is lower. Right behind an older descriptor the two give the same figure, and those
# cases pass.
for lane in $(seq 0 3); do
  for range in local global; do
    for name in "empty lane, PASS by an active label below 16" "behind a one-entry descriptor at distance "{2..6} \
      "behind a two-entry descriptor at distance "{8,9} "back to back"; do
      must_fail_b+=("test=latency,seed=1	^no-table latency on lane $lane, $name, $range range from label 0: ")
    done
  done
  for name in "hdr_ready 0 up to edge 9" "hdr_ready 0 up to edge 4, older handed over before a \+ 3"; do
    must_fail_b+=("test=stalls,seed=1	^no-table latency on lane $lane, $name, local range from label 0: ")
  done
done

# What the failures above bring with them: the scoreboard rejects the outputs of the changed cases
# (active labels below 16, chain heads 20 and 21, the second pass at 17), which then count as never
# emitted.
may_fail_b=(
  "test=invalid,seed=1	^lane [0-9]: descriptor not emitted after [0-9]+ cycles$"
  "test=invalid,seed=1	^invalid EMITTED: core register 17 reads [0-9a-f]+, expected [0-9a-f]+$"
  "test=invalid,seed=1	^lane [0-9] output mismatch for descriptor [0-9a-f]{40}(0000[0-9a-f]|0001[145])[0-9a-f]{3} accepted at cycle [0-9]+$"
  "test=invalid,seed=1	^reserved (EMITTED|CONTINUED|INVALID): core register 1[789] reads [0-9a-f]+, expected [0-9a-f]+$"
  "test=latency,seed=1	^lane [0-9] output mismatch for descriptor [0-9a-f]{40}0000[0-9a-f]{4} accepted at cycle [0-9]+$"
  "test=latency,seed=1	^latency EMITTED: core register 17 reads [0-9a-f]+, expected [0-9a-f]+$"
  "test=stalls,seed=1	^lane [0-9] output mismatch for descriptor [0-9a-f]{40}0000[0-9a-f]{4} accepted at cycle [0-9]+$"
  "test=stalls,seed=1	^stalls EMITTED: core register 17 reads [0-9a-f]+, expected [0-9a-f]+$"
)

direction_b() {
  echo "B: patched bench and model on the RTL in $rtl_b, all runs of the ECO's bench"
  files b "$rtl_b" eco/eco1/design.json || return 1
  # The invalid run fails at every reserved case on this RTL, far past the bench's limit of 20
  # failing checks, so the limit is raised to keep the run going to its last check.
  bench b eco/eco1/design.json "+error_limit=100000"
  show b
  local total missed=0 unexplained=0 run message entry found
  total=$(wc -l < "$out/b/checks.txt")
  for entry in "${must_fail_b[@]}"; do
    found=0
    while IFS=$'\t' read -r run message; do
      if [ "$run" = "${entry%%	*}" ] && printf '%s\n' "$message" | grep -qE "${entry#*	}"; then
        found=1
        break
      fi
    done < "$out/b/checks.txt"
    if [ "$found" -eq 0 ]; then
      echo "  passes where it must fail: ${entry%%	*}: ${entry#*	}"
      missed=$((missed + 1))
    fi
  done
  while IFS=$'\t' read -r run message; do
    if ! matches "$run" "$message" "${must_fail_b[@]}" "${may_fail_b[@]}"; then
      echo "  unexplained: $run: $message"
      unexplained=$((unexplained + 1))
    fi
  done < "$out/b/checks.txt"
  if [ -s "$out/b/broken.txt" ]; then
    echo "eco1_cross B: FAIL, $(wc -l < "$out/b/broken.txt") runs could not be judged"
    return 1
  elif [ "$total" -eq 0 ]; then
    echo "eco1_cross B: FAIL, no check failed in $runs runs"
    return 1
  elif [ "$missed" -gt 0 ] || [ "$unexplained" -gt 0 ]; then
    echo "eco1_cross B: FAIL, $missed of ${#must_fail_b[@]} new and changed checks pass, $unexplained other failing checks"
    return 1
  fi
  echo "eco1_cross B: PASS, all ${#must_fail_b[@]} new and changed checks fail, $total failing checks in $failed_runs of $runs runs"
}

status=0
for direction in $directions; do
  case "$direction" in
    A) direction_a || status=1 ;;
    B) direction_b || status=1 ;;
    *) echo "eco1_cross: unknown direction $direction"; status=1 ;;
  esac
done
echo "eco1_cross: $(( $(date +%s) - started )) s"
exit $status
