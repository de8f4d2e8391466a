#!/usr/bin/env bash
# ============================================================================
# route_eco_run.sh
# One round of the route ECO, run again where its detailed route stops on a
# pin without an access point
# ============================================================================

# Usage: route_eco_run.sh LOGS_DIR STAGE SCRIPT THREADS INPUT_DB
#
# The router stops the session with DRT-1231 when a pin of a net to route has
# no access point (R21's round 1: u_scan.product_carry[7]/SE). The pins that
# the log names are added to BUILD/STAGE.noaccess, and the round runs again
# in a fresh session, which removes the wires around those pins' cells too.
# The file begins with the checksum of the round's input database and is
# kept for a later run on the same input, which then starts with those pins.
# Three attempts at most; any other failure ends the round.

set -uo pipefail
logs=${1:?usage: route_eco_run.sh LOGS_DIR STAGE SCRIPT THREADS INPUT_DB}
stage=${2:?}
script=${3:?}
threads=${4:?}
input=${5:?usage: route_eco_run.sh LOGS_DIR STAGE SCRIPT THREADS INPUT_DB}
build=$(dirname "$logs")
noaccess=$build/$stage.noaccess
sum=$(md5sum < "$input" | cut -d' ' -f1)
if [ -f "$noaccess" ] && [ "$(head -n 1 "$noaccess")" = "input $sum" ]; then
    echo "route_eco_run: $stage starts with the pins without access of an earlier run on the same input:"
    tail -n +2 "$noaccess"
else
    echo "input $sum" > "$noaccess"
fi

for attempt in 1 2 3; do
    start=$(date +%s)
    log=$logs/$stage.log
    if ROUTE_ECO_NOACCESS=$noaccess THREADS=$threads \
        openroad -exit -no_init -threads "$threads" "$script" > "$log" 2>&1; then
        printf '%s  %-24s %6d s\n' "$(date -u +%FT%TZ)" "$stage" $(( $(date +%s) - start )) >> "$logs/stage_times.txt"
        exit 0
    fi
    cp "$log" "$logs/${stage}_attempt_$attempt.log"
    pins=$(grep -oE 'DRT-1231\] Pin [^ ]+ does not have access point' "$log" | awk '{print $3}' | sort -u)
    if [ -z "$pins" ]; then
        tail -n 40 "$log"
        echo "route_eco_run: $stage attempt $attempt failed, not on a pin without access"
        exit 1
    fi
    echo "route_eco_run: $stage attempt $attempt stopped on pins without access: $pins"
    printf '%s\n' $pins >> "$noaccess"
    printf '%s  %-24s %6d s\n' "$(date -u +%FT%TZ)" "${stage}_attempt_$attempt" $(( $(date +%s) - start )) >> "$logs/stage_times.txt"
done
echo "route_eco_run: $stage stopped three times"
exit 1
