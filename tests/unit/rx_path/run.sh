#!/bin/sh
# Build and run the receive path unit test: run.sh [CHANNELS] [SEED]
set -e

channels=${1:-32}
seed=${2:-1}
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
build=${BUILD_DIR:-$root/build/unit/rx_path_$channels}

echo "building rx_path unit test, CHANNELS $channels"
mkdir -p "$build"
verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --output-split 4000 --output-split-cfuncs 4000 --x-assign unique --x-initial unique \
  -DFUNCTIONAL -DUNIT_DELAY= -GCHANNELS="$channels" -I"$root/tests/unit/rx_front" \
  --top-module rx_path_tb --Mdir "$build" -o rx_path_tb \
  "$root/tests/unit/rx_path/rx_path_tb.sv" \
  "$rtl/clock_reset.sv" "$rtl/clock_mux.sv" "$rtl/reset_mux.sv" "$rtl/clock_gate.sv" "$rtl/sync_2ff.sv" \
  "$rtl/decode_8b10b.sv" "$rtl/rx_lane.sv" "$rtl/rx_deskew.sv" "$rtl/rx_word.sv" \
  "$rtl/rx_buffer.sv" "$rtl/rx_buffer_fifo.sv" "$rtl/rx_buffer_arbiter.sv" \
  "$rtl/rx_buffer_output.sv" "$rtl/rx_buffer_descriptors.sv" "$rtl/sram_512x32.sv" \
  "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

echo "running, seed $seed"
"$build/rx_path_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 \
  | tee "$build/run.log" | grep -v '^- '
grep -q '^PASS rx_path' "$build/run.log"
