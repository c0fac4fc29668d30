#!/bin/bash
# Fill broadcast to wake latency
set -u -o pipefail

mode=${1:-check}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${WAKE_BUILD:-$root/build/wake}
jobs=${WAKE_JOBS:-2}
time_limit=${WAKE_TIME_LIMIT:-300}
start=$(date +%s)

fail() {
  echo "FILL WAKE FAIL: $*"
  exit 1
}

case $mode in
  check|fault) ;;
  *) fail "unknown mode $mode (use check or fault)" ;;
esac

for tool in verilator python3 make; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog

mkdir -p "$build/models" "$build/logs"
echo "== fill broadcast to wake, $mode, in $build"

# Copy the SRAM models with the write corrected to replace the word. The kit's model ORs the write data into
# the old word.
for ram in fakeram_32x46 fakeram7_256x34 fakeram_256x64; do
  grep -q '(wd_in) | (mem\[addr_in\])' "$kit/$ram.v" || fail "$ram.v no longer has the ORed write"
  sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$kit/$ram.v" > "$build/models/$ram.v"
done

# Read the design, the bench, its runs and the clock period
read_design() {
  python3 - "$root/designs/tlb_cluster.json" "$1" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
if sys.argv[2] == "files":
    print(" ".join(design["files"] + design["bench"]["files"]))
elif sys.argv[2] == "runs":
    print("\n".join(design["bench"]["plusargs"]))
else:
    print(design["clocks"][0]["period_ns"])
PY
}
files=$(read_design files) || fail "cannot read designs/tlb_cluster.json"
runs=$(read_design runs) || fail "cannot read the bench's runs"
period=$(read_design period) || fail "cannot read the clock period"
sources=()
for file in $files; do
  sources+=("$root/$file")
done

# Build the bench with the monitor around it
echo "-- build (${#sources[@]} design and bench files, $jobs jobs)"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$jobs" \
  --Mdir "$build/obj" --top-module fill_wake_tb -o fill_wake \
  "$build"/models/fakeram*.v "$root/tests/mutants/icg_cell.sv" "${sources[@]}" \
  "$root/tests/wake/fill_wake_monitor.sv" "$root/tests/wake/fill_wake_tb.sv" > "$build/build.log" 2>&1 \
  || { grep "%Error" "$build/build.log" | head -20; fail "verilator failed (see $build/build.log)"; }
image=$build/obj/fill_wake
echo "-- built at $(( $(date +%s) - start )) s"

# Run one test and print its name, verdict and figure. A run passes when the bench and the monitor both pass
# and the simulation reports no error.
run_one() {
  local plusargs=$1
  local label=$2
  local log=$build/logs/$label.log
  local status verdict figure
  (cd "$root" && timeout "$time_limit" "$image" +verilator+seed+1 $plusargs +period_ns=$period) > "$log" 2>&1
  status=$?
  figure=$(awk '/^FIGURE fill_to_wake_cycles/ {print $3}' "$log")
  verdict=PASS
  if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$log" || ! grep -q "^FILL WAKE PASS" "$log" \
     || grep -q "%Error\|BENCH FAIL" "$log"; then
    verdict=FAIL
  fi
  printf "%-24s %-5s %s\n" "$label" "$verdict" "${figure:--}"
}
export -f run_one
export build image period root time_limit

case $mode in
  check)
    echo "-- run the bench's tests, $jobs at a time"
    printf "%s\n" "$runs" | while read -r plusargs; do
      printf "%s\t%s\n" "$plusargs" "$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')"
    done | xargs -P "$jobs" -d '\n' -I{} bash -c 'IFS=$'"'"'\t'"'"' read -r p l <<< "{}"; run_one "$p" "$l"' \
      | sort > "$build/results.txt"
    cat "$build/results.txt"
    count=$(wc -l < "$build/results.txt")
    [ "$count" -eq "$(printf "%s\n" "$runs" | wc -l)" ] || fail "only $count runs reported"
    missing=$(awk '$3 == "-"' "$build/results.txt" | wc -l)
    failed=$(awk '$2 != "PASS"' "$build/results.txt" | wc -l)
    worst=$(awk '$3 != "-" && $3 > max {max = $3} END {print max + 0}' "$build/results.txt")
    seconds=$(( $(date +%s) - start ))
    [ "$failed" -eq 0 ] || fail "$failed of $count runs failed ($seconds s, logs in $build/logs)"
    [ "$missing" -lt "$count" ] || fail "no run measured a wake"
    echo "FIGURE fill_to_wake_cycles $worst"
    echo "FILL WAKE PASS: $count runs, the longest fill broadcast to wake $worst cycles ($seconds s)"
    ;;

  fault)
    # Tighten the limit below the pipeline's three cycles, then cut one slice's wakes, and expect each to fail
    echo "-- run the workload with the limit at 2 cycles"
    result=$(run_one "+test=workload +fill_wake_limit=2" limit_2)
    echo "$result"
    grep -q "woken 3 cycles after the .* over the limit of 2" "$build/logs/limit_2.log" \
      || fail "the limit of 2 cycles was not reported"
    [[ $result == *FAIL* ]] || fail "the run with a limit of 2 cycles passed"
    grep -m1 "fill_wake:.*over the limit" "$build/logs/limit_2.log"

    echo "-- run the miss test with sm3_wake held at zero after 2 us"
    result=$(run_one "+test=miss_merge +cut_wake_ns=2000" cut_wake)
    echo "$result"
    grep -q "SM 3 warp .* not woken within 4 cycles" "$build/logs/cut_wake.log" \
      || fail "the missing wakes of SM 3 were not reported"
    [[ $result == *FAIL* ]] || fail "the run with sm3_wake cut passed"
    grep -m1 "fill_wake:.*not woken" "$build/logs/cut_wake.log"
    echo "FILL WAKE FAULT CAUGHT: both faulty runs failed ($(( $(date +%s) - start )) s)"
    ;;
esac
