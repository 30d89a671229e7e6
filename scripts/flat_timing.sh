#!/usr/bin/env bash
# Flat timing and slew of the engine at each corner and mode, each in an sta session of its own
set -uo pipefail

cd "$(dirname "$0")/.."

usage() {
    cat <<'EOF'
Usage: scripts/flat_timing.sh [options]
  --corner slow|fast       one corner (default: both)
  --mode func|shift        one mode (default: both)
  --top-netlist FILE       default build/store_engine/results/asap7/store_engine/base/6_final.v
  --top-spef FILE          default the top netlist's name with .spef
  --lane-netlist FILE      default build/store_lane/results/asap7/store_lane/base/6_final.v
  --lane-spef FILE         default the lane netlist's name with .spef
  --no-spef                time on pin loads alone (development, never sign-off)
  --max-unannotated N      drivers allowed without full parasitics (default 10)
  --out DIR                reports (default build/flat_timing)
  --threads N              sta threads (default 4)
  --minutes N              time-out of one session (default 30)
  --require-met            exit 1 when a session misses 0 slack or a slew limit
Exit status: 0 when every session ran, 1 with --require-met and a miss, 2 when one could not run.
EOF
}

flow_home=${FLOW_HOME:-/opt/orfs/flow}
corners="slow fast"
modes="func shift"
top_netlist=build/store_engine/results/asap7/store_engine/base/6_final.v
lane_netlist=build/store_lane/results/asap7/store_lane/base/6_final.v
top_spef=""
lane_spef=""
parasitics=spef
max_unannotated=10
out=build/flat_timing
threads=4
minutes=30
require_met=0

while [ $# -gt 0 ]; do
    case $1 in
        --corner) corners=$2; shift 2 ;;
        --mode) modes=$2; shift 2 ;;
        --top-netlist) top_netlist=$2; shift 2 ;;
        --top-spef) top_spef=$2; shift 2 ;;
        --lane-netlist) lane_netlist=$2; shift 2 ;;
        --lane-spef) lane_spef=$2; shift 2 ;;
        --no-spef) parasitics=none; shift ;;
        --max-unannotated) max_unannotated=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --minutes) minutes=$2; shift 2 ;;
        --require-met) require_met=1; shift ;;
        -h | --help) usage; exit 0 ;;
        *) usage; echo "flat_timing: could not run: unknown option $1"; exit 2 ;;
    esac
done
top_spef=${top_spef:-${top_netlist%.v}.spef}
lane_spef=${lane_spef:-${lane_netlist%.v}.spef}

if ! command -v sta >/dev/null; then
    echo "flat_timing: could not run: no sta on PATH"
    exit 2
fi

# The Liberty files that the lane's flow times with at each corner: the kit's
# cells in the flow's Vt flavours and the macro views
liberty() {
    local corner=$1 name
    name=$([ "$corner" = slow ] && echo SLOW_LIB_FILES || echo FAST_LIB_FILES)
    make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$PWD/flow/store_lane/config.mk" \
        "print-$name" 2>/dev/null | sed -n "s/^$name: //p"
}

mkdir -p "$out"

# One network for each net that crosses a lane edge, and the lanes' inner nets
session_top_spef=""
session_lane_spef=""
if [ $parasitics = spef ]; then
    for file in "$top_spef" "$lane_spef"; do
        if [ ! -s "$file" ]; then
            echo "flat_timing: could not run: no SPEF $file"
            exit 2
        fi
    done
    session_top_spef=$out/engine_stitched.spef
    session_lane_spef=$out/lane_inner.spef
    if ! python3 scripts/stitch_spef.py --top "$top_spef" --lane "$lane_spef" \
            --top-out "$session_top_spef" --lane-out "$session_lane_spef"; then
        echo "flat_timing: could not run: the SPEF files could not be joined"
        exit 2
    fi
fi

ran=0
missed=0
broken=0
lines=()
for corner in $corners; do
    libraries=$(liberty "$corner")
    if [ -z "$libraries" ]; then
        lines+=("flat_timing: $corner: could not run: no Liberty list from $flow_home")
        broken=$((broken + 1))
        continue
    fi
    for mode in $modes; do
        log=$out/${corner}_$mode.log
        echo "== flat timing, $corner corner, $mode mode: $log"
        FLAT_CORNER=$corner SIGNOFF_MODE=$mode FLAT_LIBS="$libraries" \
            FLAT_TOP_NETLIST=$top_netlist FLAT_LANE_NETLIST=$lane_netlist \
            FLAT_TOP_SPEF=$session_top_spef FLAT_LANE_SPEF=$session_lane_spef FLAT_PARASITICS=$parasitics \
            FLAT_MAX_UNANNOTATED=$max_unannotated FLAT_SDC=constraints/store_engine.sdc FLAT_OUT=$out \
            timeout $((minutes * 60)) sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl \
            >"$log" 2>&1
        status=$?
        grep -E '^(FAIL|setup|hold|slew |      )' "$log" | head -n 20
        last=$(tail -n 1 "$log")
        if [ $status -eq 0 ] && [[ $last == "flat_timing: $corner $mode"* ]]; then
            ran=$((ran + 1))
            [[ $last == *"misses 0 slack or the slew limits" ]] && missed=$((missed + 1))
            lines+=("$last")
        else
            [ $status -eq 124 ] && last="timed out after $minutes minutes"
            lines+=("flat_timing: $corner $mode: could not run (exit $status): ${last#flat_timing: could not run: }")
            broken=$((broken + 1))
        fi
    done
done

echo
printf '%s\n' "${lines[@]}"
echo "flat_timing: $ran sessions ran, $missed miss 0 slack or the slew limits, $broken could not run"
if [ $broken -gt 0 ] || [ $ran -eq 0 ]; then
    exit 2
fi
if [ $require_met -eq 1 ] && [ $missed -gt 0 ]; then
    exit 1
fi
exit 0
