#!/bin/sh
# Transmit path unit tests
set -e

cd "$(dirname "$0")/../../.."
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
out=build/unit/tx_path
mkdir -p $out

# Build and run the lane encoder test
echo "tx_path: building tx_lane_tb"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module tx_lane_tb -Mdir $out/lane \
  tests/unit/tx_path/tx_lane_tb.sv rtl/tx_lane.sv rtl/encode_8b10b.sv rtl/decode_8b10b.sv > $out/lane.build.log
echo "tx_path: running tx_lane_tb"
$out/lane/Vtx_lane_tb | tee $out/lane.log
grep -q '^PASS' $out/lane.log

# Build and run the path test on the kit's clock cells and the SRAM model
echo "tx_path: building tx_path_tb"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -DFUNCTIONAL -DUNIT_DELAY=#0 --top-module tx_path_tb -Mdir $out/path -j 4 \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  rtl/clock_gate.sv rtl/clock_mux.sv rtl/reset_mux.sv rtl/sync_2ff.sv rtl/clock_reset.sv rtl/sram_512x32.sv \
  rtl/tx_pick_first.sv rtl/tx_buffer.sv rtl/tx_sched.sv rtl/tx_word.sv rtl/tx_lane.sv \
  rtl/encode_8b10b.sv rtl/decode_8b10b.sv tests/unit/tx_path/tx_path_tb.sv > $out/path.build.log
echo "tx_path: running tx_path_tb"
$out/path/Vtx_path_tb | tee $out/path.log
grep -q '^PASS' $out/path.log
