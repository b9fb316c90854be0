#!/usr/bin/env bash
# Trace comparison of two source trees

set -u
CALLER=$(pwd)
cd "$(dirname "$0")/../.."
ROOT=$(pwd)

HERE=tests/trace_compare
FAULT_PATCH=tests/cases/gating_reset_fault.patch
# The longest runs start first, so that none of them trails the others.
RUNS=(te_edge workload virus te_faults te_drift_lock rst_ppi rst_core dcs order regs formats rst_reg_pt)
FAULT_RUNS=(rst_core)
PERIOD=1.111
JOBS=4
RUN_LIMIT=1200
WORK=$ROOT/build/trace_compare
GOLDEN=""
CANDIDATE=""
RUN_LIST=""
MODE=normal

usage() {
  echo "usage: tests/trace_compare/run.sh --golden DIR --candidate DIR [--runs \"RUN ...\"] [--work DIR] [--fault]"
  echo "Builds the bench of each source tree (rtl/, sim/, tb/, tests/cases/) with a trace of the design under"
  echo "test, runs each run in both builds, $JOBS runs at a time, and compares the value history of every signal"
  echo "that both designs have, leaving out the candidate's new clock gates and the clocks they drive. The runs"
  echo "are ${RUNS[*]}."
  echo "--fault plants $FAULT_PATCH in a copy of the candidate and runs ${FAULT_RUNS[*]},"
  echo "whose comparison must then fail. --work names the build folder, $WORK by default."
}

# report a check that could not run
give_up() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

# Read the options
while [ $# -gt 0 ]; do
  case "$1" in
    -h|--help) usage; exit 0 ;;
    --fault) MODE=fault; shift; continue ;;
    --golden|--candidate|--runs|--work) [ -n "${2:-}" ] || give_up "$1 needs a value" ;;
    *) give_up "unknown argument $1" ;;
  esac
  case "$1" in
    --golden) GOLDEN=$2 ;;
    --candidate) CANDIDATE=$2 ;;
    --runs) RUN_LIST=$2 ;;
    --work) WORK=$2 ;;
  esac
  shift 2
done
[ -n "$GOLDEN" ] || give_up "no golden tree given (--golden DIR)"
[ -n "$CANDIDATE" ] || give_up "no candidate tree given (--candidate DIR)"
if [ -n "$RUN_LIST" ]; then
  read -r -a RUNS <<< "$RUN_LIST"
elif [ $MODE = fault ]; then
  RUNS=("${FAULT_RUNS[@]}")
fi
[ ${#RUNS[@]} -gt 0 ] || give_up "no runs given"

# Check the tools
# The run pool waits with wait -n -p, which bash has from 5.1 on.
[ "${BASH_VERSINFO[0]}${BASH_VERSINFO[1]}" -ge 51 ] || give_up "bash 5.1 or later needed, this is $BASH_VERSION"
for tool in verilator make python3 timeout; do
  command -v $tool > /dev/null || give_up "$tool not found"
done
[ $MODE = normal ] || command -v patch > /dev/null || give_up "patch not found"
verilator --version

# Check both trees
absolute() {
  (cd "$CALLER" && cd "$1" 2> /dev/null && pwd)
}
check_tree() {
  local tree=$1 name
  for name in rtl sim tb/bench_pkg.sv tb/cocoara_dsi_tb.sv tests/cases; do
    [ -e "$tree/$name" ] || give_up "$tree has no $name"
  done
  compgen -G "$tree/rtl/*.v" > /dev/null || give_up "$tree has no design files (rtl/*.v)"
}
GOLDEN=$(absolute "$GOLDEN") || give_up "golden tree not found"
CANDIDATE=$(absolute "$CANDIDATE") || give_up "candidate tree not found"
check_tree "$GOLDEN"
check_tree "$CANDIDATE"
echo "golden $GOLDEN"
echo "candidate $CANDIDATE"

# Make a fresh work folder, and drop the dumps whatever happens
(cd "$CALLER" && mkdir -p "$WORK") || give_up "cannot create $WORK"
WORK=$(absolute "$WORK")/$MODE
rm -rf "$WORK"
mkdir -p "$WORK/logs" "$WORK/dumps" "$WORK/results" || give_up "cannot create $WORK"
trap 'rm -rf "$WORK/dumps"' EXIT

# Plant the fault in a copy of the candidate
if [ $MODE = fault ]; then
  FAULTY=$WORK/candidate_src
  mkdir -p "$FAULTY/tests" || give_up "cannot create $FAULTY"
  cp -r "$CANDIDATE/rtl" "$CANDIDATE/sim" "$CANDIDATE/tb" "$FAULTY/" || give_up "cannot copy $CANDIDATE"
  cp -r "$CANDIDATE/tests/cases" "$FAULTY/tests/" || give_up "cannot copy $CANDIDATE/tests/cases"
  if ! patch -p1 --no-backup-if-mismatch -s -d "$FAULTY" < "$FAULT_PATCH" > "$WORK/logs/fault_patch.log" 2>&1; then
    cat "$WORK/logs/fault_patch.log"
    give_up "$FAULT_PATCH does not apply to the candidate"
  fi
  CANDIDATE=$FAULTY
  echo "planted $FAULT_PATCH in $FAULTY"
fi

# Build both benches with a trace of the design
build() {
  local side=$1 tree=$2
  (cd "$tree" && verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --trace \
    --top-module trace_top -Mdir "$WORK/$side" -o trace_top "$ROOT/$HERE/trace.vlt" "$ROOT/$HERE/trace_top.sv" \
    tb/bench_pkg.sv tb/cocoara_dsi_tb.sv rtl/*.v sim/*.v) > "$WORK/logs/build_$side.log" 2>&1
}
echo "building both benches in $WORK"
START=$SECONDS
build golden "$GOLDEN" &
GOLDEN_BUILD=$!
build candidate "$CANDIDATE" &
CANDIDATE_BUILD=$!
BUILD_FAILED=0
for side in golden candidate; do
  if [ $side = golden ]; then wait $GOLDEN_BUILD; else wait $CANDIDATE_BUILD; fi
  if [ $? -ne 0 ] || [ ! -x "$WORK/$side/trace_top" ]; then
    grep -m 10 "%Error" "$WORK/logs/build_$side.log"
    echo "the $side build failed, see $WORK/logs/build_$side.log"
    BUILD_FAILED=1
  fi
done
if [ $BUILD_FAILED -ne 0 ]; then
  echo "0 passed, ${#RUNS[@]} failed"
  exit 1
fi
echo "built in $((SECONDS - START)) s"

# Judge a run by its exit status and its last line of its own, leaving out Verilator's closing lines
verdict() {
  local log=$1 status=$2 last
  last=$(grep -v '^- ' "$log" | tail -n 1 | sed 's/ *$//')
  if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    echo pass
  else
    echo "FAIL (${last:-no output})"
  fi
}

# Simulate one run in both builds, then compare and drop the dumps
compare_run() {
  local name=$1 start=$SECONDS side tree simulated status counts memory
  local logs=$WORK/logs/$name dumps=$WORK/dumps/$name
  for side in golden candidate; do
    if [ $side = golden ]; then tree=$GOLDEN; else tree=$CANDIDATE; fi
    (cd "$tree" && timeout $RUN_LIMIT "$WORK/$side/trace_top" "+test=$name" "+period_ns=$PERIOD" "+dump=$dumps.$side.vcd" \
      > "$logs.$side.log" 2>&1; echo $? > "$logs.$side.status") &
  done
  wait
  simulated=$((SECONDS - start))

  timeout $RUN_LIMIT python3 "$HERE/compare_traces.py" "$dumps.golden.vcd" "$dumps.candidate.vcd" > "$logs.compare.log" 2>&1
  status=$?
  rm -f "$dumps.golden.vcd" "$dumps.candidate.vcd"
  counts=($(sed -n 's/^compared \([0-9]*\) signals, \([0-9]*\) differ$/\1 \2/p' "$logs.compare.log"))
  memory=$(sed -n 's/^peak memory \([0-9]*\) MB$/\1/p' "$logs.compare.log")
  {
    echo "golden=$(verdict "$logs.golden.log" "$(cat "$logs.golden.status")")"
    echo "candidate=$(verdict "$logs.candidate.log" "$(cat "$logs.candidate.status")")"
    echo "candidate_ended=$(grep -c -E "^BENCH (PASS|FAIL)" "$logs.candidate.log")"
    echo "compare_status=$status"
    echo "compared=${counts[0]:-0}"
    echo "differ=${counts[1]:-0}"
    echo "seconds=$simulated $((SECONDS - start - simulated))"
    echo "memory=${memory:-?}"
  } > "$WORK/results/$name"
}

# Read a field of a run's result
field() {
  sed -n "s/^$2=//p" "$WORK/results/$1" 2> /dev/null
}

# Print one run's result with the details of a failure
report() {
  local name=$1 state=FAIL seconds
  if [ ! -f "$WORK/results/$name" ]; then
    echo "$name ended without a result"
    echo FAIL > "$WORK/results/$name.state"
    return
  fi
  seconds=($(field "$name" seconds))
  if [ "$(field "$name" golden)" = pass ] && [ "$(field "$name" candidate)" = pass ] \
      && [ "$(field "$name" compare_status)" = 0 ] && [ "$(field "$name" compared)" -gt 0 ]; then
    state=same
  fi
  printf '%-14s %-4s %5d signals compared, %d differ, runs %d s, comparison %d s in %s MB\n' "$name" "$state" \
    "$(field "$name" compared)" "$(field "$name" differ)" "${seconds[0]}" "${seconds[1]}" "$(field "$name" memory)"
  if [ $state = FAIL ]; then
    [ "$(field "$name" golden)" = pass ] || echo "    golden run $(field "$name" golden), see $WORK/logs/$name.golden.log"
    [ "$(field "$name" candidate)" = pass ] \
      || echo "    candidate run $(field "$name" candidate), see $WORK/logs/$name.candidate.log"
    grep -e "^FAIL" -e "^  " -e "^cannot compare" "$WORK/logs/$name.compare.log" | head -n 12 | sed 's/^ */    /'
  fi
  echo $state > "$WORK/results/$name.state"
}

# Keep up to four runs going, each two simulations and then their comparison
echo "running ${RUNS[*]}, $JOBS at a time"
START=$SECONDS
declare -A RUNNING=()
for name in "${RUNS[@]}"; do
  while [ ${#RUNNING[@]} -ge $JOBS ]; do
    wait -n -p DONE
    report "${RUNNING[$DONE]}"
    unset "RUNNING[$DONE]"
  done
  compare_run "$name" &
  RUNNING[$!]=$name
done
while [ ${#RUNNING[@]} -gt 0 ]; do
  wait -n -p DONE
  report "${RUNNING[$DONE]}"
  unset "RUNNING[$DONE]"
done
echo "ran and compared in $((SECONDS - START)) s"

# Count the runs, and those whose comparison found differing signals in a finished candidate run
PASSED=0
FAILED=0
CAUGHT=0
BENCH_PASSED=0
for name in "${RUNS[@]}"; do
  if [ "$(cat "$WORK/results/$name.state" 2> /dev/null)" = same ]; then
    PASSED=$((PASSED + 1))
  else
    FAILED=$((FAILED + 1))
  fi
  if [ "$(field "$name" golden)" = pass ] && [ "$(field "$name" candidate_ended)" = 1 ] \
      && [ "$(field "$name" compared)" -gt 0 ] && [ "$(field "$name" differ)" -gt 0 ]; then
    CAUGHT=$((CAUGHT + 1))
  fi
  [ "$(field "$name" candidate)" = pass ] && BENCH_PASSED=$((BENCH_PASSED + 1))
done
if [ $MODE = normal ]; then
  echo "$PASSED passed, $FAILED failed"
  [ $FAILED -eq 0 ]
  exit $?
fi

# Judge the fault run, whose comparison must find differing signals
echo "the bench passed with the fault in $BENCH_PASSED of ${#RUNS[@]} runs"
if [ $CAUGHT -gt 0 ]; then
  echo "the planted fault was caught: signals differ in $CAUGHT of ${#RUNS[@]} runs"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "the planted fault was not caught"
echo "0 passed, 1 failed"
exit 1
