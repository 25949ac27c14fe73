#!/usr/bin/env bash
# Both directions of the ECO 2 bench patch. The bench and model of version 2 on the ECO 2 RTL must
# fail only where an active TTL of 0 or 1 appears, and at the ID. The ECO 2 bench and model on the
# version 2 RTL must fail at every new and changed check.
set -u
cd "$(dirname "$0")/../../.."

if [ -z "${ECO2_CROSS_SIM:-}" ]; then
  echo "eco2_cross: ECO2_CROSS_SIM names no simulator, so no run can be made (run make eco2-cross)"
  exit 1
fi
read -r -a simulator <<< "$ECO2_CROSS_SIM"
cells=${ECO2_CROSS_CELLS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
out=${ECO2_CROSS_BUILD:-build/eco2_cross}
limit=${ECO2_CROSS_TIMEOUT:-120}
directions=${ECO2_CROSS_DIRECTIONS:-A B}
rtl_a=${ECO2_CROSS_A_RTL:-build/eco2/src/rtl}
rtl_b=${ECO2_CROSS_B_RTL:-build/eco1/src/rtl}
shown=${ECO2_CROSS_SHOWN:-4}
started=$(date +%s)

# The version 2 bench is the one that the 1.6 GHz grade signs off with before ECO 2.
old_design=design_1600.json
new_design=eco/eco2/design.json

for copy in build/eco1/src build/eco2/src; do
  if [ ! -f $copy/applied.sha256 ]; then
    echo "eco2_cross: $copy holds no patched copy (run make eco1-src eco2-src)"
    exit 1
  fi
done
cell_models=("$cells"/asap7sc7p5t_*_RVT_*.v)
if [ ! -f "${cell_models[0]}" ]; then
  echo "eco2_cross: no cell models in $cells"
  exit 1
fi

# field DESIGN EXPRESSION: one value or list of a design description
field() {
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); v = eval(sys.argv[2]); print('\n'.join(v) if isinstance(v, list) else v)" "$1" "$2" 2> /dev/null
}

# files NAME RTL DESIGN: the RTL of the design list taken from folder RTL, with the bench of DESIGN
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
    [ -f "$file" ] || { echo "eco2_cross: $file is missing"; return 1; }
  done
}

# bench NAME DESIGN: every run of DESIGN's bench at its clock period, each run's failing checks in
# NAME/checks.txt as "run<TAB>message". Either direction fails far more than the bench's limit of 20
# checks in some runs, so the limit is raised to keep every run going to its last check. A run that
# does not start, crashes, times out or stops at its error limit leaves its reason in NAME/broken.txt,
# since its later checks were never made.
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
    timeout --kill-after=10 "$limit" "${simulator[@]}" -f "$out/$1/files.f" "${words[@]}" +error_limit=100000 \
      "+period_ns=$period" > "$log" 2>&1 || status=$?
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

# sort CHECKS ENTRIES OUT: of the failing checks "run<TAB>message" in file CHECKS, those that match no
# entry "run<TAB>pattern" of file ENTRIES go to OUT.unmatched, and the entries that match no check go
# to OUT.unfound. A run of * stands for every run.
sort_checks() {
  python3 - "$1" "$2" "$3" <<'PYTHON'
import re, sys
checks = [line.rstrip("\n").split("\t", 1) for line in open(sys.argv[1]) if "\t" in line]
entries = [line.rstrip("\n").split("\t", 1) for line in open(sys.argv[2]) if "\t" in line]
patterns = [(run, re.compile(pattern)) for run, pattern in entries]
found = [False] * len(patterns)
with open(sys.argv[3] + ".unmatched", "w") as unmatched:
    for run, message in checks:
        hit = False
        for k, (entry_run, pattern) in enumerate(patterns):
            if entry_run in (run, "*") and pattern.search(message):
                found[k] = True
                hit = True
        if not hit:
            unmatched.write(run + "\t" + message + "\n")
with open(sys.argv[3] + ".unfound", "w") as unfound:
    for k, (run, pattern) in enumerate(entries):
        if not found[k]:
            unfound.write(run + "\t" + pattern + "\n")
PYTHON
}

# A descriptor whose active entry has TTL 0 or 1 (the last byte of its first word), which the old
# model does not expect to leave as EXPIRED.
ttl_mismatch='^lane [0-9] output mismatch for descriptor [0-9a-f]{46}0[01] accepted at cycle [0-9]+$'

# Direction A: the version 2 bench on the ECO 2 RTL. The ID reads version 3, and every descriptor with
# TTL 0 or 1 leaves as EXPIRED, which that scoreboard rejects.
direct_a=(
  "*	$ttl_mismatch"
  "test=workload,seed=1	^ID reads 51d003[0-9a-f]{2}$"
  "test=registers,seed=1	^ID: 000 reads 51d003[0-9a-f]{2}, expected 51d002[0-9a-f]{2}$"
  "test=registers,seed=1	^ID after a refused write: 000 reads 51d003[0-9a-f]{2}, expected 51d002[0-9a-f]{2}$"
  "test=registers,seed=1	^000 reads 51d003[0-9a-f]{2} behind a handshake, expected 51d002[0-9a-f]{2}$"
  "test=registers,seed=1	^ID after an APB reset: 000 reads 51d003[0-9a-f]{2}, expected 51d002[0-9a-f]{2}$"
  "test=registers,seed=1	^ID access held across an APB reset$"
  "test=invalid,seed=1	^reserved case ID: 000 reads 51d003[0-9a-f]{2}, expected 51d002[0-9a-f]{2}$"
)

# What a rejected output brings with it, explained only in a run that also rejected a descriptor with
# TTL 0 or 1: it never counts as emitted, its packet never completes, a directed case keeps the last
# result of its lane, and a timed probe that expired leaves after 3 cycles instead of 7 or 11.
follows_a=(
  "*	^lane [0-9]: descriptor not emitted after [0-9]+ cycles$"
  "*	^[a-z ,]+ EMITTED: core register 17 reads [0-9a-f]+, expected [0-9a-f]+$"
  "*	packets still recirculating after [0-9]+ cycles$"
  "test=workload,seed=1	^workload emitted [0-9]+ descriptors in [0-9]+ cycles, expected one per lane and cycle$"
  "test=latency,seed=1	^lane [0-9] bank [0-9]+: single-entry latency [0-9]+, expected 7$"
  "test=latency,seed=1	^lane [0-9]: (continuing )?second entry in bank [0-9]+ adds -?[0-9]+ cycles(, expected 4)?$"
  "test=latency,seed=1	^lane [0-9] bank [0-9]+: adjacency latency [0-9]+$"
  "test=latency,seed=1	^no-table latency on lane [0-9], "
  "test=stalls,seed=1	^no-table latency on lane [0-9], "
  "test=invalid,seed=1	^.+ on lane [0-9]: result [0-9], expected [0-9]$"
  "test=invalid,seed=1	^reserved case .+: (result|latency) [0-9]+ on lane [0-9], expected [0-9]+$"
  "test=invalid,seed=1	^reserved case .+: [0-9]+ passes ending in result [0-9], expected [0-9]+ ending in [0-9]$"
  "test=invalid,seed=1	^reserved case INVALID counter: advanced by [0-9]+ \(PSLVERR 0\), expected [0-9]+$"
  "test=chains,seed=1	^(nine-label |two-pass |looping )?packet [0-9]+ took [0-9]+ passes"
  "test=chains,seed=1	^packet [0-9]+: label [0-9]+ of the completed list is [0-9a-f]+, expected [0-9a-f]+$"
  "test=contention,seed=1	^lane [0-9]: three table writes against a read stream counted [0-9]+ conflicts$"
)

direction_a() {
  echo "A: version 2 bench and model on the RTL in $rtl_a, the twelve runs of $old_design"
  files a "$rtl_a" "$old_design" || return 1
  bench a "$old_design"
  show a
  local total unexplained direct wrong
  total=$(wc -l < "$out/a/checks.txt")
  # the runs that rejected a descriptor with TTL 0 or 1, and the checks that their rejection explains
  grep -E "	${ttl_mismatch#^}" "$out/a/checks.txt" > "$out/a/rejected.txt"
  direct=$(wc -l < "$out/a/rejected.txt")
  : > "$out/a/explained.txt"
  for run in $(cut -f 1 "$out/a/rejected.txt" | sort -u); do
    for entry in "${follows_a[@]}"; do
      [ "${entry%%	*}" = "$run" ] || [ "${entry%%	*}" = "*" ] && echo "$run	${entry#*	}"
    done
  done >> "$out/a/explained.txt"
  printf '%s\n' "${direct_a[@]}" >> "$out/a/explained.txt"
  sort_checks "$out/a/checks.txt" "$out/a/explained.txt" "$out/a/sorted"
  unexplained=$(wc -l < "$out/a/sorted.unmatched")
  sed 's/^/  unexplained: /' "$out/a/sorted.unmatched" | head -n 20
  # every rejected descriptor with TTL 0 or 1 must have left as EXPIRED
  wrong=$(cat "$out"/a/run*.log | grep -A 1 -E '^BENCH FAIL at [^:]*: lane [0-9] output mismatch for descriptor [0-9a-f]{46}0[01] ' |
    grep -c -E '^  got .* result [0-46-7] ')
  if [ -s "$out/a/broken.txt" ]; then
    echo "eco2_cross A: FAIL, $(wc -l < "$out/a/broken.txt") runs could not be judged"
    return 1
  elif [ "$unexplained" -gt 0 ] || [ "$wrong" -gt 0 ]; then
    echo "eco2_cross A: FAIL, $unexplained of $total failing checks are not explained by the changed function," \
      "$wrong descriptors with TTL 0 or 1 left with a result other than EXPIRED"
    return 1
  elif [ "$total" -eq 0 ]; then
    echo "eco2_cross A: FAIL, no check failed in $runs runs, so the version 2 bench does not see the change"
    return 1
  elif [ "$direct" -eq 0 ]; then
    echo "eco2_cross A: FAIL, only the ID failed in $runs runs, so the version 2 bench met no TTL of 0 or 1"
    return 1
  fi
  echo "eco2_cross A: PASS, $total failing checks in $failed_runs of $runs runs, $direct of them descriptors with TTL 0 or 1" \
    "that left as EXPIRED, all explained by the changed function"
}

# Direction B: the ECO 2 bench on the version 2 RTL. Every check below must fail there.
lanes="0 1 2 3"
must_fail_b=(
  "test=workload,seed=1	^ID reads 51d002[0-9a-f]{2}$"
  "test=registers,seed=1	^ID: 000 reads 51d002[0-9a-f]{2}, expected 51d003[0-9a-f]{2}$"
  "test=registers,seed=1	^ID after a refused write: 000 reads 51d002[0-9a-f]{2}, expected 51d003[0-9a-f]{2}$"
  "test=registers,seed=1	^000 reads 51d002[0-9a-f]{2} behind a handshake, expected 51d003[0-9a-f]{2}$"
  "test=registers,seed=1	^ID after an APB reset: 000 reads 51d002[0-9a-f]{2}, expected 51d003[0-9a-f]{2}$"
  "test=registers,seed=1	^ID access held across an APB reset$"
  "test=invalid,seed=1	^reserved case ID: 000 reads 51d002[0-9a-f]{2}, expected 51d003[0-9a-f]{2}$"
  "test=invalid,seed=1	^expired case ID: 000 reads 51d002[0-9a-f]{2}, expected 51d003[0-9a-f]{2}$"
  "test=invalid,seed=1	^expired case counters: INVALID advanced by [0-9]+, expected [0-9]+$"
  "test=contention,seed=1	^one bank, TTL run out: [0-9]+ conflicts counted$"
  "test=contention,seed=1	^one bank, TTL run out: 128 descriptors took [0-9]+ cycles$"
)
# Every run meets random descriptors with TTL 0 or 1, which the new model expects as EXPIRED.
for run in workload latency random chains tables invalid stalls contention registers reset_core reset_apb reset_both; do
  must_fail_b+=("test=$run,seed=1	$ttl_mismatch")
done
# Directed cases that must expire. Those with lse_count 0 or 5 to 7 and those with TTL 2 and up give
# the same result on both RTLs, and must pass here.
for lane in $lanes; do
  for ttl in 0 1; do
    for name in "one-entry label, lse_count "{1..4} "two-entry label" "continuing list" \
      "continuing list at the pass limit" "binding entry with ADJ.valid clear" "recirculated pass 3" \
      "adjacency label" "adjacency entry with ADJ.valid clear" "neither range" \
      "label "{0,7,15,16}" in the global range from label 0" "label "{0,7,15,16}" in the local range from label 0"; do
      must_fail_b+=("test=invalid,seed=1	^expired case TTL $ttl, $name: result [0-9] on lane $lane, expected 5$")
    done
  done
  for name in "expired first, neither range" "live first, neither range" "expired first, one-entry labels" \
    "live first, one-entry labels" "behind a two-entry descriptor"; do
    must_fail_b+=("test=latency,seed=1	^alternating TTL on lane $lane, $name: descriptor [0-9] \(EXPIRED [^)]*\) left with result [0-4], expected 5$")
  done
done
# Timed cases in which an expired descriptor that reads its table on this RTL leaves later than the
# no-table rule allows. One in neither range, one that leaves right behind an older descriptor in any
# case (distance 1 behind a one-entry, 1 and 5 behind a two-entry one) and those below 16 pass here.
for lane in $lanes; do
  for name in "empty lane, EXPIRED on a one-entry label" "empty lane, EXPIRED on a two-entry label" \
    "empty lane, EXPIRED on an adjacency label" "behind a one-entry descriptor at distance "{2,3,5,6} \
    "behind a two-entry descriptor at distance "{8,9} "back to back" "back to back behind a one-entry descriptor"; do
    must_fail_b+=("test=latency,seed=1	^no-table latency on lane $lane, $name, TTL run out: ")
  done
  must_fail_b+=("test=latency,seed=1	^no-table latency on lane $lane, expired first, one-entry labels: ")
  for name in "hdr_ready 0 up to edge 9" "hdr_ready 0 up to edge 4, older handed over before a \+ 3"; do
    must_fail_b+=("test=stalls,seed=1	^no-table latency on lane $lane, $name, TTL run out: ")
  done
done
# Changed checks whose own draw at seed 1 gave TTL 0 or 1: three cases of the invalid run and a packet
# whose head has TTL 1.
must_fail_b+=(
  "test=invalid,seed=1	^first entry with count above 4 on lane [0-9]: result [0-9], expected 5$"
  "test=invalid,seed=1	^second entry with count 5 on lane [0-9]: result [0-9], expected 5$"
  "test=invalid,seed=1	^index 4095 on lane [0-9]: result [0-9], expected 5$"
  "test=chains,seed=1	^packet [0-9]+ with TTL 1 took [0-9]+ passes$"
)

# What the failures above bring with them: the scoreboard rejects the outputs that it expects as
# EXPIRED, which then count as never emitted and never complete their packets, this RTL counts some of
# them as INVALID or CONTINUED, and the directed cases that read a table leave later and change the stack.
may_fail_b=(
  "*	^lane [0-9]: descriptor not emitted after [0-9]+ cycles$"
  "*	^[a-z ,]+ (EMITTED|CONTINUED|INVALID): core register 1[789] reads [0-9a-f]+, expected [0-9a-f]+$"
  "*	packets still recirculating after [0-9]+ cycles$"
  "test=workload,seed=1	^workload emitted [0-9]+ descriptors in [0-9]+ cycles, expected one per lane and cycle$"
  "test=invalid,seed=1	^expired case TTL [01], .+: latency [0-9]+ on lane [0-9], expected 3$"
  "test=invalid,seed=1	^expired case TTL [01], .+: lane [0-9] changed the stack: "
)

direction_b() {
  echo "B: ECO 2 bench and model on the RTL in $rtl_b, all runs of $new_design"
  files b "$rtl_b" "$new_design" || return 1
  bench b "$new_design"
  show b
  local total missed unexplained
  total=$(wc -l < "$out/b/checks.txt")
  printf '%s\n' "${must_fail_b[@]}" > "$out/b/must_fail.txt"
  sort_checks "$out/b/checks.txt" "$out/b/must_fail.txt" "$out/b/must"
  missed=$(wc -l < "$out/b/must.unfound")
  sed 's/^/  passes where it must fail: /' "$out/b/must.unfound"
  printf '%s\n' "${may_fail_b[@]}" >> "$out/b/must_fail.txt"
  sort_checks "$out/b/checks.txt" "$out/b/must_fail.txt" "$out/b/sorted"
  unexplained=$(wc -l < "$out/b/sorted.unmatched")
  sed 's/^/  unexplained: /' "$out/b/sorted.unmatched" | head -n 20
  if [ -s "$out/b/broken.txt" ]; then
    echo "eco2_cross B: FAIL, $(wc -l < "$out/b/broken.txt") runs could not be judged"
    return 1
  elif [ "$total" -eq 0 ]; then
    echo "eco2_cross B: FAIL, no check failed in $runs runs"
    return 1
  elif [ "$missed" -gt 0 ] || [ "$unexplained" -gt 0 ]; then
    echo "eco2_cross B: FAIL, $missed of ${#must_fail_b[@]} new and changed checks pass, $unexplained other failing checks"
    return 1
  fi
  echo "eco2_cross B: PASS, all ${#must_fail_b[@]} new and changed checks fail, $total failing checks in $failed_runs of $runs runs"
}

status=0
for direction in $directions; do
  case "$direction" in
    A) direction_a || status=1 ;;
    B) direction_b || status=1 ;;
    *) echo "eco2_cross: unknown direction $direction"; status=1 ;;
  esac
done
echo "eco2_cross: $(( $(date +%s) - started )) s"
exit $status
