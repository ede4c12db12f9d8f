#!/bin/sh
# Build and run the receive path unit test: run.sh [CHANNELS] [SEED]
set -e
. "$(dirname "$0")/../unit.sh"
channels=${1:-32}
seed=${2:-1}
build=${BUILD_DIR:-$root/build/unit/rx_path_$channels}

echo "CHANNELS $channels"
build_bench "$build" rx_path_tb -j 0 -Wno-TIMESCALEMOD --output-split 4000 --output-split-cfuncs 4000 \
  --x-assign unique --x-initial unique -GCHANNELS="$channels" -I"$root/tests/unit/rx_front" \
  "$root/tests/unit/rx_path/rx_path_tb.sv" \
  "$rtl/clock_reset.sv" "$rtl/clock_mux.sv" "$rtl/reset_mux.sv" "$rtl/clock_gate.sv" "$rtl/sync_2ff.sv" \
  "$rtl/decode_8b10b.sv" "$rtl/rx_lane.sv" "$rtl/rx_deskew.sv" "$rtl/rx_word.sv" \
  "$rtl/rx_buffer.sv" "$rtl/rx_buffer_fifo.sv" "$rtl/rx_buffer_arbiter.sv" \
  "$rtl/rx_buffer_output.sv" "$rtl/rx_buffer_descriptors.sv" "$rtl/sram_512x32.sv" "$sram_model" \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v"

echo "running, seed $seed"
"$build/rx_path_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 \
  | tee "$build/run.log" | grep -v '^- '
grep -q '^PASS rx_path' "$build/run.log"
