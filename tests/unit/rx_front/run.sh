#!/bin/sh
# Build and run the receive front end unit tests
set -e
here=$(cd "$(dirname "$0")" && pwd)
rtl=${RTL_DIR:-$here/../../../rtl}
build=${BUILD_DIR:-/tmp/rx_front_unit}
seed=${SEED:-1}
mkdir -p "$build"

echo "building decode_8b10b_tb"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I"$here" --Mdir "$build/decode" \
  --top-module decode_8b10b_tb "$here/decode_8b10b_tb.sv" "$rtl/decode_8b10b.sv" > "$build/decode.log"
"$build/decode/Vdecode_8b10b_tb" | tee "$build/decode_run.log" | grep -v '^-'

echo "building rx_front_tb"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I"$here" --Mdir "$build/front" \
  --top-module rx_front_tb "$here/rx_front_tb.sv" "$rtl/decode_8b10b.sv" "$rtl/rx_lane.sv" \
  "$rtl/rx_deskew.sv" "$rtl/rx_word.sv" > "$build/front.log"
"$build/front/Vrx_front_tb" +seed="$seed" | tee "$build/front_run.log" | grep -v '^-'

grep -q '^PASS decode_8b10b' "$build/decode_run.log"
grep -q '^PASS rx_front' "$build/front_run.log"
