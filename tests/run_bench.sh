#!/usr/bin/env bash
# Testbench runs

set -u
cd "$(dirname "$0")/.."

BUILD=build/bench
RUNS=(workload virus rst_core rst_ppi rst_reg_pt te_faults te_drift_lock formats dcs order regs)
PERIOD=1.111
TB_FILES=(tb/bench_pkg.sv tb/cocoara_dsi_tb.sv)

usage() {
  echo "usage: tests/run_bench.sh [RUN...]"
  echo "       tests/run_bench.sh --four-state RUN [SEED]"
  echo "Builds the testbench with Verilator in $BUILD and runs the given runs, or all of"
  echo "them: ${RUNS[*]}."
  echo "--four-state runs one of them in the four-state simulator through the hook"
  echo "tools/four_state_sim.sh (FILELIST TOP PLUSARGS SEED), or \$FOUR_STATE_HOOK."
  echo "BENCH_DUT may name other design files in place of rtl/*.v."
}

if [ "${1:-}" = "-h" ] || [ "${1:-}" = "--help" ]; then
  usage
  exit 0
fi

mkdir -p "$BUILD"

# design files
if [ -n "${BENCH_DUT:-}" ]; then
  # names may be separated by spaces or newlines, as ls prints them
  read -r -d '' -a DUT_FILES <<< "$BENCH_DUT"
else
  DUT_FILES=(rtl/*.v)
fi
if [ ! -e "${DUT_FILES[0]}" ]; then
  echo "no design files found (rtl/*.v)"
  echo "0 passed, 1 failed"
  exit 1
fi
SIM_FILES=(sim/*.v)
printf '%s\n' "${TB_FILES[@]}" "${DUT_FILES[@]}" "${SIM_FILES[@]}" > "$BUILD/files.f"

# A run passes when its last line of its own is BENCH PASS. Verilator's
# closing lines start with "- " and are left out.
verdict() {
  grep -v '^- ' "$1" | tail -n 1
}

# one run in the four-state simulator
if [ "${1:-}" = "--four-state" ]; then
  NAME=${2:?run name}
  SEED=${3:-1}
  HOOK=${FOUR_STATE_HOOK:-tools/four_state_sim.sh}
  if [ ! -x "$HOOK" ]; then
    echo "four-state hook $HOOK not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
  echo "four-state run $NAME, seed $SEED"
  LOG="$BUILD/$NAME.four_state.log"
  "$HOOK" "$BUILD/files.f" cocoara_dsi_tb "+test=$NAME +seed=$SEED +period_ns=$PERIOD" "$SEED" > "$LOG" 2>&1
  STATUS=$?
  grep -h -e "BENCH ERROR" -e '^FIGURE' "$LOG" | head -n 10
  if [ $STATUS -eq 0 ] && [ "$(verdict "$LOG")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$LOG"; then
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "last line: $(verdict "$LOG")"
  echo "0 passed, 1 failed"
  exit 1
fi

if [ $# -gt 0 ]; then
  RUNS=("$@")
fi
PASSED=0
FAILED=0

# reference model and the case files it wrote
echo "checking the reference model and tests/cases"
cases_current() {
  local generated
  for generated in "$BUILD"/cases/*.hex; do
    cmp -s "$generated" "tests/cases/$(basename "$generated")" || { echo "tests/cases/$(basename "$generated") differs"; return 1; }
  done
}
rm -rf "$BUILD/cases"
if python3 model/test_model.py > "$BUILD/model.log" 2>&1 \
    && python3 model/gen_cases.py "$BUILD/cases" > /dev/null \
    && cases_current > "$BUILD/cases.diff"; then
  echo "model          pass"
  PASSED=$((PASSED + 1))
else
  echo "model          FAIL (see $BUILD/model.log and $BUILD/cases.diff)"
  FAILED=$((FAILED + 1))
fi

# build
echo "building the testbench in $BUILD"
START=$(date +%s.%N)
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module cocoara_dsi_tb -Mdir "$BUILD/obj" -o cocoara_dsi_tb \
    "${TB_FILES[@]}" "${DUT_FILES[@]}" "${SIM_FILES[@]}" > "$BUILD/build.log" 2>&1; then
  grep -m 20 "%Error" "$BUILD/build.log"
  echo "$PASSED passed, $((FAILED + ${#RUNS[@]})) failed"
  exit 1
fi
echo "built in $(printf '%.1f' "$(echo "$(date +%s.%N) - $START" | bc)") s"

# runs
TOTAL=0
for NAME in "${RUNS[@]}"; do
  LOG="$BUILD/$NAME.log"
  START=$(date +%s.%N)
  "$BUILD/obj/cocoara_dsi_tb" "+test=$NAME" "+period_ns=$PERIOD" > "$LOG" 2>&1
  STATUS=$?
  USED=$(echo "$(date +%s.%N) - $START" | bc)
  TOTAL=$(echo "$TOTAL + $USED" | bc)
  LAST=$(verdict "$LOG")
  if [ $STATUS -eq 0 ] && [ "$LAST" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$LOG"; then
    RESULT=pass
    PASSED=$((PASSED + 1))
  else
    RESULT=FAIL
    FAILED=$((FAILED + 1))
  fi
  printf '%-14s %-4s %6.2f s  %s\n' "$NAME" "$RESULT" "$USED" "$(grep -h '^FIGURE' "$LOG" | tr '\n' ' ')"
  if [ $RESULT = FAIL ]; then
    grep -m 5 -e "BENCH ERROR" -e "%Error" "$LOG" | cut -c 1-200 | sed 's/^/    /'
    echo "    last line: $LAST"
  fi
done
printf 'runs took %.1f s together\n' "$TOTAL"
echo "$PASSED passed, $FAILED failed"
[ $FAILED -eq 0 ]
