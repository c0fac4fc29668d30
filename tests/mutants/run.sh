#!/bin/bash
# Reset mutant proofs of the request stage
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/mutants
sby_file=tests/mutants/request_reset.sby
time_limit=${MUTANT_TIME_LIMIT:-900}
start=$(date +%s)

fail() {
  echo "MUTANT PROOFS FAIL: $*"
  exit 1
}

elapsed() {
  echo $(( $(date +%s) - start ))
}

trap 'echo "MUTANT PROOFS FAIL: command failed at line $LINENO of run.sh"' ERR

# check the tools
for tool in sby yosys yosys-smtbmc yices-smt2 python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
yosys -p 'help read_slang' > /dev/null 2>&1 || fail "yosys has no slang frontend"

# check that the proof reads the slice's own sources
cd "$root"
for file in rtl/tlb_pkg.sv rtl/clock_gate.sv rtl/slice_request.sv; do
  python3 -c 'import json, sys; sys.exit(sys.argv[2] not in json.load(open(sys.argv[1]))["files"])' \
    designs/tlb_slice.json "$file" || fail "$file is not in the file list of designs/tlb_slice.json"
done

echo "== reset mutant proofs of slice_request in $build"
rm -rf "$build"
mkdir -p "$build"

# make the mutant
python3 tests/mutants/mutate_reset.py rtl/slice_request.sv "$build/slice_request_mutant.sv" \
  --module slice_request --register req1_valid || fail "cannot make the mutant"

# Run one task and read its verdict. Sets result and seconds.
prove() {
  local task=$1
  local log=$build/$task.log
  local task_start
  local status=0
  local expected_status

  echo "-- prove $task"
  task_start=$(date +%s)
  timeout "$time_limit" sby -j 2 -f -d "$build/$task" "$sby_file" "$task" > "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - task_start ))
  [ $status -ne 124 ] || fail "$task timed out after $time_limit s"
  sed -n '/summary: \|DONE/ s/^SBY [0-9:]* \[[^]]*\] /   /p' "$log"

  result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$log" | tail -n 1)
  case $result in
    PASS) expected_status=0 ;;
    FAIL) expected_status=2 ;;
    "") fail "$task: no verdict in $log (sby exited with $status)" ;;
    *) fail "$task: $result (see $log)" ;;
  esac
  [ $status -eq $expected_status ] || fail "$task: verdict $result, but sby exited with $status"
}

# Every output equal outside reset after a reset of two cycles
prove held_reset
grep -q "successful proof by k-induction" "$build/held_reset.log" || fail "held_reset: no k-induction proof in its log"
depth=$(sed -n 's/^depth //p' "$sby_file")
induction_log=$build/held_reset/engine_0/logfile_induction.txt
last_step=$(sed -n 's/.*Trying induction in step \([0-9]*\)\.\..*/\1/p' "$induction_log" | tail -n 1)
[ -n "$depth" ] && [ -n "$last_step" ] || fail "held_reset: cannot read the induction depth"
grep -q "Temporal induction successful" "$induction_log" || fail "held_reset: the induction log does not end in success"
echo "MUTANT PROOF PASS: held_reset, slice_request and its req1_valid reset mutant equal at every output outside" \
  "reset after a 2-cycle reset, k-induction depth $(( depth - last_step )) of $depth ($seconds s)"

# The same proof with a 1-cycle reset must give a counterexample
prove short_reset
[ "$result" = FAIL ] || fail "short_reset: $result, expected a counterexample"
failed_step=$(sed -n 's/.*failed assertion request_miter\.outputs_equal at .* step \([0-9]*\)$/\1/p' \
  "$build/short_reset.log" | head -n 1)
[ -n "$failed_step" ] || fail "short_reset: failed, but not on outputs_equal in the base case (see its log)"
echo "MUTANT PROOF FAIL AS EXPECTED: short_reset, outputs_equal fails at step $failed_step after a 1-cycle reset," \
  "counterexample in build/mutants/short_reset/engine_0/trace.vcd ($seconds s)"

echo "MUTANT PROOFS PASS ($(elapsed) s)"
