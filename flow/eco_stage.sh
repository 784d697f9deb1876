#!/bin/sh
# An ECO stage on a routed database, run again in a new session after the router stops with
# DRT-1231 (flow/eco_droute.tcl): the stopped session leaves the instances to unroute in
# $BUILD/<stage>_unroute.txt, and the next session (ECO_REROUTE=1) reads the database saved
# ahead of the route, $BUILD/<stage>_preroute.odb, and routes only.
# Usage: flow/eco_stage.sh STAGE SCRIPT [ATTEMPTS]; LEVEL, BUILD and THREADS in the environment.
stage=$1
script=$2
attempts=${3:-3}
rm -f "$BUILD/${stage}_preroute.odb" "$BUILD/${stage}_unroute.txt"
log="$BUILD/$stage.log"
attempt=0
while :; do
    if /usr/bin/time -f "$LEVEL $stage: %e s, %M kB" -a -o "$BUILD/run_times.txt" \
        openroad -no_init -no_splash -exit "$script" > "$log" 2>&1; then
        exit 0
    fi
    grep -E '^\[(ERROR|WARNING)|^Error' "$log" | tail -20
    attempt=$((attempt + 1))
    if [ ! -f "$BUILD/${stage}_unroute.txt" ] || [ "$attempt" -ge "$attempts" ]; then
        exit 1
    fi
    echo "$LEVEL: $stage, route again ($attempt)"
    mv "$log" "$BUILD/${stage}_attempt$attempt.log"
    export ECO_REROUTE=1
done
