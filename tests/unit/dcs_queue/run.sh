#!/bin/sh
# DCS queue unit test in Verilator
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/dcs_queue"
build="$root/build/unit_dcs_queue"
mutant="$root/build/mutant_dcs_queue"

# Take --fault for the fault run alone, then the seeds
mode=normal
if [ "${1:-}" = "--fault" ]; then
  mode=fault
  shift
fi
seeds=${*:-1 2 3 4}

# Take another queue source, a file or a folder, from DCS_QUEUE_RTL
queue=${DCS_QUEUE_RTL:-$root/rtl}
if [ -d "$queue" ]; then
  queue="$queue/dcs_queue.v"
fi
sram="$root/rtl/sram_256x32.v"
macro="$root/sim/fakeram7_256x32.v"
bench="$here/tb_dcs_queue.sv"

# Report a check that could not run
give_up() {
  echo "$1"
  echo "dcs_queue unit test: FAIL"
  exit 1
}

command -v verilator > /dev/null || give_up "verilator not found"
command -v timeout > /dev/null || give_up "timeout not found"
for file in "$queue" "$sram" "$macro" "$bench"; do
  [ -f "$file" ] || give_up "missing $file"
done
start=$(date +%s)

# Build the testbench on one queue source: build_bench SOURCE FOLDER
build_bench() {
  mkdir -p "$2" || return 1
  echo "build: testbench on $1"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_dcs_queue --Mdir "$2/obj" \
      "$bench" "$1" "$sram" "$macro" > "$2/build.log" 2>&1; then
    tail -20 "$2/build.log"
    echo "build failed, log in $2/build.log"
    return 1
  fi
}

# Run every seed and count the outcomes: run_seeds FOLDER
run_seeds() {
  passed=0
  failed=0
  broken=0
  for seed in $seeds; do
    log="$1/run_$seed.log"
    timeout 60 "$1/obj/Vtb_dcs_queue" +seed="$seed" > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q "^PASS tb_dcs_queue" "$log"; then
      passed=$((passed + 1))
      echo "  pass: $(grep '^seed ' "$log")"
    elif [ $status -eq 0 ] && grep -q "^FAIL tb_dcs_queue" "$log"; then
      failed=$((failed + 1))
      echo "  fail: seed $seed, log in $log"
      grep -m 4 "^ERROR" "$log" | sed 's/^/    /'
    else
      broken=$((broken + 1))
      echo "  seed $seed ended without a result (exit status $status), log in $log"
      tail -5 "$log" | sed 's/^/    /'
    fi
  done
}

# Copy the queue with reads granted in push cycles ('rd_req & !push_taken' becomes 'rd_req & 1'b1')
plant_fault() {
  mkdir -p "$mutant" || return 1
  sed "/assign rd_gnt/s/rd_req & !push_taken/rd_req \& 1'b1/" "$queue" > "$mutant/dcs_queue.v.new" || return 1
  changed=$(diff "$queue" "$mutant/dcs_queue.v.new" | grep -c '^[<>]')
  if [ "$changed" -ne 2 ] || ! grep -q "assign rd_gnt = rd_req & 1'b1" "$mutant/dcs_queue.v.new"; then
    echo "fault: the rd_gnt term was not found in $queue"
    return 1
  fi
  mv "$mutant/dcs_queue.v.new" "$mutant/dcs_queue.v" || return 1
  echo "fault: $(grep "assign rd_gnt" "$mutant/dcs_queue.v" | sed 's/^ *//')"
}

# Require the testbench to fail on every seed of the fault
judge_fault() {
  echo "run: seeds $seeds on the fault"
  run_seeds "$mutant"
  if [ $broken -ne 0 ] || [ $passed -ne 0 ]; then
    echo "fault: the testbench did not fail on every seed ($passed passed, $broken without a result)"
    return 1
  fi
  echo "fault: the testbench failed on all $failed seeds, as it must"
}

# Run the fault alone
if [ $mode = fault ]; then
  plant_fault || give_up "no fault to run"
  build_bench "$mutant/dcs_queue.v" "$mutant" || give_up "no testbench to run on the fault"
  judge_fault || give_up "dcs_queue fault run: the fault was not caught"
  echo "dcs_queue fault run: PASS ($(($(date +%s) - start)) s)"
  exit 0
fi

# Lint the queue and its macro
echo "lint: dcs_queue"
mkdir -p "$build" || give_up "cannot create $build"
verilator --lint-only -Wall --top-module dcs_queue "$queue" "$sram" "$macro" > "$build/lint.log" 2>&1 || {
  cat "$build/lint.log"
  give_up "lint failed"
}
plant_fault || give_up "no fault to run"

# Build both testbenches side by side
build_bench "$queue" "$build" &
build_pid=$!
build_bench "$mutant/dcs_queue.v" "$mutant" &
mutant_pid=$!
wait $build_pid || { wait $mutant_pid; give_up "no testbench to run"; }
wait $mutant_pid || give_up "no testbench to run on the fault"

# Pass every seed on the RTL, then fail every seed on the fault
echo "run: seeds $seeds"
run_seeds "$build"
if [ $passed -eq 0 ] || [ $failed -ne 0 ] || [ $broken -ne 0 ]; then
  give_up "$passed passed, $failed failed, $broken without a result"
fi
seeds_passed=$passed

judge_fault || give_up "the fault was not caught"
echo "dcs_queue unit test: PASS ($seeds_passed seeds and the fault run, $(($(date +%s) - start)) s)"
