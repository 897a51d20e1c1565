#!/bin/bash
# One timing ECO round: INPUT OUTPUT PREFIX LAST
# Extracts the routed database INPUT in a session of its own, lists the shift-mode hold endpoints where the level sets
# ECO_SHIFT_HOLD_MARGIN (one session for each corner), and runs the ECO, which writes OUTPUT and names its new cells
# with PREFIX. LAST is 1 for the level's last round, which inserts no clock buffers (flow/eco.tcl). OPENROAD is the
# command that runs a session.
set -eo pipefail
if [ $# -ne 4 ] || [ -z "${OPENROAD:-}" ] || [ -z "${LEVEL_DIR:-}" ]; then
    echo "usage: OPENROAD=... LEVEL_DIR=... eco.sh INPUT OUTPUT PREFIX LAST" >&2
    exit 1
fi
input=$1
output=$2
prefix=$3
if [ "$4" = 1 ]; then
    clock_buffers=0
else
    clock_buffers=1
fi
logs=$LEVEL_DIR/logs
mkdir -p "$logs"
EXTRACT_STAGE=$input $OPENROAD flow/extract.tcl 2>&1 | tee "$logs/${output}_extract.log"
if [ -n "${ECO_SHIFT_HOLD_MARGIN:-}" ]; then
    for corner in slow typ fast; do
        CORNERS=$corner EXTRACT_STAGE=$input ECO_OUTPUT=$output $OPENROAD flow/eco_shift.tcl 2>&1 \
            | tee "$logs/${output}_shift_$corner.log"
    done
fi
ECO_INPUT=$input ECO_OUTPUT=$output ECO_PREFIX=$prefix ECO_CLOCK_BUFFERS=$clock_buffers $OPENROAD flow/eco.tcl 2>&1 | tee "$logs/$output.log"
