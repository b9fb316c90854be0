#!/usr/bin/env bash
# Power virus to workload ratio
#
# tests/power/run.sh           simulate the workload and the virus, and hold their standard-cell power ratio to 1.3
# tests/power/run.sh --fault   take the workload in place of the virus, which must fail
# tests/power/run.sh --virus   simulate the virus alone and write its SAIF and a VCD of the ports to build/virus
# tests/power/run.sh --virus-power
#                              simulate the virus alone and measure its instance power on the layout, for an IR map
# tests/power/run.sh --idle    simulate the idle block (tests/power/idle_top.sv) and measure its power on the layout
# tests/power/run.sh --idle-fault
#                              the same with a rectangle pushed inside the idle window, whose run must fail
#
# POWER_PERIOD_NS sets the core clock of the simulations (1.111 by default) and POWER_SDC_FILE the constraints of
# the power analysis (constraints/func.sdc by default), so that a speed grade is measured at its own clock.
# POWER_BUILD names the folder of the simulations and results in place of build/power, so that a second
# measurement of the same layout can run beside the own checks.
# PLACED_DEF names the DEF of a placed layout to measure in place of the final DEF and SPEF, with wire parasitics
# estimated from its placement. Its results go to build/power_place, and the simulations are shared with the final
# layout's.

set -u
cd "$(dirname "$0")/../.."

BUILD=${POWER_BUILD:-build/power}
LAYOUT_DIR=${LAYOUT_DIR:-build/layout}
PLACED_DEF=${PLACED_DEF:-}
RESULTS=$BUILD
[ -n "$PLACED_DEF" ] && RESULTS=build/power_place
PERIOD=${POWER_PERIOD_NS:-1.111}
SDC=${POWER_SDC_FILE:-constraints/func.sdc}
MIN_RATIO=1.3
SCOPE=power_top/bench/dut
TB_FILES=(tests/power/power_top.sv tb/bench_pkg.sv tb/cocoara_dsi_tb.sv)
TOOL=${POWER_TOOL:-openroad -no_init -no_splash -exit -threads 2}
VIRUS_DIR=build/virus
MODE=normal
case "${1:-}" in
  --fault) MODE=fault ;;
  --virus) MODE=virus ;;
  --virus-power) MODE=virus_power ;;
  --idle) MODE=idle ;;
  --idle-fault) MODE=idle_fault ;;
  "") ;;
  *) echo "usage: tests/power/run.sh [--fault | --virus | --virus-power | --idle | --idle-fault]"; exit 2 ;;
esac

# report a failed check
give_up() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

mkdir -p "$BUILD" "$RESULTS" || give_up "cannot create $BUILD or $RESULTS"
awk -v period="$PERIOD" 'BEGIN { exit !(period ~ /^[0-9]+(\.[0-9]+)?$/ && period > 0) }' \
  || give_up "core period '$PERIOD' is not a positive number of ns"
# The bench notes its core period with four decimals, which tells a run at this period from one at another
PERIOD_NOTE="core period $(printf '%.4f' "$PERIOD") ns"
command -v verilator > /dev/null || give_up "verilator not found"
DUT_FILES=(rtl/*.v)
SIM_FILES=(sim/*.v)
[ -e "${DUT_FILES[0]}" ] || give_up "no design files found (rtl/*.v)"

# The power analysis needs the tool, the kit and the final or placed layout
if [ $MODE != virus ]; then
  command -v "${TOOL%% *}" > /dev/null || give_up "${TOOL%% *} not found"
  [ -n "${FLOW_HOME:-}" ] || give_up "FLOW_HOME is not set"
  if [ -n "$PLACED_DEF" ]; then
    [ -s "$PLACED_DEF" ] || give_up "missing $PLACED_DEF"
  else
    for FILE in 6_final.def 6_final.spef; do
      [ -s "$LAYOUT_DIR/$FILE" ] || give_up "missing $LAYOUT_DIR/$FILE"
    done
  fi
  [ -s "$SDC" ] || give_up "missing $SDC"
fi

# Build a testbench unless its binary is newer than every source
build_bench() {
  local dir=$1
  local trace=$2
  local config=("${@:3}")
  local binary="$dir/obj/power_top"
  if [ -x "$binary" ] && [ -z "$(find "${TB_FILES[@]}" "${DUT_FILES[@]}" "${SIM_FILES[@]}" "${config[@]}" "$0" \
      -newer "$binary" 2> /dev/null)" ]; then
    echo "testbench in $dir is up to date"
    return 0
  fi
  echo "building the testbench with $trace in $dir"
  local start=$SECONDS
  rm -f "$binary"
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    "$trace" --trace-underscore --top-module power_top -Mdir "$dir/obj" -o power_top \
    "${config[@]}" "${TB_FILES[@]}" "${DUT_FILES[@]}" "${SIM_FILES[@]}" > "$dir/build.log" 2>&1 \
    || { grep -m 20 "%Error" "$dir/build.log"; return 1; }
  echo "built in $((SECONDS - start)) s"
}

BINARY="$BUILD/obj/power_top"
if [ $MODE != idle ] && [ $MODE != idle_fault ]; then
  build_bench "$BUILD" --trace-saif || give_up "build failed, see $BUILD/build.log"
fi

# Simulate each run unless its activity is newer than the binary
simulate() {
  local name=$1
  local log="$BUILD/$name.log"
  if [ -s "$BUILD/$name.saif" ] && [ "$BUILD/$name.saif" -nt "$BINARY" ] && grep -q "^BENCH PASS" "$log" 2> /dev/null \
      && grep -qF "$PERIOD_NOTE" "$log"; then
    echo "$name: activity in $BUILD/$name.saif is up to date"
    return 0
  fi
  local start=$SECONDS
  rm -f "$BUILD/$name.saif"
  timeout 600 "$BINARY" "+test=$name" "+period_ns=$PERIOD" "+dump=$BUILD/$name.saif" > "$log" 2>&1
  if ! grep -v '^- ' "$log" | tail -n 1 | grep -q "^BENCH PASS" || [ ! -s "$BUILD/$name.saif" ]; then
    echo "$name: the run failed, see $log"
    return 1
  fi
  if ! grep -qF "$PERIOD_NOTE" "$log"; then
    echo "$name: the run did not report a $PERIOD_NOTE, see $log"
    rm -f "$BUILD/$name.saif"
    return 1
  fi
  echo "$name: simulated in $((SECONDS - start)) s, $(grep -h '^FIGURE cycles' "$log")"
}

# Map the activity onto the netlist and report its power, once for each activity file and layout
measure() {
  local name=$1
  local key
  local layout=("$LAYOUT_DIR/6_final.def" "$LAYOUT_DIR/6_final.spef")
  [ -n "$PLACED_DEF" ] && layout=("$PLACED_DEF" "$FLOW_HOME/platforms/asap7/setRC.tcl")
  # Constraints other than the default enter the key by name and content, with every constraints file that they
  # may source
  key=$( { cat "$BUILD/$name.saif" "${layout[@]}" tests/power/power.tcl \
    tests/power/saif_table.py; [ "$SDC" = constraints/func.sdc ] || { echo "$SDC"; cat "$SDC" constraints/*.sdc; }; } \
    | sha256sum | cut -c 1-12)
  local result="$RESULTS/power_$key"
  if [ -s "$result.txt" ]; then
    echo "$name: power of this activity already measured ($result.txt)"
  else
    local start=$SECONDS
    python3 tests/power/saif_table.py "$BUILD/$name.saif" "$result.activity" --scope "$SCOPE" \
      --from-ps "${SAIF_FROM_PS:-0}" || return 1
    if ! LAYOUT_DIR="$LAYOUT_DIR" POWER_PLACED_DEF="$PLACED_DEF" POWER_SAIF="$BUILD/$name.saif" POWER_SCOPE="$SCOPE" \
        POWER_TABLE="$result.activity" POWER_OUTPUT="$result" \
        POWER_SDC="$SDC" $TOOL tests/power/power.tcl > "$result.log" 2>&1 || [ ! -s "$result.txt" ]; then
      grep -E "Error|ERROR" "$result.log" | head -n 5
      echo "$name: power analysis failed, see $result.log"
      rm -f "$result.txt"
      return 1
    fi
    grep "^power:" "$result.log" | sed "s/^power:/$name:/"
    echo "$name: power measured in $((SECONDS - start)) s"
  fi
  ln -sf "$(basename "$result").txt" "$RESULTS/$name.power.txt"
  ln -sf "$(basename "$result").instances.tsv" "$RESULTS/$name.instances.tsv"
  ln -sf "$(basename "$result").power.rpt" "$RESULTS/$name.power.rpt"
}

# Print one run's standard-cell and macro power
print_power() {
  printf '%-9s standard cells %8.3f mW, macros %7.3f mW, %s of %s pins annotated\n' "$1" \
    "$(figure "$1" cell_power_mw)" "$(figure "$1" macro_power_mw)" "$(figure "$1" annotated_pins)" "$(figure "$1" pins)"
}

# Read one figure of a run
figure() {
  awk -v key="$2" '$1 == key { print $2 }' "$RESULTS/$1.power.txt"
}

# Hand over the virus activity once the run has passed, with a VCD of the design's ports from a second build
if [ $MODE = virus ]; then
  mkdir -p "$VIRUS_DIR" || give_up "cannot create $VIRUS_DIR"
  simulate virus || give_up "the virus run failed"
  grep -q "(INSTANCE dut" "$BUILD/virus.saif" || give_up "no instance dut in $BUILD/virus.saif"
  cp "$BUILD/virus.saif" "$VIRUS_DIR/cocoara_dsi_virus.saif"
  cp "$BUILD/virus.log" "$VIRUS_DIR/virus.log"
  echo "virus: activity in $VIRUS_DIR/cocoara_dsi_virus.saif ($(du -h "$VIRUS_DIR/cocoara_dsi_virus.saif" | cut -f 1))"

  build_bench "$VIRUS_DIR" --trace tests/power/ports.vlt || give_up "build failed, see $VIRUS_DIR/build.log"
  PORTS_VCD="$VIRUS_DIR/cocoara_dsi_virus_ports.vcd"
  rm -f "$PORTS_VCD"
  timeout 600 "$VIRUS_DIR/obj/power_top" +test=virus "+period_ns=$PERIOD" "+dump=$PORTS_VCD" > "$VIRUS_DIR/ports.log" 2>&1
  grep -v '^- ' "$VIRUS_DIR/ports.log" | tail -n 1 | grep -q "^BENCH PASS" \
    || give_up "the virus run with the port dump failed, see $VIRUS_DIR/ports.log"

  # The port dump must hold every port and nothing below the design
  VARIABLES=$(grep -c '\$var ' "$PORTS_VCD")
  PORTS=$(sed -n '/^module cocoara_dsi/,/);/p' rtl/cocoara_dsi.v | grep -cE '^\s*(input|output)\b')
  [ "$VARIABLES" = "$PORTS" ] || give_up "$PORTS_VCD holds $VARIABLES signals for $PORTS ports"
  echo "virus: $PORTS ports in $PORTS_VCD ($(du -h "$PORTS_VCD" | cut -f 1))"
  echo "1 passed, 0 failed"
  exit 0
fi

# Measure the idle block: clocks running, TE arriving, no traffic and a quiet register port
if [ $MODE = idle ] || [ $MODE = idle_fault ]; then
  IDLE_DIR=$BUILD/idle_stimulus
  IDLE_BINARY=$IDLE_DIR/obj/idle_top
  mkdir -p "$IDLE_DIR" || give_up "cannot create $IDLE_DIR"
  if [ ! -x "$IDLE_BINARY" ] || [ -n "$(find tests/power/idle_top.sv "${DUT_FILES[@]}" "${SIM_FILES[@]}" "$0" \
      -newer "$IDLE_BINARY" 2> /dev/null)" ]; then
    echo "building the idle stimulus with --trace-saif in $IDLE_DIR"
    rm -f "$IDLE_BINARY"
    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --trace-saif \
      --trace-underscore --top-module idle_top -Mdir "$IDLE_DIR/obj" -o idle_top tests/power/idle_top.sv \
      "${DUT_FILES[@]}" "${SIM_FILES[@]}" > "$IDLE_DIR/build.log" 2>&1 \
      || { grep -m 20 "%Error" "$IDLE_DIR/build.log"; give_up "build failed, see $IDLE_DIR/build.log"; }
  fi

  # The fault pushes a rectangle inside the window, which the stimulus must report
  if [ $MODE = idle_fault ]; then
    timeout 600 "$IDLE_BINARY" "+period_ns=$PERIOD" "+dump=$IDLE_DIR/fault.saif" +fault=rect > "$IDLE_DIR/fault.log" 2>&1
    if grep -v '^- ' "$IDLE_DIR/fault.log" | tail -n 1 | grep -q "^BENCH PASS"; then
      echo "idle: the run passed with a rectangle pushed in the window"
      echo "1 passed, 0 failed"
      exit 0
    fi
    give_up "idle: the run with a rectangle pushed in the window failed: $(grep -m 1 "BENCH FAIL" "$IDLE_DIR/fault.log")"
  fi

  if [ ! -s "$BUILD/idle.saif" ] || [ "$BUILD/idle.saif" -ot "$IDLE_BINARY" ] \
      || ! grep -qF "$PERIOD_NOTE" "$BUILD/idle.log" 2> /dev/null; then
    rm -f "$BUILD/idle.saif"
    timeout 600 "$IDLE_BINARY" "+period_ns=$PERIOD" "+dump=$BUILD/idle.saif" > "$BUILD/idle.log" 2>&1
    grep -v '^- ' "$BUILD/idle.log" | tail -n 1 | grep -q "^BENCH PASS" || give_up "the idle run failed, see $BUILD/idle.log"
    grep -qF "$PERIOD_NOTE" "$BUILD/idle.log" || give_up "the idle run did not report a $PERIOD_NOTE"
    echo "idle: simulated, $(grep -h '^FIGURE cycles' "$BUILD/idle.log") in the window"
  fi

  # Verilator's SAIF counts the time before the window opened, so the table starts at the window
  WINDOW_PS=$(sed -n 's/.*window opened at \([0-9]*\) ps.*/\1/p' "$BUILD/idle.log")
  [ -n "$WINDOW_PS" ] || give_up "no window start in $BUILD/idle.log"
  SCOPE=idle_top/dut
  SAIF_FROM_PS=$WINDOW_PS
  measure idle || give_up "no power for the idle block"
  [ -n "$(figure idle cell_power_mw)" ] || give_up "power figures missing"
  print_power idle
  echo "1 passed, 0 failed"
  exit 0
fi

# Measure the virus alone for an IR map
if [ $MODE = virus_power ]; then
  simulate virus || give_up "the virus run failed"
  measure virus || give_up "no power for the virus"
  [ -n "$(figure virus cell_power_mw)" ] || give_up "power figures missing"
  print_power virus
  echo "virus: instance power in $RESULTS/virus.instances.tsv"
  echo "1 passed, 0 failed"
  exit 0
fi

simulate workload & WORKLOAD_JOB=$!
simulate virus & VIRUS_JOB=$!
wait $WORKLOAD_JOB || give_up "the workload run failed"
wait $VIRUS_JOB || give_up "the virus run failed"

# The fault takes the workload's activity for the virus, which gives a ratio of 1.0.
HIGH=virus
if [ $MODE = fault ]; then
  echo "fault: the workload's activity stands in for the virus"
  HIGH=workload
  measure workload || give_up "no power for the workload"
else
  measure workload & WORKLOAD_JOB=$!
  measure virus & VIRUS_JOB=$!
  wait $WORKLOAD_JOB || give_up "no power for the workload"
  wait $VIRUS_JOB || give_up "no power for the virus"
fi

# Compare the standard-cell power of the two runs
LOW_POWER=$(figure workload cell_power_mw)
HIGH_POWER=$(figure $HIGH cell_power_mw)
[ -n "$LOW_POWER" ] && [ -n "$HIGH_POWER" ] || give_up "power figures missing"
for NAME in $(printf '%s\n' workload $HIGH | uniq); do
  print_power $NAME
done
RATIO=$(awk -v high="$HIGH_POWER" -v low="$LOW_POWER" 'BEGIN { if (low > 0) printf "%.3f", high / low }')
[ -n "$RATIO" ] || give_up "the workload draws no power"
echo "FIGURE virus_power_ratio $RATIO"
if awk -v ratio="$RATIO" -v limit="$MIN_RATIO" 'BEGIN { exit !(ratio >= limit) }'; then
  echo "pass: the virus draws $RATIO times the workload's standard-cell power, at least $MIN_RATIO"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "FAIL: the virus draws $RATIO times the workload's standard-cell power, under $MIN_RATIO"
echo "0 passed, 1 failed"
exit 1
