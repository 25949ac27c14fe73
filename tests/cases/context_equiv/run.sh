#!/usr/bin/env bash
# The context buffer must prove equal to release 1.0's, and each broken copy below must not.
set -u
cd "$(dirname "$0")/../../.."

cases=tests/cases/context_equiv
out=${CONTEXT_EQUIV_BUILD:-build/context_equiv}
yosys=${YOSYS:-yosys}
sby=${SBY:-sby}
rm -rf "$out"
mkdir -p "$out"

# A broken copy of the current RTL, with one sed expression, which must change the file
break_copy() {
  sed "$2" rtl/sidx_lane_ctx.sv > "$out/sidx_lane_ctx_$1.sv"
  if cmp -s rtl/sidx_lane_ctx.sv "$out/sidx_lane_ctx_$1.sv"; then
    echo "context_equiv: FAIL, the line that $1 changes is not in rtl/sidx_lane_ctx.sv"
    exit 1
  fi
}

# The first copy also opens each slot's first-entry gate for a second entry, which then overwrites
# the first entry. The second takes the first-entry bypass from the second-entry select.
break_copy broken_gate 's/(reset | lret_first_select\[slot\])/(reset | lret_first_select[slot] | lret_second_select[slot])/'
break_copy broken_bypass 's/bypass_a = |(lret_first_select & read_select)/bypass_a = |(lret_second_select \& read_select)/'

# miters, with each clock gate read as a load enable
for design in proof broken_gate broken_bypass; do
  source=$out/sidx_lane_ctx_$design.sv
  [ "$design" = proof ] && source=rtl/sidx_lane_ctx.sv
  CONTEXT_SOURCES="rtl/sidx_pkg.sv $cases/clock_gate_cell.sv rtl/sidx_clock_gate.sv $source \
    $cases/sidx_lane_ctx_1_0.sv $cases/context_equiv.sv" CONTEXT_RTLIL="$out/$design.il" \
    "$yosys" -Q -T -q -l "$out/${design}_read.log" -y $cases/gates_as_enables.py
  status=$?
  if [ "$status" -ne 0 ]; then
    echo "context_equiv: FAIL, reading the $design miter stopped (exit $status), see $out/${design}_read.log"
    exit 1
  fi
  echo "$design: $(grep -h "gates_as_enables:" "$out/${design}_read.log")"
done

# proofs
cp $cases/context_equiv.sby "$out/"
start=$(date +%s)
(cd "$out" && "$sby" -f -j 4 context_equiv.sby state outputs broken_gate broken_bypass > sby.log 2>&1)
echo "context_equiv: proofs took $(( $(date +%s) - start )) s"

task_status() {
  if [ -f "$out/context_equiv_$1/status" ]; then
    cut -d ' ' -f 1 "$out/context_equiv_$1/status"
  else
    echo ERROR
  fi
}

failed=0
for task in state outputs; do
  status=$(task_status $task)
  if [ "$status" = PASS ]; then
    echo "context_equiv: PASS $task, proved by induction"
  else
    echo "context_equiv: FAIL $task ended $status, where a proof is needed"
    failed=1
  fi
done

for task in broken_gate broken_bypass; do
  status=$(task_status $task)
  trace=$out/context_equiv_$task/engine_0/trace.vcd
  if [ "$status" = FAIL ] && [ -f "$trace" ]; then
    grep -h "failed assertion" "$out/context_equiv_$task/logfile.txt" | sed 's/^.*summary: *//' | head -2
    echo "context_equiv: PASS $task fails, counterexample in $trace"
  else
    echo "context_equiv: FAIL $task ended $status, where a counterexample is needed"
    failed=1
  fi
done

[ "$failed" -eq 0 ]
