#!/usr/bin/env bash
# CI steps for both levels; make ci runs this from the project's root
set -uo pipefail

cd "$(dirname "$0")/.."

cores=${CI_CORES:-12}
export NUM_CORES=$cores
logs=build/ci
mkdir -p "$logs"
rm -f "$logs/summary.txt"

lane_placed=build/store_lane/results/asap7/store_lane/base/3_3_place_gp.odb
top_synth=build/store_engine/results/asap7/store_engine/base/1_2_yosys.v

passed=0
failed=0
verdicts=()

record() {
    local name=$1 verdict=$2
    verdicts+=("$(printf '%-16s %s' "$name" "$verdict")")
    case $verdict in
        PASS* | OPEN* | PARTIAL*) passed=$((passed + 1)) ;;
        *) failed=$((failed + 1)) ;;
    esac
    echo "== $name: $verdict"
}

# A plain step passes on exit status 0
step() {
    local name=$1 minutes=$2
    shift 2
    echo "== $name: $*"
    timeout $((minutes * 60)) "$@" >"$logs/$name.log" 2>&1
    local status=$?
    if [ $status -eq 0 ]; then
        record "$name" PASS
    else
        tail -n 20 "$logs/$name.log"
        record "$name" "FAIL (exit $status, see $logs/$name.log)"
    fi
}

# A signoff step passes on SIGNOFF PASS, OPEN or PARTIAL, and fails on FAIL,
# ERROR or no verdict at all
signoff_step() {
    local name=$1 minutes=$2
    shift 2
    echo "== $name: signoff $*"
    timeout $((minutes * 60)) signoff "$@" -j $cores >"$logs/$name.log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$logs/$name.log" | tail -n 1 | awk '{print $2}' | tr -d :)
    grep -v -E '^(PASS|N/A) ' "$logs/$name.log" | tail -n 30
    case $verdict in
        PASS | OPEN | PARTIAL) record "$name" "$verdict" ;;
        "") record "$name" "FAIL (no verdict, exit $status)" ;;
        *) record "$name" "$verdict" ;;
    esac
}

# One of our own checks: a failure that signoff/pending lists under the
# script's name is open, and a listed script that passes must lose its row.
# KEY is SCRIPT:LEVEL; a row named SCRIPT stands for every level, a row named
# SCRIPT:LEVEL for that level alone. Only a finished check counts as open:
# exit 1 with its closing line last.
own_step() {
    local name=$1 key=$2 minutes=$3
    shift 3
    local script=${key%%:*} level=${key#*:}
    echo "== $name: $*"
    timeout $((minutes * 60)) "$@" >"$logs/$name.log" 2>&1
    local status=$?
    local listed=0
    if [ -f signoff/pending ] && grep -q -E "^$script(:$level)?([[:space:]]|$)" signoff/pending; then
        listed=1
    fi
    tail -n 30 "$logs/$name.log"
    if [ $status -eq 0 ] && [ $listed -eq 0 ]; then
        record "$name" PASS
    elif [ $status -eq 0 ]; then
        record "$name" "FAIL (passes, so its row in signoff/pending must go)"
    elif [ $listed -eq 1 ] && [ $status -eq 1 ] && tail -n 1 "$logs/$name.log" | grep -q "^$script:"; then
        record "$name" "OPEN (listed in signoff/pending)"
    else
        record "$name" "FAIL (exit $status)"
    fi
}

# Function: lock, design and bench at both levels
signoff_step lane_function 30 run signoff/store_lane.toml --only lock,design,bench,faults --out build/signoff/ci_store_lane
signoff_step engine_function 30 run signoff/store_engine.toml --only lock,design,bench --out build/signoff/ci_store_engine

# Mutants, since the bench passes
signoff_step lane_mutants 40 run signoff/store_lane.toml --only mutants --out build/signoff/ci_store_lane_mutants
signoff_step engine_mutants 40 run signoff/store_engine.toml --only mutants --out build/signoff/ci_store_engine_mutants

# Coverage of lines and branches, which signoff holds to 90%
signoff_step lane_coverage 20 run signoff/store_lane.toml --only coverage --out build/signoff/ci_store_lane_coverage
signoff_step engine_coverage 20 run signoff/store_engine.toml --only coverage --out build/signoff/ci_store_engine_coverage

# The engine bench's table_depth run with six operations per lane, which the
# sign-off bench cannot build because it keeps the design's defaults
step bench_tracked_ops 15 scripts/bench_tracked_ops.sh 6

# Four-state reset simulation of the engine's RTL, and the same check on a
# copy without one reset, which must fail
own_step reset_x reset_x:store_engine 10 python3 scripts/reset_x.py --work build/ci/reset_x
step reset_x_self_test 10 python3 scripts/reset_x.py --self-test --work build/ci/reset_x

# The route stages' violation check, on a log that ends with violations
# (must fail), on one without a count (must fail), on one that ends clean, and
# on a route log followed by a repair session's log: the later count decides
# (violations then clean passes, clean then violations fails)
step route_check_self_test 1 bash -c 'c=tests/cases/route_check; ! scripts/route_check.sh $c/violations.log && ! scripts/route_check.sh $c/no_count.log && scripts/route_check.sh $c/clean.log && scripts/route_check.sh $c/violations.log $c/clean.log && ! scripts/route_check.sh $c/clean.log $c/violations.log && ! scripts/route_check.sh $c/clean.log $c/no_such.log'

# The lane through global placement, views of the placed lane, and the top's
# synthesis on them
step lane_gpl 90 make lane-gpl
step lane_views 30 make lane-views LANE_VIEW_STAGE=place
step top_synth 30 make top-synth

# Constraints at each level before routing
signoff_step lane_early 30 run signoff/store_lane.toml --early "$lane_placed"
signoff_step engine_early 30 run signoff/store_engine.toml --early "$top_synth"

# Floorplan, scan and SLVT targets
own_step lane_floorplan check_floorplan:store_lane 15 env CHECK_DB="$lane_placed" \
    openroad -no_init -no_splash -exit -threads $cores scripts/check_floorplan.tcl
own_step lane_outline check_outline:store_lane 15 env OUTLINE_DB="$lane_placed" \
    openroad -no_init -no_splash -exit -threads $cores scripts/check_outline.tcl
own_step lane_slvt slvt_share:store_lane 15 python3 scripts/slvt_share.py "$lane_placed" --name store_lane
own_step engine_slvt slvt_share:store_engine 15 python3 scripts/slvt_share.py "$top_synth" --name store_engine

echo
printf '%s\n' "${verdicts[@]}"
summary="$passed passed, $failed failed"
echo "$summary" >"$logs/summary.txt"
echo "$summary"
[ $failed -eq 0 ]
