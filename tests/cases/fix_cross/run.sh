#!/usr/bin/env bash
# The bench of the fixes on each grade's RTL before and after them. On the unfixed RTL each run that
# holds new checks must fail at them alone, and on the fixed RTL every run must pass. Only the
# reset_core and tables runs hold new checks, so only they are made.
set -u
cd "$(dirname "$0")/../../.."

if [ -z "${FIX_CROSS_SIM:-}" ]; then
  echo "fix-cross: FIX_CROSS_SIM names no simulator, so no run can be made (run make fix-cross)"
  exit 1
fi
read -r -a simulator <<< "$FIX_CROSS_SIM"
cells=${FIX_CROSS_CELLS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
out=${FIX_CROSS_BUILD:-build/fix_cross}
limit=${FIX_CROSS_TIMEOUT:-120}
runs=${FIX_CROSS_RUNS:-reset_core tables}
shown=${FIX_CROSS_SHOWN:-4}
old_1450=${FIX_CROSS_1450_OLD_RTL:-build/eco1/src/rtl}
new_1450=${FIX_CROSS_1450_NEW_RTL:-build/g1450/src/rtl}
bench_1450=${FIX_CROSS_1450_BENCH:-build/g1450/src/tb}
old_1600=${FIX_CROSS_1600_OLD_RTL:-build/eco2/src/rtl}
new_1600=${FIX_CROSS_1600_NEW_RTL:-build/g1600/src/rtl}
bench_1600=${FIX_CROSS_1600_BENCH:-build/g1600/src/tb}
started=$(date +%s)

for folder in "$old_1450" "$new_1450" "$bench_1450" "$old_1600" "$new_1600" "$bench_1600"; do
  if [ ! -d "$folder" ]; then
    echo "fix-cross: FAIL, $folder is missing (run make eco1-src eco2-src g1450-src g1600-src)"
    exit 1
  fi
done
cell_models=("$cells"/asap7sc7p5t_*_RVT_*.v)
if [ ! -f "${cell_models[0]}" ]; then
  echo "fix-cross: FAIL, no cell models in $cells"
  exit 1
fi

# Message prefixes of the new checks, by run
new_checks=(
  "reset_core	^STATUS around a core reset[:,] "
  "tables	^table read with neither select against lane reads( of its bank)?: "
  "tables	^table read of (SEG|ADJ) alone against lane reads( of its bank)?: "
)

# field DESIGN EXPRESSION: one value or list of a design description
field() {
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); v = eval(sys.argv[2]); print('\n'.join(v) if isinstance(v, list) else v)" "$1" "$2" 2> /dev/null
}

# files NAME RTL BENCH: the design's RTL taken from folder RTL, with the bench and model of the copy
# that holds folder BENCH
files() {
  local copy
  copy=$(dirname "$3")
  mkdir -p "$out/$1"
  for file in $(field design.json 'd["files"]'); do
    echo "$2/${file#rtl/}"
  done > "$out/$1/files.f"
  for file in $(field design.json 'd["bench"]["files"]'); do
    echo "$copy/$file"
  done >> "$out/$1/files.f"
  printf '%s\n' "${cell_models[@]}" >> "$out/$1/files.f"
  for folder in $(field design.json 'd["bench"]["inc"]'); do
    echo "+incdir+$copy/$folder"
  done >> "$out/$1/files.f"
  for file in $(grep -v '^+' "$out/$1/files.f"); do
    [ -f "$file" ] || { echo "fix-cross: $file is missing"; return 1; }
  done
}

# bench NAME PERIOD: each run at the clock period, its failing checks in NAME/checks.txt as
# "run<TAB>message". The error limit is raised so that every run goes on to its last check. A run
# that does not start, crashes, times out or stops at its error limit leaves its reason in
# NAME/broken.txt, since its later checks were never made.
bench() {
  : > "$out/$1/checks.txt"
  : > "$out/$1/broken.txt"
  : > "$out/$1/times.txt"
  local test run log status last begin
  for test in $runs; do
    run="test=$test,seed=1"
    log=$out/$1/$test.log
    status=0
    begin=$(date +%s)
    timeout --kill-after=10 "$limit" "${simulator[@]}" -f "$out/$1/files.f" "+test=$test" +seed=1 +error_limit=100000 \
      "+period_ns=$2" > "$log" 2>&1 || status=$?
    echo "$run	$(( $(date +%s) - begin ))" >> "$out/$1/times.txt"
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
    grep '^BENCH FAIL at ' "$log" | sed -e 's/^BENCH FAIL at [^:]*: //' -e "s/^/$run\t/" >> "$out/$1/checks.txt"
  done
}

# show NAME: each run's time and failing checks, the first few of them
show() {
  local run seconds count
  while IFS='	' read -r run seconds; do
    count=$(grep -c "^$run	" "$out/$1/checks.txt")
    echo "  $run: $count failing checks, $seconds s"
    grep "^$run	" "$out/$1/checks.txt" | head -n "$shown" | cut -f 2- | sed 's/^/    /'
  done < "$out/$1/times.txt"
  sed 's/^/  not judged: /' "$out/$1/broken.txt"
}

# is_new TEST MESSAGE: whether the message is one of a new check of that run
is_new() {
  local entry pattern
  for entry in "${new_checks[@]}"; do
    pattern=${entry#*	}
    [ "${entry%%	*}" = "$1" ] && [[ $2 =~ $pattern ]] && return 0
  done
  return 1
}

# unfixed KEY GRADE RTL BENCH PERIOD
unfixed() {
  local key=$1_unfixed name="$2 GHz unfixed" run message test total=0 new=0 silent=""
  echo "$name: the bench in $4 on the RTL in $3, runs $runs"
  files "$key" "$3" "$4" || { echo "fix-cross $name: FAIL, the file list is incomplete"; return 1; }
  bench "$key" "$5"
  show "$key"
  : > "$out/$key/other.txt"
  while IFS='	' read -r run message; do
    total=$((total + 1))
    test=${run#test=}
    test=${test%%,*}
    if is_new "$test" "$message"; then
      new=$((new + 1))
    else
      echo "$run	$message" >> "$out/$key/other.txt"
    fi
  done < "$out/$key/checks.txt"
  for test in $runs; do
    if printf '%s\n' "${new_checks[@]}" | grep -q "^$test	" && ! grep -q "^test=$test,seed=1	" "$out/$key/checks.txt"; then
      silent="$silent test=$test,seed=1"
    fi
  done
  sed 's/^/  not a new check: /' "$out/$key/other.txt" | head -n 20
  if [ -s "$out/$key/broken.txt" ]; then
    echo "fix-cross $name: FAIL, $(wc -l < "$out/$key/broken.txt") runs could not be judged"
    return 1
  elif [ -s "$out/$key/other.txt" ]; then
    echo "fix-cross $name: FAIL, $((total - new)) of $total failing checks are not new checks"
    return 1
  elif [ "$new" -eq 0 ]; then
    echo "fix-cross $name: FAIL, no new check failed, so the bench does not see the faults"
    return 1
  elif [ -n "$silent" ]; then
    echo "fix-cross $name: FAIL, no new check failed in$silent"
    return 1
  fi
  echo "fix-cross $name: PASS, $new failing checks, all of them new, in each run"
}

# fixed KEY GRADE RTL BENCH PERIOD
fixed() {
  local key=$1_fixed name="$2 GHz fixed" total
  echo "$name: the bench in $4 on the RTL in $3, runs $runs"
  files "$key" "$3" "$4" || { echo "fix-cross $name: FAIL, the file list is incomplete"; return 1; }
  bench "$key" "$5"
  show "$key"
  total=$(wc -l < "$out/$key/checks.txt")
  if [ -s "$out/$key/broken.txt" ]; then
    echo "fix-cross $name: FAIL, $(wc -l < "$out/$key/broken.txt") runs could not be judged"
    return 1
  elif [ "$total" -gt 0 ]; then
    echo "fix-cross $name: FAIL, $total failing checks"
    return 1
  fi
  echo "fix-cross $name: PASS, every run passes"
}

failed=""
for key in g1450 g1600; do
  if [ "$key" = g1450 ]; then
    grade=1.45
    design=eco/eco1/design.json
    old=$old_1450
    new=$new_1450
    bench_folder=$bench_1450
  else
    grade=1.6
    design=eco/eco2/design.json
    old=$old_1600
    new=$new_1600
    bench_folder=$bench_1600
  fi
  period=$(field "$design" 'd["clocks"][0]["period_ns"]')
  if [ -z "$period" ]; then
    echo "fix-cross $grade GHz: FAIL, $design gives no clock period"
    failed="$failed, $grade GHz"
    continue
  fi
  unfixed "$key" "$grade" "$old" "$bench_folder" "$period" || failed="$failed, $grade GHz unfixed"
  fixed "$key" "$grade" "$new" "$bench_folder" "$period" || failed="$failed, $grade GHz fixed"
done

echo "fix-cross: $(( $(date +%s) - started )) s"
if [ -n "$failed" ]; then
  echo "fix-cross: FAIL at${failed#,}"
  exit 1
fi
echo "fix-cross: PASS"
