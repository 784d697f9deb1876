#!/bin/sh
# An ECO stage on a routed database, run again in a new session after the router stops with
# DRT-1231 (flow/eco_droute.tcl): the stopped session leaves $BUILD/<stage>_reroute.odb, and
# the next session (ECO_REROUTE=1) reads it and routes only. A second detailed_route in the
# session that stopped began, on the partition of fcc2477, at 46,017 violations against 2,055
# in the first, and ended at 1,821 (slice-last-eco-2).
# Usage: flow/eco_stage.sh STAGE SCRIPT [ATTEMPTS]; LEVEL, BUILD and THREADS in the environment.
stage=$1
script=$2
attempts=${3:-3}
rm -f "$BUILD/${stage}_reroute.odb"
log="$BUILD/$stage.log"
attempt=0
while :; do
    if /usr/bin/time -f "$LEVEL $stage: %e s, %M kB" -a -o "$BUILD/run_times.txt" \
        openroad -no_init -no_splash -exit "$script" > "$log" 2>&1; then
        exit 0
    fi
    grep -E '^\[(ERROR|WARNING)|^Error' "$log" | tail -20
    attempt=$((attempt + 1))
    if [ ! -f "$BUILD/${stage}_reroute.odb" ] || [ "$attempt" -ge "$attempts" ]; then
        exit 1
    fi
    echo "$LEVEL: $stage, route again ($attempt)"
    mv "$log" "$BUILD/${stage}_attempt$attempt.log"
    export ECO_REROUTE=1
done
