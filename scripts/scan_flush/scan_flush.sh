#!/usr/bin/env bash
# Scan flush of a netlist
set -u -o pipefail

usage="usage: scan_flush.sh NETLIST WORK_DIR"
netlist=${1:?$usage}
work=${2:?$usage}
threads=${SCAN_FLUSH_THREADS:-4}
seed=${SCAN_FLUSH_SEED:-1}
kit=${KIT_VERILOG:-$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog}
sram_model=${SRAM_MODEL:-tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v}
roots=${SCAN_CLOCK_TREE_ROOTS:-u_clock_reset.u_*_gate.u_cell u_clock_reset.u_*_mux.u_cell}
here=$(dirname "$0")

fail() {
    echo "Scan flush: $1"
    echo FAIL
    exit 1
}

# Check the inputs
for file in "$netlist" "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" "$sram_model"; do
    [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "cannot make $work"

# Trace the chains
start=$SECONDS
root_options=()
for root in $roots; do
    root_options+=(--clock-root "$root")
done
python3 "$here/trace_chains.py" --netlist "$netlist" "${root_options[@]}" --args "$work/chains.args" \
    || exit 1
echo "Scan flush: chains traced in $((SECONDS - start)) s"

# Build the simulation when the netlist or the testbench changed
binary=$work/scan_flush_tb
if [ ! -x "$binary" ] || [ "$netlist" -nt "$binary" ] || [ "$here/scan_flush_tb.sv" -nt "$binary" ] \
    || [ "$sram_model" -nt "$binary" ]; then
    start=$SECONDS
    echo "Scan flush: building the simulation of $netlist with $threads threads"
    rm -rf "$work/obj"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        -DFUNCTIONAL '-DUNIT_DELAY=#0' --timescale 1ns/1ps --x-initial unique --x-assign unique \
        --top-module scan_flush_tb -j "$threads" --output-split 4000 --output-split-cfuncs 4000 \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --Mdir "$work/obj" -o ../scan_flush_tb \
        "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" "$sram_model" "$netlist" "$here/scan_flush_tb.sv" \
        > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; fail "the simulation did not build"; }
    echo "Scan flush: built in $((SECONDS - start)) s"
fi

# Shift from a random start state
start=$SECONDS
"$binary" $(cat "$work/chains.args") +verilator+rand+reset+2 +verilator+seed+"$seed" 2>&1 \
    | tee "$work/run.log" | grep -v '^- '
status=${PIPESTATUS[0]}
echo "Scan flush: simulated in $((SECONDS - start)) s"
[ "$status" -eq 0 ] || fail "the simulation ended with status $status"
grep -q '^Scan flush: shift passed$' "$work/run.log" || fail "the shift did not pass"
echo PASS
