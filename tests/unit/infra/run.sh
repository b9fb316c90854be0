#!/bin/sh
# Lint and run the infrastructure unit tests in Verilator.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_infra"
tests="$root/tests/unit/infra"
rtl="$root/rtl"
sim="$root/sim"
models="$sim/asap7_cells.v $sim/fakeram_256x128.v $sim/fakeram7_128x64.v $sim/fakeram7_256x32.v"
jobs=4
failures=0
mkdir -p "$build"

lint() {
  echo "lint: $1"
  if ! verilator --lint-only -Wall "$tests/lint.vlt" --top-module "$1" -y "$rtl" "$rtl/$1.v" $models > "$build/lint_$1.log" 2>&1; then
    cat "$build/lint_$1.log"
    echo "lint: $1 FAIL"
    failures=$((failures + 1))
  fi
}

run() {
  name=$1
  shift
  echo "test: $name"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j "$jobs" \
      --top-module "tb_$name" -Mdir "$build/$name" -y "$rtl" \
      "$tests/lint.vlt" "$tests/tb_$name.sv" $models > "$build/build_$name.log" 2>&1; then
    tail -20 "$build/build_$name.log"
    echo "test: $name FAIL (build)"
    failures=$((failures + 1))
    return
  fi
  if ! "$build/$name/Vtb_$name" > "$build/run_$name.log" 2>&1; then
    grep -v '^- ' "$build/run_$name.log"
    echo "test: $name FAIL"
    failures=$((failures + 1))
    return
  fi
  grep -v '^- ' "$build/run_$name.log"
  if ! grep -q ': PASS$' "$build/run_$name.log"; then
    echo "test: $name FAIL (no pass line)"
    failures=$((failures + 1))
  fi
}

for module in clock_gate sync_bits reset_sync sram_256x128 sram_128x64 sram_256x32 \
    pass_through rect_queue line_banks csr_bridge csr_regs cocoara_dsi; do
  lint "$module"
done

for name in wrappers pass_through rect_queue line_banks csr_bridge csr_regs top; do
  run "$name"
done

# Verilator has two states, so the top runs once more in Icarus to see unknowns.
echo "test: top in four states"
if iverilog -g2012 -o "$build/top_four_state.vvp" -y "$rtl" "$tests/tb_top.sv" $models > "$build/build_top_four_state.log" 2>&1 &&
    vvp -n "$build/top_four_state.vvp" > "$build/run_top_four_state.log" 2>&1 &&
    grep -q ': PASS$' "$build/run_top_four_state.log"; then
  grep -v 'finish called' "$build/run_top_four_state.log"
else
  cat "$build/build_top_four_state.log" "$build/run_top_four_state.log" 2>/dev/null | tail -20
  echo "test: top in four states FAIL"
  failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "unit infra: $failures failed"
  exit 1
fi
echo "unit infra: all passed"
