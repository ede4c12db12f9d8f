#!/bin/sh
# Build and run the rx_buffer unit test: run.sh [CHANNELS] [SEED]
set -e
. "$(dirname "$0")/../unit.sh"
channels=${1:-64}
seed=${2:-1}
clock_gate=${CLOCK_GATE:-$rtl/clock_gate.sv}
rx_buffer=${RX_BUFFER:-$rtl/rx_buffer.sv}
build=$root/build/unit/rx_buffer_$channels

echo "CHANNELS $channels"
build_bench "$build" rx_buffer_tb -j 0 -Wno-TIMESCALEMOD --x-assign unique --x-initial unique \
  -GCHANNELS="$channels" "$root/tests/unit/rx_buffer/rx_buffer_tb.sv" "$rx_buffer" \
  "$rtl/rx_buffer_fifo.sv" "$rtl/rx_buffer_arbiter.sv" "$rtl/rx_buffer_output.sv" \
  "$rtl/rx_buffer_descriptors.sv" "$rtl/sram_512x32.sv" "$clock_gate" "$sram_model" \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v"

echo "running, seed $seed"
"$build/rx_buffer_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2
