#!/usr/bin/env bash
# make signoff: both levels to GDS, the sign-off command on each, and the
# project's own checks on the final databases
set -uo pipefail

cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
export NUM_CORES=$cores
logs=build/signoff_logs
mkdir -p "$logs"
rm -f "$logs/summary.txt"

lane=build/store_lane/results/asap7/store_lane/base
top=build/store_engine/results/asap7/store_engine/base

# Verdicts go to a file, since the lane is judged beside the top's build
verdicts=$logs/verdicts.txt
: >"$verdicts"

record() {
    printf '%-16s %s\n' "$1" "$2" >>"$verdicts"
    echo "== $1: $2"
}

# A build step must succeed for the steps after it to mean anything
build() {
    local name=$1 minutes=$2
    shift 2
    echo "== $name: $*"
    if timeout $((minutes * 60)) "$@" >"$logs/$name.log" 2>&1; then
        record "$name" PASS
    else
        tail -n 20 "$logs/$name.log"
        record "$name" "FAIL (see $logs/$name.log)"
        return 1
    fi
}

# The sign-off command's last line is its verdict; --record writes the run's
# figures to runs/signoff.csv
judge() {
    local name=$1 minutes=$2 jobs=$3
    shift 3
    echo "== $name: signoff $*"
    timeout $((minutes * 60)) signoff "$@" --record -j "$jobs" >"$logs/$name.log" 2>&1
    local verdict
    verdict=$(grep -E '^SIGNOFF ' "$logs/$name.log" | tail -n 1)
    grep -E '^(FAIL|OPEN) ' "$logs/$name.log"
    record "$name" "${verdict:-FAIL (no verdict)}"
}

# One of the project's own checks: exit 0 passes
check() {
    local name=$1 minutes=$2
    shift 2
    echo "== $name: $*"
    timeout $((minutes * 60)) "$@" >"$logs/$name.log" 2>&1
    local status=$?
    tail -n 3 "$logs/$name.log"
    if [ $status -eq 0 ]; then
        record "$name" PASS
    else
        record "$name" "FAIL (exit $status, see $logs/$name.log)"
    fi
}

finish() {
    wait
    echo
    cp "$verdicts" "$logs/summary.txt"
    local failed
    failed=$(grep -c -v -E '^[^ ]+ +(PASS|SIGNOFF PASS)' "$verdicts")
    cat "$logs/summary.txt"
    echo "$failed not passed" | tee -a "$logs/summary.txt"
    [ "$failed" -eq 0 ]
    exit $?
}

# Half the cores judge the lane while the top is built
side=$(( cores / 2 > 1 ? cores / 2 : 1 ))

# Lane
build lane_flow 240 make lane-views || finish
(
    judge lane_signoff 120 "$side" run signoff/store_lane.toml
    check lane_scan_shift 30 python3 scripts/scan_shift.py --top store_lane \
        --netlist $lane/6_final.v --chains $lane/scan_chains.tsv --work build/scan_shift/store_lane
    check lane_clocks 30 env CLOCK_DB=$lane/6_final.odb CLOCK_SPEF=$lane/6_final.spef CLOCK_OUT=build/clock_report \
        openroad -no_init -no_splash -exit -threads "$side" scripts/clock_report.tcl
    check lane_outline 15 env OUTLINE_DB=$lane/6_final.odb \
        openroad -no_init -no_splash -exit -threads "$side" scripts/check_outline.tcl
    check lane_floorplan 15 env CHECK_DB=$lane/6_final.odb \
        openroad -no_init -no_splash -exit -threads "$side" scripts/check_floorplan.tcl
    check lane_slvt 15 python3 scripts/slvt_share.py $lane/6_final.odb --name store_lane
) &
lane_side=$!

# Engine top, on the lane's views. In run 40 synthesis to placement took 19
# minutes, the tree stage 36 and the detailed route 70 at eight threads, and
# the global route 77 at fourteen, most of it in single-threaded repair
# (runs/r40); run 36's final stage took about 85 minutes at fourteen
# threads. Run 41, on another machine, took 31 minutes to placement and 62
# for the tree stage at ten threads and 101 for the global route at
# fourteen (runs/r41). The time-out leaves room for the final stage at
# eight threads at run 41's pace.
build top_flow 600 make top-final || finish
wait $lane_side

# The scan shift simulation takes one core beside the top's sign-off run
# (4,575 s in run 38)
check top_scan_shift 240 python3 scripts/scan_shift.py --top store_engine \
    --netlist $top/6_final.v --chains $top/scan_chains.tsv \
    --lane-netlist $lane/6_final.v --lane-chains $lane/scan_chains.tsv --work build/scan_shift/store_engine &
judge top_signoff 240 "$cores" run signoff/store_engine.toml
check top_clocks 30 env CLOCK_DB=$top/6_final.odb CLOCK_SPEF=$top/6_final.spef CLOCK_OUT=build/clock_report \
    openroad -no_init -no_splash -exit -threads $cores scripts/clock_report.tcl
check top_outline 15 env OUTLINE_DB=$top/6_final.odb \
    openroad -no_init -no_splash -exit -threads $cores scripts/check_outline.tcl
check top_floorplan 15 env CHECK_DB=$top/6_final.odb \
    openroad -no_init -no_splash -exit -threads $cores scripts/check_floorplan.tcl
check top_slvt 15 python3 scripts/slvt_share.py $top/6_final.odb --name store_engine

# The sign-off command sinks each lane's power at one node at the lane's
# centre (signoff/pending, store_engine:ir). The spread model stands in: the
# lane's current over its V6 vias, at the lane's power from its own sign-off
# run and the cells' power from the top's.
grid_drop() {
    local block_mw
    block_mw=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["checks"]["power"]["figures"]["power_mw"]["value"])' \
        build/signoff/store_lane/report.json) || { echo "grid_drop: could not run: no lane power in build/signoff/store_lane/report.json"; return 2; }
    openroad -python -no_init -no_splash -exit -threads 1 scripts/grid_drop.py --db "$1" \
        --power build/signoff/store_engine/power/instances.tsv --block-mw "$block_mw" --out build/grid_drop
}
export -f grid_drop
check top_grid_drop 60 bash -c 'grid_drop "$0"' $top/6_final.odb

# Both levels flat, and the RTL's reset behaviour
check flat_timing 120 scripts/flat_timing.sh --out build/flat_timing --threads $cores --require-met
check reset_x 10 python3 scripts/reset_x.py --work build/reset_x

finish
