#!/usr/bin/env bash
# Block views in a one-instance top

set -u
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: tests/top/run.sh [--fault] VIEWS LAYOUT CONSTRAINTS OUTPUT"
  echo "Reads the LEF and the SS and FF models in VIEWS into a top with one instance of the block, places and"
  echo "routes the top's pins to the block's, and times the listed port paths on the models against the block's"
  echo "netlist and parasitics in LAYOUT under its own CONSTRAINTS. Results go to OUTPUT."
  echo "--fault runs the same on a copy of VIEWS with one pin buried and one slow arc removed, which must fail."
  echo "PNR gives the layout tool's command, as tools/tools.mk does, and STA the open timer's. Paths are taken"
  echo "from the repository's folder."
}

if [ "${1:-}" = "-h" ] || [ "${1:-}" = "--help" ]; then
  usage
  exit 0
fi
MODE=normal
if [ "${1:-}" = "--fault" ]; then
  MODE=fault
  shift
fi
if [ $# -ne 4 ]; then
  usage
  exit 2
fi
VIEWS=$1
LAYOUT=$2
CONSTRAINTS=$3
OUTPUT=$4
STA=${STA:-sta -no_splash -exit}
PATHS=tests/top/paths.tsv
CORNERS=(ss ff)
# The die's margin around the block, a whole number of rows, sites and tracks of every layer
MARGIN=8.64
# The model's difference from the netlist beyond the boundary terms. The drivers' slews at the block's pins, which
# the models were written without, leave up to about 6 ps at SS.
TOLERANCE=10
# The two timers read the same model and constraints, so they agree to their rounding
READER_TOLERANCE=0.1

# report a check that cannot run
give_up() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

[ -n "${PNR:-}" ] || give_up "PNR is not set: give the layout tool's command, as tools/tools.mk does"
[ -n "${FLOW_HOME:-}" ] || give_up "FLOW_HOME is not set"
command -v "${PNR%% *}" > /dev/null || give_up "${PNR%% *} not found"
command -v "${STA%% *}" > /dev/null || give_up "${STA%% *} not found"
mkdir -p "$OUTPUT" || give_up "cannot create $OUTPUT"
OUTPUT=$(cd "$OUTPUT" && pwd)
START=$SECONDS

# Find the block's views
LEFS=("$VIEWS"/*.lef)
[ ${#LEFS[@]} -eq 1 ] && [ -f "${LEFS[0]}" ] || give_up "$VIEWS holds ${#LEFS[@]} LEF files, not one"
BLOCK=$(awk '$1 == "MACRO" { print $2; exit }' "${LEFS[0]}")
[ -n "$BLOCK" ] || give_up "no macro in ${LEFS[0]}"
if [ $MODE = fault ]; then
  python3 tests/top/fault_views.py "$VIEWS" "$OUTPUT/fault_views" --block "$BLOCK" \
    || give_up "cannot write the faulty views"
  VIEWS=$OUTPUT/fault_views
fi
VIEWS=$(cd "$VIEWS" && pwd)
for FILE in "$VIEWS/$BLOCK.lef" "$VIEWS/${BLOCK}_ss.lib" "$VIEWS/${BLOCK}_ff.lib" "$LAYOUT/6_final.v" \
    "$LAYOUT/6_final.spef" "$CONSTRAINTS"; do
  [ -s "$FILE" ] || give_up "missing $FILE"
done
LAYOUT=$(cd "$LAYOUT" && pwd)
CONSTRAINTS=$(cd "$(dirname "$CONSTRAINTS")" && pwd)/$(basename "$CONSTRAINTS")
echo "views of $BLOCK from $VIEWS"
echo "netlist and parasitics from $LAYOUT, constraints $CONSTRAINTS"
PASSED=0
FAILED=0
FAULTS=()

# Run one tool session, keeping its log: session NAME COMMAND SCRIPT [VARIABLE=VALUE..]
session() {
  local name=$1 command=$2 script=$3
  shift 3
  env "$@" $command "$script" > "$OUTPUT/$name.log" 2>&1
}

# Write the top netlist from the LEF's pins, held to both models'
TOP_MODULE=${BLOCK}_top
if python3 tests/top/make_top.py "$VIEWS/$BLOCK.lef" "$VIEWS/${BLOCK}_ss.lib" "$VIEWS/${BLOCK}_ff.lib" \
    --module "$TOP_MODULE" --instance u_block -o "$OUTPUT/top.v"; then
  PASSED=$((PASSED + 1))
else
  give_up "the views disagree on the block's pins, so no top can be written"
fi

# Place and route the top around the abstract
echo "layout: top of $(printf '%.3f' $MARGIN) um around the block"
mkdir -p "$OUTPUT/layout"
if session layout/layout "$PNR" tests/top/top_layout.tcl TOP_OUTPUT="$OUTPUT/layout" TOP_INSTANCE=u_block \
    TOP_LEF="$VIEWS/$BLOCK.lef" TOP_MODEL_SS="$VIEWS/${BLOCK}_ss.lib" TOP_MODEL_FF="$VIEWS/${BLOCK}_ff.lib" \
    TOP_NETLIST="$OUTPUT/top.v" TOP_MODULE="$TOP_MODULE" TOP_MARGIN=$MARGIN; then
  PASSED=$((PASSED + 1))
else
  FAILED=$((FAILED + 1))
  FAULTS+=("layout")
fi
grep "^top:" "$OUTPUT/layout/layout.log" | head -n 30

# Time the block's netlist at each corner, a session each, which also gives the clocks and budget origins
for CORNER in "${CORNERS[@]}"; do
  echo "netlist: $CORNER"
  rm -f "$OUTPUT/origins_$CORNER.tcl" "$OUTPUT/netlist_$CORNER.rpt"
  if ! session "netlist_$CORNER" "$PNR" tests/top/block_timing.tcl TOP_CORNER=$CORNER BLOCK_TOP="$BLOCK" \
      BLOCK_NETLIST="$LAYOUT/6_final.v" BLOCK_SPEF="$LAYOUT/6_final.spef" BLOCK_SDC="$CONSTRAINTS" \
      TOP_ORIGINS="$OUTPUT/origins_$CORNER.tcl" TOP_PATHS="$PATHS" TOP_REPORT="$OUTPUT/netlist_$CORNER.rpt"; then
    tail -n 5 "$OUTPUT/netlist_$CORNER.log"
    give_up "netlist timing failed at $CORNER, see $OUTPUT/netlist_$CORNER.log"
  fi
  grep "^block:" "$OUTPUT/netlist_$CORNER.log"
done

# Time the top on each corner's model, in both timers
for CORNER in "${CORNERS[@]}"; do
  echo "model: $CORNER"
  for READER in model sta; do
    COMMAND=$PNR
    [ $READER = sta ] && COMMAND=$STA
    rm -f "$OUTPUT/${READER}_$CORNER.rpt"
    if ! session "${READER}_$CORNER" "$COMMAND" tests/top/model_timing.tcl TOP_CORNER=$CORNER \
        TOP_MODEL="$VIEWS/${BLOCK}_$CORNER.lib" TOP_NETLIST="$OUTPUT/top.v" TOP_MODULE="$TOP_MODULE" \
        TOP_ORIGINS="$OUTPUT/origins_$CORNER.tcl" TOP_SDC=tests/top/top.sdc TOP_PATHS="$PATHS" \
        TOP_REPORT="$OUTPUT/${READER}_$CORNER.rpt"; then
      tail -n 5 "$OUTPUT/${READER}_$CORNER.log"
      give_up "model timing in ${COMMAND%% *} failed at $CORNER, see $OUTPUT/${READER}_$CORNER.log"
    fi
  done
done

# Compare the model with the netlist, then the two timers on the model
REPORTS=()
READERS=()
for CORNER in "${CORNERS[@]}"; do
  REPORTS+=(--corner $CORNER "$OUTPUT/model_$CORNER.rpt" "$OUTPUT/netlist_$CORNER.rpt")
  READERS+=(--corner $CORNER "$OUTPUT/sta_$CORNER.rpt" "$OUTPUT/model_$CORNER.rpt")
done
echo "slack in ps, model less netlist, split into the budget origin, the input driver, the clock port driver,"
echo "the netlist's clock reconvergence credit and the rest"
if python3 tests/top/compare_paths.py --paths $PATHS "${REPORTS[@]}" --tolerance $TOLERANCE \
    --table "$OUTPUT/table.txt" --times "$OUTPUT/times.txt"; then
  PASSED=$((PASSED + 1))
else
  FAILED=$((FAILED + 1))
  FAULTS+=("comparison")
fi
python3 tests/top/compare_paths.py --paths $PATHS "${READERS[@]}" --tolerance $READER_TOLERANCE --names sta model \
  --table "$OUTPUT/readers.txt" > "$OUTPUT/readers.log"
if [ $? -eq 0 ]; then
  echo "readers: both timers give every slack on the models within $READER_TOLERANCE ps of each other"
  PASSED=$((PASSED + 1))
else
  grep "^MISS" "$OUTPUT/readers.log" | head -n 5
  echo "readers: the timers disagree on the models, see $OUTPUT/readers.txt"
  FAILED=$((FAILED + 1))
  FAULTS+=("readers")
fi
echo "run time $((SECONDS - START)) s, logs and reports in $OUTPUT"

# Judge the fault run, which must fail on the buried pin and on the missing arc
if [ $MODE = fault ]; then
  if [[ " ${FAULTS[*]} " == *" layout "* ]] && [[ " ${FAULTS[*]} " == *" comparison "* ]] \
      && grep -q "^top: stopped in pin access" "$OUTPUT/layout/layout.log" \
      && grep -q "^csr_addr_in  *setup ss  *missing" "$OUTPUT/table.txt"; then
    echo "fault: the layout check failed on the buried pin and the comparison on the missing arc, as they must"
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "fault: the checks did not fail on the buried pin and the missing arc"
  echo "0 passed, 1 failed"
  exit 1
fi

if [ $FAILED -eq 0 ]; then
  echo "top: PASS, the views agree on the pins, every block pin is routed, and the model's port paths agree with" \
    "the netlist's"
else
  echo "top: FAIL in ${FAULTS[*]}"
fi
echo "$PASSED passed, $FAILED failed"
[ $FAILED -eq 0 ]
