#!/usr/bin/env bash
# The engine testbench's table_depth run on an engine built with another TRACKED_OPS
set -uo pipefail

cd "$(dirname "$0")/.."

value=${1:-}
if ! [[ $value =~ ^[2-6]$ ]]; then
    echo "usage: scripts/bench_tracked_ops.sh TRACKED_OPS (2 to 6)"
    exit 2
fi
threads=${BENCH_THREADS:-3}
work=build/bench_tracked_ops_$value
rm -rf "$work"
mkdir -p "$work"

# The sign-off bench may not override the design's parameters, so only this
# copy of it passes its own TRACKED_OPS to the engine. The lanes take their
# size from STORE_TRACKED_OPS, which is defined to the same value.
instance='^  store_engine dut ($'
found=$(grep -c "$instance" tb/store_engine_tb.sv)
if [ "$found" -ne 1 ]; then
    echo "bench_tracked_ops: $found engine instances in tb/store_engine_tb.sv, expected 1"
    exit 2
fi
sed "s/$instance/  store_engine #(.TRACKED_OPS(TRACKED_OPS)) dut (/" tb/store_engine_tb.sv >"$work/store_engine_tb.sv"

# The bench's main process becomes one C++ function of some 200,000 lines,
# which GCC takes many minutes to optimise, so the build is not optimised
verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups "$threads" \
    --output-split-cfuncs 1000 --top-module store_engine_tb -GTRACKED_OPS="$value" -DSTORE_TRACKED_OPS="$value" --Mdir "$work/obj" \
    --prefix Vbench -o bench -Itb -Imodel rtl/*.v model/fakeram_256x64.v tb/icg_cell.sv \
    model/store_engine_ref.sv tb/store_engine_bench.sv tb/sm_agent.sv tb/smem_agent.sv tb/l2_agent.sv \
    tb/ahb_master.sv "$work/store_engine_tb.sv" >"$work/build.log" 2>&1 &&
    make -s -C "$work/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1 >>"$work/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$work/obj/bench" ]; then
    tail -n 20 "$work/build.log"
    echo "bench_tracked_ops: the bench did not build (exit $status, see $work/build.log)"
    exit 2
fi

"$work/obj/bench" +verilator+seed+1 +test=table_depth +period_ns=0.952 >"$work/run.log" 2>&1
status=$?
grep -E '^(BENCH|FIGURE|\[core cycle [0-9]+\] PARAMETERS)' "$work/run.log"
if [ $status -ne 0 ] || grep -q '^BENCH FAIL' "$work/run.log" || ! grep -q '^BENCH PASS' "$work/run.log"; then
    echo "bench_tracked_ops: table_depth fails at TRACKED_OPS $value (exit $status, see $work/run.log)"
    exit 1
fi
echo "bench_tracked_ops: table_depth passes at TRACKED_OPS $value"
