#!/bin/sh
# Build and run the rx_buffer unit test: run.sh [CHANNELS] [SEED]
set -e

channels=${1:-64}
seed=${2:-1}
root=$(cd "$(dirname "$0")/../../.." && pwd)
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
clock_gate=${CLOCK_GATE:-$root/rtl/clock_gate.sv}
rx_buffer=${RX_BUFFER:-$root/rtl/rx_buffer.sv}
build=$root/build/unit/rx_buffer_$channels

echo "building rx_buffer unit test, CHANNELS $channels"
mkdir -p "$build"
verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --x-assign unique --x-initial unique \
  -DFUNCTIONAL -DUNIT_DELAY= -GCHANNELS="$channels" \
  --top-module rx_buffer_tb --Mdir "$build" -o rx_buffer_tb \
  "$root/tests/unit/rx_buffer/rx_buffer_tb.sv" \
  "$rx_buffer" \
  "$root/rtl/rx_buffer_fifo.sv" \
  "$root/rtl/rx_buffer_arbiter.sv" \
  "$root/rtl/rx_buffer_output.sv" \
  "$root/rtl/rx_buffer_descriptors.sv" \
  "$root/rtl/sram_512x32.sv" \
  "$clock_gate" \
  "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

echo "running, seed $seed"
"$build/rx_buffer_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2
