#!/usr/bin/env bash
# Static IR drop map at 1.25 times the virus power
#
# tests/ir/run.sh           solve VDD and VSS fed at every bump, and hold each rail's worst drop to 3%
# tests/ir/run.sh --fault   feed each rail at one bump alone, which must fail
#
# IR_LIMITS_FILE names the limits that state the SRAM power (signoff/cocoara_dsi.limits.toml by default), and the
# power run that gives the virus power takes POWER_PERIOD_NS and POWER_SDC_FILE from the environment.

set -u
cd "$(dirname "$0")/../.."

BUILD=build/ir
LAYOUT_DIR=${LAYOUT_DIR:-build/layout}
INSTANCES=build/power/virus.instances.tsv
BUMPS=$LAYOUT_DIR/cocoara_dsi.bumps.csv
LIMITS=${IR_LIMITS_FILE:-signoff/cocoara_dsi.limits.toml}
SCALE=1.25
SUPPLY=0.70
LIMIT_PCT=3.0
TOOL=${IR_TOOL:-openroad -no_init -no_splash -exit -threads 4}
MODE=normal
ONE_BUMP=0
if [ "${1:-}" = "--fault" ]; then
  MODE=fault
  ONE_BUMP=1
fi
OUTPUT=$BUILD/$MODE

# report a failed check
give_up() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

mkdir -p "$OUTPUT" || give_up "cannot create $OUTPUT"
command -v "${TOOL%% *}" > /dev/null || give_up "${TOOL%% *} not found"
[ -n "${FLOW_HOME:-}" ] || give_up "FLOW_HOME is not set"
for FILE in "$LAYOUT_DIR/6_final.def" "$BUMPS" "$LIMITS"; do
  [ -s "$FILE" ] || give_up "missing $FILE"
done

# Take the virus run's instance power, measuring it first if it is missing or older than the layout
if [ ! -s "$INSTANCES" ] || [ "$LAYOUT_DIR/6_final.def" -nt "$INSTANCES" ]; then
  echo "no instance power of the virus run, measuring it"
  tests/power/run.sh > "$BUILD/power.log" 2>&1
  [ -s "$INSTANCES" ] || { tail -n 5 "$BUILD/power.log"; give_up "no instance power in $INSTANCES"; }
fi
echo "instance power from $(readlink -f "$INSTANCES")"
[ $MODE = fault ] && echo "fault: each rail is fed at its first bump alone"

# Solve both rails
START=$SECONDS
rm -f "$OUTPUT"/*.voltage.csv
LOG=$OUTPUT/ir.log
if ! LAYOUT_DIR="$LAYOUT_DIR" IR_OUTPUT="$OUTPUT" IR_SCALE=$SCALE IR_SUPPLY=$SUPPLY IR_LIMITS="$LIMITS" \
    IR_INSTANCES="$INSTANCES" IR_BUMPS="$BUMPS" IR_ONE_BUMP=$ONE_BUMP $TOOL tests/ir/ir.tcl > "$LOG" 2>&1 \
    || ! grep -q "^ir: done" "$LOG"; then
  grep -E "Error|ERROR" "$LOG" | head -n 5
  give_up "IR analysis failed, see $LOG"
fi
grep "^ir:" "$LOG" | grep -v "^ir: done"
echo "solved in $((SECONDS - START)) s"

# Read each rail's worst drop from the solver's report
FAILED=0
REPORTS=$(grep -E "^Net +:|^Total power|^Worstcase IR drop" "$LOG")
for NET in VDD VSS; do
  DROP=$(echo "$REPORTS" | awk -v net="$NET" '$1 == "Net" { current = $3 } current == net && /^Worstcase IR drop/ { print $4 }')
  TOTAL=$(echo "$REPORTS" | awk -v net="$NET" '$1 == "Net" { current = $3 } current == net && /^Total power/ { print $4 }')
  [ -n "$DROP" ] || give_up "no drop reported for $NET"
  PCT=$(awk -v drop="$DROP" -v supply=$SUPPLY 'BEGIN { printf "%.2f", 100.0 * drop / supply }')
  printf '%s: %.1f mW drawn, worst drop %.2f mV\n' "$NET" "$(awk -v p="$TOTAL" 'BEGIN { print 1000 * p }')" \
    "$(awk -v d="$DROP" 'BEGIN { print 1000 * d }')"
  echo "FIGURE ir_drop_pct_$NET $PCT"
  if ! awk -v pct="$PCT" -v limit=$LIMIT_PCT 'BEGIN { exit !(pct <= limit) }'; then
    FAILED=1
  fi
done

# Draw the map
DIE=$(awk '/^DIEAREA/ { printf "%.3f %.3f", $7 / 1000.0, $8 / 1000.0; exit }' "$LAYOUT_DIR/6_final.def")
python3 tests/ir/drop_map.py --vdd "$OUTPUT/vdd.voltage.csv" --vss "$OUTPUT/vss.voltage.csv" --supply $SUPPLY \
  --limit-pct $LIMIT_PCT --die $DIE "$OUTPUT/ir_map.png" || give_up "no drop map"

if [ $FAILED = 1 ]; then
  echo "FAIL: a rail drops more than $LIMIT_PCT% of $SUPPLY V at $SCALE times the virus power"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "pass: both rails drop at most $LIMIT_PCT% of $SUPPLY V at $SCALE times the virus power"
echo "1 passed, 0 failed"
