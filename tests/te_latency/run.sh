#!/usr/bin/env bash
# TE to decision latency check
#
# tests/te_latency/run.sh [--period NS]           build, run with the limit of 6 core cycles
# tests/te_latency/run.sh [--period NS] --fault   run with a limit of 3, which must fail
#
# The core clock runs at a period of NS nanoseconds, 1.111 by default.

set -u
cd "$(dirname "$0")/../.."

BUILD=build/te_latency
BENCH=tests/te_latency/te_latency_tb.sv
MODE=normal
PERIOD=1.111
while [ $# -gt 0 ]; do
  case "$1" in
    --fault) MODE=fault; shift ;;
    --period) PERIOD=${2:?}; shift 2 ;;
    *) echo "unknown argument $1"; echo "0 passed, 1 failed"; exit 1 ;;
  esac
done

# report a failed check
give_up() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

awk -v period="$PERIOD" 'BEGIN { exit !(period ~ /^[0-9]+(\.[0-9]+)?$/ && period > 0) }' \
  || give_up "core period '$PERIOD' is not a positive number of ns"
# The bench notes its core period with four decimals, which tells a run at this period from one at another
PERIOD_NOTE="core period $(printf '%.4f' "$PERIOD") ns"

mkdir -p "$BUILD" || give_up "cannot create $BUILD"
command -v verilator > /dev/null || give_up "verilator not found"
DUT_FILES=(rtl/*.v)
SIM_FILES=(sim/*.v)
[ -e "${DUT_FILES[0]}" ] || give_up "no design files found (rtl/*.v)"
[ -e "$BENCH" ] || give_up "no testbench $BENCH"

# Build unless the binary is newer than every source
BINARY="$BUILD/obj/te_latency_tb"
STALE=1
if [ -x "$BINARY" ] && [ -z "$(find "$BENCH" "$0" "${DUT_FILES[@]}" "${SIM_FILES[@]}" -newer "$BINARY" 2> /dev/null)" ]; then
  STALE=0
  echo "testbench in $BUILD is up to date"
fi
START=$SECONDS
if [ $STALE = 1 ]; then
  echo "building the testbench in $BUILD"
  rm -f "$BINARY"
fi
if [ $STALE = 1 ] && ! verilator --binary --timing -j 4 --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style \
    --top-module te_latency_tb -Mdir "$BUILD/obj" -o te_latency_tb \
    "$BENCH" "${DUT_FILES[@]}" "${SIM_FILES[@]}" > "$BUILD/build.log" 2>&1; then
  tail -n 30 "$BUILD/build.log"
  give_up "build failed, see $BUILD/build.log"
fi
[ $STALE = 1 ] && echo "built in $((SECONDS - START)) s"

# Run
ARGS=("+period_ns=$PERIOD")
LOG="$BUILD/run.log"
if [ $MODE = fault ]; then
  ARGS+=(+limit=3)
  LOG="$BUILD/fault.log"
fi
echo "running ${ARGS[*]}"
START=$SECONDS
timeout 120 "$BINARY" "${ARGS[@]}" > "$LOG" 2>&1
STATUS=$?
echo "ran in $((SECONDS - START)) s, exit status $STATUS, log $LOG"
grep -e "^trial" -e "^decision after" -e "^pin to" -e "ERROR" "$LOG" | tail -n 80
FIGURE=$(grep "^FIGURE te_to_decision_cycles" "$LOG" | tail -n 1)
ERRORS=$(grep -c "ERROR" "$LOG")
VERDICT=$(grep -e "^PASS$" -e "^FAIL$" "$LOG" | tail -n 1)
[ -n "$FIGURE" ] && echo "$FIGURE"
if ! grep -qF "$PERIOD_NOTE" "$LOG"; then
  echo "the run did not report a $PERIOD_NOTE"
  VERDICT=""
fi

# Judge a normal run
if [ $MODE = normal ]; then
  if [ $STATUS -eq 0 ] && [ -n "$FIGURE" ] && [ "$ERRORS" -eq 0 ] && [ "$VERDICT" = PASS ]; then
    echo "1 passed, 0 failed"
    exit 0
  fi
  grep -e "^PASS$" -e "^FAIL$" -e "%Fatal" -e "%Error" "$LOG"
  echo "0 passed, 1 failed"
  exit 1
fi

# Judge the fault run, which must fail on the limit alone
if [ $STATUS -ne 0 ] && [ $STATUS -ne 124 ] && [ -n "$FIGURE" ] && [ "$ERRORS" -eq 0 ] && [ "$VERDICT" = FAIL ] \
    && [ "${FIGURE##* }" -gt 3 ]; then
  echo "the check failed as expected with a limit of 3"
  echo "1 passed, 0 failed"
  exit 0
fi
grep -e "^PASS$" -e "^FAIL$" -e "%Fatal" -e "%Error" "$LOG"
echo "the check did not fail as expected with a limit of 3"
echo "0 passed, 1 failed"
exit 1
