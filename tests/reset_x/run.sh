#!/usr/bin/env bash
# Reset check from an unknown state
#
# tests/reset_x/run.sh           all four resets, then idle, in the four-state simulator
# tests/reset_x/run.sh --fault   core_rst_n never asserted, which must leave a control output unknown

set -u
cd "$(dirname "$0")/../.."

BUILD=build/reset_x
BENCH=tests/reset_x/reset_x_tb.sv
HOOK=${FOUR_STATE_HOOK:-tools/four_state_reset.sh}
MODE=normal
PLUSARGS=""
if [ "${1:-}" = "--fault" ]; then
  MODE=fault
  PLUSARGS="+no_core_reset"
fi

# report a check that could not run
give_up() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

mkdir -p "$BUILD" || give_up "cannot create $BUILD"
[ -x "$HOOK" ] || give_up "four-state hook $HOOK not found"
[ -f "$BENCH" ] || give_up "no testbench $BENCH"
DUT_FILES=(rtl/*.v)
SIM_FILES=(sim/*.v)
[ -e "${DUT_FILES[0]}" ] || give_up "no design files found (rtl/*.v)"
printf '%s\n' "$BENCH" "${DUT_FILES[@]}" "${SIM_FILES[@]}" > "$BUILD/files.f"

# Simulate
LOG="$BUILD/$MODE.log"
echo "four-state run ${PLUSARGS:-with every reset}, log $LOG"
START=$SECONDS
timeout 600 "$HOOK" "$BUILD/files.f" reset_x_tb "$PLUSARGS" 1 > "$LOG" 2>&1
STATUS=$?
echo "ran in $((SECONDS - START)) s, exit status $STATUS"
grep -e "^resets" -e "^pass" -e "^FAIL" -e "cycles after the release$" "$LOG"
LAST=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$LOG" | tail -n 1)
if [ -z "$LAST" ]; then
  grep -m 10 -i "error" "$LOG"
  give_up "the run ended without a result"
fi

# Judge a normal run
if [ $MODE = normal ]; then
  echo "$LAST"
  [ $STATUS -eq 0 ] && [ "${LAST#* passed, }" = "0 failed" ]
  exit $?
fi

# Judge the fault run, which must leave a control output unknown after the release
if [ $STATUS -eq 0 ] && grep -q "^FAIL .*unknown in [0-9]* of [0-9]* cycles after the release" "$LOG"; then
  echo "the check failed without the core reset, as it must"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "the check did not fail without the core reset"
echo "0 passed, 1 failed"
exit 1
