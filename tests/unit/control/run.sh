#!/bin/sh
# Lint and run the control unit tests
. "$(dirname "$0")/../unit.sh"
cd "$root"
build=build/unit/control
mkdir -p $build
failed=""

# Lint each unit against the kit's black boxes
# Every step runs even after a failure, so that one lint warning does not hide the simulations.
for top in clock_reset reg_ring status_engine; do
  echo "lint $top"
  verilator --lint-only -Wall --timescale 1ns/1ps tests/unit/control/lint.vlt \
    rtl/clock_gate.sv rtl/clock_mux.sv rtl/reset_mux.sv rtl/sync_2ff.sv rtl/ring_*.sv rtl/status_*.sv \
    rtl/reg_ring.sv rtl/clock_reset.sv $cells/sky130_fd_sc_hd__blackbox.v --top-module $top \
    || failed="$failed lint_$top"
done

# Build and run each testbench with the kit's functional models
for bench in ${*:-clock_reset_tb reg_ring_tb status_engine_tb}; do
  echo "run $bench"
  if ! build_bench $build/$bench $bench --timescale 1ns/1ps $kit_models \
      rtl/clock_gate.sv rtl/clock_mux.sv rtl/reset_mux.sv rtl/sync_2ff.sv rtl/ring_*.sv rtl/status_*.sv \
      rtl/reg_ring.sv rtl/clock_reset.sv tests/unit/control/$bench.sv; then
    failed="$failed build_$bench"
    continue
  fi
  $build/$bench/$bench | tee $build/$bench.log
  grep -q ": PASS$" $build/$bench.log || failed="$failed $bench"
done

if [ -n "$failed" ]; then
  echo "FAIL control unit tests:$failed"
  exit 1
fi
echo "PASS control unit tests"
