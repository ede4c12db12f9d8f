# Unit test set-up, sourced by each run.sh

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
kit_models="$cells/primitives.v $cells/sky130_fd_sc_hd.v"
sram_model=$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

# Build one testbench: build_bench DIR TOP [verilator options and files]
# The kit's functional models stand behind the clock gate and mux wrappers.
build_bench() {
  bench_dir=$1
  bench_top=$2
  shift 2
  echo "building $bench_top"
  mkdir -p "$bench_dir"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
    --Mdir "$bench_dir" --top-module "$bench_top" -o "$bench_top" "$@" > "$bench_dir.build.log" 2>&1 \
    || { tail -30 "$bench_dir.build.log"; return 1; }
}
