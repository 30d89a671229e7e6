#!/usr/bin/env bash
# Fails when detailed routing ended with violations. ALLOW_ROUTE_VIOLATIONS=1
# lets a diagnostic run go on; the run record must then say so.
set -euo pipefail

log=${1:?usage: route_check.sh DETAILED_ROUTE_LOG}
if [[ ! -s $log ]]; then
    echo "route_check: no log at $log"
    exit 2
fi

last=$(grep -E '\[INFO DRT-0199\] +Number of violations = [0-9]+' "$log" | tail -1 || true)
if [[ -z $last ]]; then
    echo "route_check: $log reports no violation count (DRT-0199)"
    exit 2
fi
count=$(sed -E 's/.*Number of violations = ([0-9]+).*/\1/' <<<"$last")

if [[ $count -eq 0 ]]; then
    echo "route_check: detailed routing ended with no violations"
    exit 0
fi
if [[ ${ALLOW_ROUTE_VIOLATIONS:-0} == 1 ]]; then
    echo "route_check: detailed routing ended with $count violations; going on since ALLOW_ROUTE_VIOLATIONS=1"
    exit 0
fi
echo "route_check: detailed routing ended with $count violations"
exit 1
