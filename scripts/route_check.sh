#!/usr/bin/env bash
# Fails when detailed routing ended with violations. The logs are given in
# the order they were written: the route step's, then those of any repair
# sessions after it (flow/common/route_repair.tcl); the last violation count
# (DRT-0199) of the last log that has one decides. ALLOW_ROUTE_VIOLATIONS=1
# lets a diagnostic run go on; the run record must then say so.
set -euo pipefail

if [[ $# -eq 0 ]]; then
    echo "usage: route_check.sh DETAILED_ROUTE_LOG [REPAIR_SESSION_LOG ...]"
    exit 2
fi
last=
from=
for log in "$@"; do
    if [[ ! -s $log ]]; then
        echo "route_check: no log at $log"
        exit 2
    fi
    found=$(grep -E '\[INFO DRT-0199\] +Number of violations = [0-9]+' "$log" | tail -1 || true)
    if [[ -n $found ]]; then
        last=$found
        from=$log
    fi
done
if [[ -z $last ]]; then
    echo "route_check: no log reports a violation count (DRT-0199): $*"
    exit 2
fi
count=$(sed -E 's/.*Number of violations = ([0-9]+).*/\1/' <<<"$last")
where=$(basename "$from")

if [[ $count -eq 0 ]]; then
    echo "route_check: detailed routing ended with no violations ($where)"
    exit 0
fi
if [[ ${ALLOW_ROUTE_VIOLATIONS:-0} == 1 ]]; then
    echo "route_check: detailed routing ended with $count violations ($where); going on since ALLOW_ROUTE_VIOLATIONS=1"
    exit 0
fi
echo "route_check: detailed routing ended with $count violations ($where)"
exit 1
