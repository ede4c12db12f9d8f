#!/bin/sh
# Transmit path unit tests
set -e
. "$(dirname "$0")/../unit.sh"
out=$root/build/unit/tx_path

# Build and run the lane encoder test
build_bench "$out/lane" tx_lane_tb "$root/tests/unit/tx_path/tx_lane_tb.sv" \
  "$rtl/tx_lane.sv" "$rtl/encode_8b10b.sv" "$rtl/decode_8b10b.sv"
echo "tx_path: running tx_lane_tb"
"$out/lane/tx_lane_tb" | tee "$out/lane.log"
grep -q '^PASS' "$out/lane.log"

# Build and run the path test on the kit's clock cells and the SRAM model
build_bench "$out/path" tx_path_tb -Wno-MULTIDRIVEN -j 4 $kit_models "$sram_model" \
  "$rtl/clock_gate.sv" "$rtl/clock_mux.sv" "$rtl/reset_mux.sv" "$rtl/sync_2ff.sv" "$rtl/clock_reset.sv" \
  "$rtl/sram_512x32.sv" "$rtl/tx_pick_first.sv" "$rtl/tx_buffer.sv" "$rtl/tx_sched.sv" "$rtl/tx_word.sv" \
  "$rtl/tx_lane.sv" "$rtl/encode_8b10b.sv" "$rtl/decode_8b10b.sv" "$root/tests/unit/tx_path/tx_path_tb.sv"
echo "tx_path: running tx_path_tb"
"$out/path/tx_path_tb" | tee "$out/path.log"
grep -q '^PASS' "$out/path.log"
