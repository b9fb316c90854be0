#!/bin/sh
# Build and run the packetizer unit test in Verilator.
# Usage: tests/unit/packetizer/run.sh [seed ...]
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/unit_packetizer}
RTL=$ROOT/rtl
SIM=$ROOT/sim
TEST=$ROOT/tests/unit/packetizer
SEEDS=${*:-1 2 3}

SOURCES="$RTL/packetizer.v $RTL/row_reader.v $RTL/byte_realigner.v $RTL/pixel_packer.v \
  $RTL/packet_builder.v $RTL/word_assembler.v $RTL/checksum_inserter.v $RTL/dcs_queue.v \
  $RTL/async_fifo.v $RTL/ppi_transmitter.v $RTL/lane_distributor.v \
  $RTL/clock_gate.v $RTL/sync_bits.v $RTL/sram_256x32.v \
  $SIM/asap7_cells.v $SIM/fakeram7_256x32.v"

mkdir -p "$BUILD"

echo "lint: packetizer RTL"
verilator --lint-only -Wall "$TEST/lint.vlt" $SOURCES --top-module packetizer

echo "build: testbench"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_packetizer --Mdir "$BUILD/obj" \
  "$TEST/tb_packetizer.sv" $SOURCES > "$BUILD/build.log" 2>&1 || {
  tail -40 "$BUILD/build.log"
  exit 1
}

status=0
for seed in $SEEDS; do
  echo "run: seed $seed"
  if "$BUILD/obj/Vtb_packetizer" +seed=$seed > "$BUILD/run_$seed.log" 2>&1 && grep -q '^PASS' "$BUILD/run_$seed.log"; then
    echo "  pass ($(grep -c 'packet ok' "$BUILD/run_$seed.log") packets)"
  else
    grep -E 'ERROR|FAIL|outstanding' "$BUILD/run_$seed.log" | head -20
    echo "  fail, log in $BUILD/run_$seed.log"
    status=1
  fi
done
exit $status
