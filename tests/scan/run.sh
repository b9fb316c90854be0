#!/usr/bin/env bash
# Scan shift check
#
# tests/scan/run.sh [--netlist FILE] [--chains FILE]   shift a pattern through every chain
# tests/scan/run.sh --fault                             the same on a copy with one link broken, which must fail
# tests/scan/run.sh --spares PREFIX                     leave the spare flops named PREFIX* off the chain check
# tests/scan/run.sh --spares PREFIX --used-spares FILE  but hold the spare flops that FILE lists to the chains; with
#                                                       --fault a used spare flop is the one taken off its chain

set -u
cd "$(dirname "$0")/../.."

NETLIST=build/layout/3_stitch.v
CHAINS=build/layout/scan_chains.txt
MODE=normal
SPARES=""
USED_SPARES=""
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) NETLIST=${2:?}; shift 2 ;;
    --chains) CHAINS=${2:?}; shift 2 ;;
    --fault) MODE=fault; shift ;;
    --spares) SPARES=${2:?}; shift 2 ;;
    --used-spares) USED_SPARES=${2:?}; shift 2 ;;
    *) echo "unknown argument $1"; echo "0 passed, 1 failed"; exit 1 ;;
  esac
done

BUILD=build/scan_shift/$MODE
BENCH=tests/scan/scan_shift_tb.v
CELLS=${FLOW_HOME:-/nonexistent}/platforms/asap7/verilog/stdcell

# report a check that could not run
give_up() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

command -v iverilog > /dev/null || give_up "iverilog not found"
command -v vvp > /dev/null || give_up "vvp not found"
command -v python3 > /dev/null || give_up "python3 not found"
[ -d "$CELLS" ] || give_up "no cell models in $CELLS (is FLOW_HOME set?)"
MODELS=("$CELLS"/asap7sc7p5t_*.v "$CELLS/empty.v" sim/fakeram*.v)
for model in "${MODELS[@]}"; do
  [ -f "$model" ] || give_up "model $model not found"
done
mkdir -p "$BUILD" || give_up "cannot create $BUILD"

# Copy the netlist for the kit's models, with the link broken for the fault run
echo "netlist $NETLIST, chains $CHAINS"
ARGS=(--netlist "$NETLIST" --chains "$CHAINS" --out "$BUILD")
[ $MODE = fault ] && ARGS+=(--fault)
[ -n "$SPARES" ] && ARGS+=(--spares "$SPARES")
[ -n "$USED_SPARES" ] && ARGS+=(--used-spares "$USED_SPARES")
python3 tests/scan/prepare.py "${ARGS[@]}" || exit 1
mapfile -t PLUSARGS < "$BUILD/plusargs"

# Compile
echo "compiling with Icarus in $BUILD"
START=$SECONDS
if ! iverilog -g2005 -o "$BUILD/sim.vvp" -s scan_shift_tb "$BENCH" "$BUILD/netlist.v" "${MODELS[@]}" \
    > "$BUILD/compile.log" 2>&1; then
  grep -v -e "inherits timescale" -e "declared here" -e "^.*sorry: ifnone" "$BUILD/compile.log" | head -n 20
  give_up "compile failed, see $BUILD/compile.log"
fi
echo "compiled in $((SECONDS - START)) s"

# Simulate
START=$SECONDS
LOG="$BUILD/run.log"
timeout 900 vvp -n "$BUILD/sim.vvp" "${PLUSARGS[@]}" > "$LOG" 2>&1 &
SIM=$!
NEXT=30
while kill -0 $SIM 2> /dev/null; do
  sleep 1
  if [ $((SECONDS - START)) -ge $NEXT ] && kill -0 $SIM 2> /dev/null; then
    PROGRESS=$(grep "shifts$" "$LOG" | tail -n 1)
    echo "  ${PROGRESS:-started} after $((SECONDS - START)) s"
    NEXT=$((NEXT + 30))
  fi
done
wait $SIM
STATUS=$?
echo "simulated in $((SECONDS - START)) s, exit status $STATUS, log $LOG"
grep -e "^chain" -e "^  chain" -e "BENCH ERROR" -e "^shifting" "$LOG"
LAST=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$LOG" | tail -n 1)
RAN=$(grep -c "^chain" "$LOG")
COUNT=$(grep -c "^+length" "$BUILD/plusargs")

# Judge a normal run
if [ $MODE = normal ]; then
  if [ $STATUS -eq 0 ] && [ "$LAST" = "$COUNT passed, 0 failed" ] && [ "$RAN" -eq "$COUNT" ] \
      && ! grep -q "BENCH ERROR" "$LOG"; then
    echo "$LAST"
    exit 0
  fi
  [ -n "$LAST" ] || LAST="0 passed, $COUNT failed"
  echo "$LAST"
  exit 1
fi

# Judge the fault run, which must fail on the broken chain
if [ $STATUS -eq 0 ] && [ "$LAST" = "0 passed, 1 failed" ] && grep -q "^chain [0-9]*: .*pattern not seen" "$LOG" \
    && ! grep -q "BENCH ERROR" "$LOG"; then
  echo "the check failed on the broken link, as it must"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "the check did not fail on the broken link"
echo "0 passed, 1 failed"
exit 1
