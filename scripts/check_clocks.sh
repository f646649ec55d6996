#!/bin/bash
# Clock tree checks at both corners and modes

set -u
if [ $# -lt 1 ]; then
    echo "usage: $0 LANE_DB [TOP_DB]" >&2
    exit 1
fi
cd "$(dirname "$0")/.."
OPENROAD=${OPENROAD:-openroad}
THREADS=${CHECK_THREADS:-2}

# Run one session a corner and mode, the functional mode first, the lane before the top
status=0
for database in "$@"; do
    if [ ! -f "$database" ]; then
        echo "clocks: FAIL $database is missing"
        status=1
        continue
    fi
    for mode in func shift; do
        for corner in SS FF; do
            echo "clocks: session $database $mode $corner"

            # Take sign-off's extracted parasitics when told where they are
            spef=()
            if [ -n "${CHECK_SPEF_DIR:-}" ]; then
                level=$(basename "$(dirname "$database")")
                file=$CHECK_SPEF_DIR/$level/parasitics/$corner.spef
                if [ ! -f "$file" ]; then
                    echo "clocks: FAIL $file is missing"
                    status=1
                    continue
                fi
                spef=(CHECK_SPEF="$file")
            fi
            env "${spef[@]}" CHECK_DB="$database" CHECK_MODE=$mode CHECK_CORNER=$corner \
                $OPENROAD -no_init -exit -threads "$THREADS" scripts/check_clocks.tcl 2>&1 | grep '^clocks:'
            result=${PIPESTATUS[0]}
            if [ "$result" -ne 0 ]; then
                status=1
            fi
        done
    done
done
if [ $status -ne 0 ]; then
    echo "clocks: FAIL"
else
    echo "clocks: all sessions pass"
fi
exit $status
