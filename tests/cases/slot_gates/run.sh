#!/usr/bin/env bash
# The bench must fail on each copy of the RTL with a context-buffer slot gate or the MERGE1 gate held
# open or shut.
set -u
cd "$(dirname "$0")/../../.."

if [ -z "${SLOT_GATES_SIM:-}" ]; then
  echo "slot_gates: SLOT_GATES_SIM names no simulator, so no run can be made (run make slot-gates)"
  exit 1
fi
read -r -a simulator <<< "$SLOT_GATES_SIM"
cells=${SLOT_GATES_CELLS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
out=${SLOT_GATES_BUILD:-build/slot_gates}
limit=${SLOT_GATES_TIMEOUT:-120}
started=$(date +%s)

# bench from the design description
design() {
  python3 -c "import json, sys; exec(sys.argv[1])" "$1" 2> /dev/null
}

mapfile -t rtl_files < <(design 'print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench_files < <(design 'print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t bench_inc < <(design 'print("\n".join(json.load(open("design.json"))["bench"]["inc"]))')
mapfile -t plusargs < <(design 'print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
period=$(design 'print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ "${#rtl_files[@]}" -eq 0 ] || [ "${#bench_files[@]}" -eq 0 ] || [ "${#plusargs[@]}" -eq 0 ] || [ -z "$period" ]; then
  echo "slot_gates: design.json gives no RTL, bench, bench runs or clock period"
  exit 1
fi

# The RTL instantiates RVT cells only, so the kit's RVT models are enough.
cell_models=("$cells"/asap7sc7p5t_*_RVT_*.v)
if [ ! -f "${cell_models[0]}" ]; then
  echo "slot_gates: no cell models in $cells"
  exit 1
fi

# copy NAME: the RTL in its own folder, with the file list that points at it
copy() {
  rm -rf "${out:?}/$1"
  mkdir -p "$out/$1"
  cp -r rtl "$out/$1/rtl"
  for file in "${rtl_files[@]}"; do
    echo "$out/$1/$file"
  done > "$out/$1/files.f"
  printf '%s\n' "${bench_files[@]}" "${cell_models[@]}" >> "$out/$1/files.f"
  for folder in "${bench_inc[@]}"; do
    [ -n "$folder" ] && echo "+incdir+$folder"
  done >> "$out/$1/files.f"
}

# edit NAME FILE OLD NEW: the one place in the copy of FILE that holds OLD
edit() {
  python3 - "$out/$1/$2" "$3" "$4" << 'EOF'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
EOF
}

# bench NAME: every run on the copy, with the period last as the sign-off gives it
# A run passes when the simulator exits 0 and the bench's last verdict is BENCH PASS, with no
# BENCH FAIL before it, and fails on anything else, a time-out included. A run whose log never
# shows the bench start is counted apart, because a copy that does not build has caught nothing.
bench() {
  caught=()
  reasons=()
  passes=0
  unstarted=0
  index=0
  for entry in "${plusargs[@]}"; do
    index=$((index + 1))
    read -r -a words <<< "$entry"
    run=$(echo "$entry" | sed -e 's/+//g' -e 's/ \+/,/g')
    log=$out/$1/run$index.log
    status=0
    timeout --kill-after=10 "$limit" "${simulator[@]}" -f "$out/$1/files.f" "${words[@]}" "+period_ns=$period" \
      > "$log" 2>&1 || status=$?
    last=$(grep '^BENCH ' "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      passes=$((passes + 1))
      continue
    fi
    if ! grep -q '^\[[0-9.]* ns\] test ' "$log"; then
      unstarted=$((unstarted + 1))
      reason="did not start, exit $status: $(grep -m 1 -i 'error' "$log")"
    elif [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
      reason="timed out after $limit s"
    elif grep -q 'BENCH FAIL' "$log"; then
      reason=$(grep -m 1 'BENCH FAIL' "$log")
    else
      reason="exit $status, last verdict: ${last:-none}"
    fi
    caught+=("$run")
    reasons+=("$reason")
  done
}

# report NAME: the runs that failed, with the first line that tells why
report() {
  for i in "${!caught[@]}"; do
    echo "  ${caught[$i]}: ${reasons[$i]}"
  done
}

# clean RTL
copy clean
bench clean
if [ "$passes" -eq "${#plusargs[@]}" ]; then
  echo "clean: all ${#plusargs[@]} runs pass"
  clean_ok=1
else
  echo "clean: ${#caught[@]} of ${#plusargs[@]} runs fail on the unchanged RTL"
  report
  clean_ok=0
fi

# faults
killed=0
survived=0
broken=0

# fault NAME FILE OLD NEW
fault() {
  copy "$1"
  if ! edit "$1" "$2" "$3" "$4"; then
    echo "$1: NOT RUN, '$3' is not found exactly once in $2"
    broken=$((broken + 1))
    return
  fi
  bench "$1"
  if [ "$unstarted" -gt 0 ]; then
    echo "$1: NOT RUN, $unstarted runs did not start"
    report
    broken=$((broken + 1))
  elif [ "${#caught[@]}" -eq 0 ]; then
    echo "$1: SURVIVED, all ${#plusargs[@]} runs pass"
    survived=$((survived + 1))
  else
    echo "$1: caught by ${#caught[@]} of ${#plusargs[@]} runs"
    report
    killed=$((killed + 1))
  fi
}

# gates held open
fault descriptor_open rtl/sidx_lane_ctx.sv "(reset | alloc_select[slot])" "(1'b1)"
fault first_open rtl/sidx_lane_ctx.sv "(reset | lret_first_select[slot])" "(1'b1)"
fault second_open rtl/sidx_lane_ctx.sv "(reset | lret_second_select[slot])" "(1'b1)"

# gates shut but for reset, as a control
fault descriptor_shut rtl/sidx_lane_ctx.sv "(reset | alloc_select[slot])" "(reset)"
fault first_shut rtl/sidx_lane_ctx.sv "(reset | lret_first_select[slot])" "(reset)"
fault second_shut rtl/sidx_lane_ctx.sv "(reset | lret_second_select[slot])" "(reset)"

# Slot 3 alone is held open, so the oldest slot is often another and the bypass does not hide it.
fault first_open_slot3 rtl/sidx_lane_ctx.sv "(reset | lret_first_select[slot])" "(slot == 3 ? 1'b1 : reset | lret_first_select[slot])"

# MERGE1 gate
fault merge_open rtl/sidx_lane_push.sv "(reset | merge_load)" "(1'b1)"
fault merge_shut rtl/sidx_lane_push.sv "(reset | merge_load)" "(reset)"

echo "$killed caught, $survived survived, $broken not run; $(( $(date +%s) - started )) s"
[ "$clean_ok" -eq 1 ] && [ "$survived" -eq 0 ] && [ "$broken" -eq 0 ]
