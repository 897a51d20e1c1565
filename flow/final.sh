#!/bin/bash
# Final database of a level: SOURCE ROUNDS...
# SOURCE is the stage that the final database is to come from, ROUNDS the level's ECO rounds in order. The final
# database, written and extracted by flow/final.tcl, stands where the ECO guard (flow/eco_guard.py) finds no figure
# worse than at the start of any round up to SOURCE. Where it rejects one (exit status 3), the round before is taken,
# and at last the detailed route (8_route), which needs no guard. Any other status stops the flow. final.source names
# the stage that the final database came from.
set -eo pipefail
if [ $# -lt 1 ] || [ -z "${OPENROAD:-}" ] || [ -z "${LEVEL_DIR:-}" ]; then
    echo "usage: OPENROAD=... LEVEL_DIR=... final.sh SOURCE ROUNDS..." >&2
    exit 1
fi
source=$1
shift
rounds=("$@")
reports=$LEVEL_DIR/reports
logs=$LEVEL_DIR/logs
mkdir -p "$logs"
: > "$logs/eco_guard.log"

# The rounds up to SOURCE, the latest first, then the detailed route
candidates=()
if [ "$source" != 8_route ]; then
    found=0
    for round in "${rounds[@]}"; do
        candidates=("$round" "${candidates[@]}")
        if [ "$round" = "$source" ]; then
            found=1
            break
        fi
    done
    if [ $found -eq 0 ]; then
        echo "final: $source is neither 8_route nor one of the ECO rounds ${rounds[*]}" >&2
        exit 1
    fi
fi
candidates+=(8_route)

for candidate in "${candidates[@]}"; do
    FINAL_SOURCE=$candidate $OPENROAD flow/final.tcl 2>&1 | tee "$logs/final.log"
    if [ "$candidate" = 8_route ]; then
        break
    fi
    status=0
    for round in "${rounds[@]}"; do
        python3 flow/eco_guard.py "$reports/${round}_before.timing.txt" "$reports/final.timing.txt" 2>&1 \
            | tee -a "$logs/eco_guard.log" || status=$?
        if [ $status -ne 0 ] || [ "$round" = "$candidate" ]; then
            break
        fi
    done
    if [ $status -eq 0 ]; then
        break
    fi
    if [ $status -ne 3 ]; then
        exit $status
    fi
    cp "$reports/final.timing.txt" "$reports/${candidate}_rejected.timing.txt"
    echo "final: the guard rejects $candidate" | tee -a "$logs/eco_guard.log"
done
echo "$candidate" > "$LEVEL_DIR/final.source"
echo "final: the final database comes from $candidate" | tee -a "$logs/eco_guard.log"
