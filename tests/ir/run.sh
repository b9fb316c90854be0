#!/usr/bin/env bash
# Static IR drop map at 1.25 times the virus power
#
# tests/ir/run.sh           solve VDD and VSS fed at every bump, and hold each rail's worst drop to 3%
# tests/ir/run.sh --fault   feed each rail at one bump alone, which must fail
#
# IR_LIMITS_FILE names the limits that state the SRAM power (signoff/cocoara_dsi.limits.toml by default), and the
# power run that gives the virus power takes POWER_PERIOD_NS and POWER_SDC_FILE from the environment.
#
# PLACED_DEF names the DEF of a placed layout to map in place of the final one, with the bumps still taken from
# LAYOUT_DIR. Its map is solved at the virus power itself and held to the limits' ir_drop_pct, from the virus run's
# power on the placement with estimated wires, and its results go to build/ir_place.

set -u
cd "$(dirname "$0")/../.."

BUILD=build/ir
LAYOUT_DIR=${LAYOUT_DIR:-build/layout}
PLACED_DEF=${PLACED_DEF:-}
LAYOUT=$LAYOUT_DIR/6_final.def
INSTANCES=build/power/virus.instances.tsv
BUMPS=$LAYOUT_DIR/cocoara_dsi.bumps.csv
LIMITS=${IR_LIMITS_FILE:-signoff/cocoara_dsi.limits.toml}
SCALE=1.25
SUPPLY=0.70
LIMIT_PCT=3.0
if [ -n "$PLACED_DEF" ]; then
  BUILD=build/ir_place
  LAYOUT=$PLACED_DEF
  INSTANCES=build/power_place/virus.instances.tsv
  SCALE=1.0
fi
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
for FILE in "$LAYOUT" "$BUMPS" "$LIMITS"; do
  [ -s "$FILE" ] || give_up "missing $FILE"
done

# Hold a placed map to the locked limit at the virus power
if [ -n "$PLACED_DEF" ]; then
  LIMIT_PCT=$(awk '/^\[/ { section = $1 } section == "[limits]" && $1 == "ir_drop_pct" { print $3 }' "$LIMITS")
  awk -v limit="$LIMIT_PCT" 'BEGIN { exit !(limit ~ /^[0-9]+(\.[0-9]+)?$/ && limit > 0) }' \
    || give_up "no ir_drop_pct under [limits] in $LIMITS"
  echo "placed layout $PLACED_DEF, bumps from $BUMPS"
fi

# Take the virus run's instance power, measuring it first if it is missing or older than the layout. On a placed
# layout the virus alone is measured, and on every run, since the power run keeps a measurement of the same layout
# and activity.
if [ -n "$PLACED_DEF" ]; then
  echo "measuring the virus run's power on the placement"
  rm -f "$INSTANCES"
  tests/power/run.sh --virus-power > "$BUILD/power.log" 2>&1
  grep -E "^virus" "$BUILD/power.log"
  [ -s "$INSTANCES" ] || { tail -n 5 "$BUILD/power.log"; give_up "no instance power in $INSTANCES"; }
elif [ ! -s "$INSTANCES" ] || [ "$LAYOUT" -nt "$INSTANCES" ]; then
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
if ! IR_DEF="$LAYOUT" IR_OUTPUT="$OUTPUT" IR_SCALE=$SCALE IR_SUPPLY=$SUPPLY IR_LIMITS="$LIMITS" \
    IR_INSTANCES="$INSTANCES" IR_BUMPS="$BUMPS" IR_ONE_BUMP=$ONE_BUMP $TOOL tests/ir/ir.tcl > "$LOG" 2>&1 \
    || ! grep -q "^ir: done" "$LOG"; then
  grep -E "Error|ERROR" "$LOG" | head -n 5
  give_up "IR analysis failed, see $LOG"
fi
grep "^ir:" "$LOG" | grep -v "^ir: done"
echo "solved in $((SECONDS - START)) s"

# Find the terminal of a rail with the worst drop in the solver's voltage file
worst_terminal() {
  local file
  local level=$SUPPLY
  file=$OUTPUT/$(echo "$1" | tr '[:upper:]' '[:lower:]').voltage.csv
  [ "$1" = VSS ] && level=0
  awk -F, -v level="$level" -v supply=$SUPPLY -v net="$1" '
    NR > 1 {
      drop = level - $6
      if (drop < 0) drop = -drop
      if (found == "" || drop > worst) { worst = drop; found = sprintf("at %.2f, %.2f um (%s %s on %s)", $4, $5, $1, $2, $3) }
    }
    END {
      if (found == "") exit 1
      printf "%s: worst terminal %.2f mV (%.2f%%) %s\n", net, 1000 * worst, 100 * worst / supply, found
    }' "$file" || give_up "no terminals in $file"
}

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
  if [ -n "$PLACED_DEF" ]; then
    worst_terminal "$NET"
    echo "FIGURE ir_place_drop_pct_$NET $PCT"
  else
    echo "FIGURE ir_drop_pct_$NET $PCT"
  fi
  if ! awk -v pct="$PCT" -v limit=$LIMIT_PCT 'BEGIN { exit !(pct <= limit) }'; then
    FAILED=1
  fi
done

# Draw the map
DIE=$(awk '/^DIEAREA/ { printf "%.3f %.3f", $7 / 1000.0, $8 / 1000.0; exit }' "$LAYOUT")
python3 tests/ir/drop_map.py --vdd "$OUTPUT/vdd.voltage.csv" --vss "$OUTPUT/vss.voltage.csv" --supply $SUPPLY \
  --limit-pct $LIMIT_PCT --die $DIE "$OUTPUT/ir_map.png" || give_up "no drop map"

if [ $FAILED = 1 ]; then
  echo "FAIL: a rail drops more than $LIMIT_PCT% of $SUPPLY V at $SCALE times the virus power"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "pass: both rails drop at most $LIMIT_PCT% of $SUPPLY V at $SCALE times the virus power"
echo "1 passed, 0 failed"
