#!/bin/sh
# Build and run the scheduler unit tests in Verilator
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/unit_scheduler"
mkdir -p "$build"

rtl="$root/rtl"
sources="$rtl/write_scheduler.v $rtl/scheduler_slot.v $rtl/guard_divider.v $rtl/round_robin_pick.v
  $rtl/prefix_or.v $rtl/line_fill.v $rtl/scanline_tracker.v $rtl/sync_bits.v $rtl/clock_gate.v
  $root/sim/asap7_cells.v"

echo "lint: write_scheduler, line_fill, scanline_tracker"
for top in write_scheduler line_fill scanline_tracker; do
  for slots in 8 16 24; do
    if [ "$top" = scanline_tracker ] && [ "$slots" != 16 ]; then
      continue
    fi
    param=""
    if [ "$top" != scanline_tracker ]; then
      param="-GSLOTS=$slots"
    fi
    verilator --lint-only -Wall $param --top-module "$top" "$here/waivers.vlt" $sources > "$build/lint.log" 2>&1 || {
      cat "$build/lint.log"
      echo "FAIL lint: $top $param"
      exit 1
    }
  done
done
echo "lint: clean"

# Each test runs as name or name:SLOTS
status=0
for run in ${*:-tb_scanline_tracker tb_guard_divider tb_write_scheduler:16 tb_write_scheduler:8 tb_write_scheduler:24}; do
  test=${run%%:*}
  param=""
  name=$test
  if [ "$run" != "$test" ]; then
    param="-GSLOTS=${run#*:}"
    name="${test}_${run#*:}"
  fi
  echo "build: $name"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style $param \
    --top-module "$test" --Mdir "$build/$name" -o "$test" \
    "$here/waivers.vlt" $sources "$here/$test.sv" > "$build/$name.build.log" 2>&1 || {
      echo "FAIL $name: build, see $build/$name.build.log"
      status=1
      continue
    }
  echo "run: $name"
  "$build/$name/$test" > "$build/$name.log" 2>&1 || true
  grep -v "^- " "$build/$name.log"
  grep -q "^PASS $test" "$build/$name.log" || status=1
done
if [ $status -eq 0 ]; then
  echo "all scheduler unit tests passed"
else
  echo "scheduler unit tests failed"
fi
exit $status
