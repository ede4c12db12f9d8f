#!/bin/sh
# Build and run the receive front end unit tests
set -e
. "$(dirname "$0")/../unit.sh"
here=$root/tests/unit/rx_front
build=${BUILD_DIR:-$root/build/unit/rx_front}
seed=${SEED:-1}

build_bench "$build/decode" decode_8b10b_tb -I"$here" "$here/decode_8b10b_tb.sv" "$rtl/decode_8b10b.sv"
"$build/decode/decode_8b10b_tb" | tee "$build/decode_run.log" | grep -v '^-'

build_bench "$build/front" rx_front_tb -I"$here" "$here/rx_front_tb.sv" "$rtl/decode_8b10b.sv" \
  "$rtl/rx_lane.sv" "$rtl/rx_deskew.sv" "$rtl/rx_word.sv"
"$build/front/rx_front_tb" +seed="$seed" | tee "$build/front_run.log" | grep -v '^-'

grep -q '^PASS decode_8b10b' "$build/decode_run.log"
grep -q '^PASS rx_front' "$build/front_run.log"
