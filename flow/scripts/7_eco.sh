#!/usr/bin/env bash
# Engineering-change rounds on the routed database
set -euo pipefail

openroad_bin=${OPENROAD:-openroad}
rounds=${ECO_ROUNDS:-3}
build_dir=$BUILD_DIR
script=$(dirname "$0")/7_eco.tcl

session() {
    ECO_PHASE=$1 ECO_IN=$2 ECO_OUT=$3 ECO_ROUND=${round:-1} "$openroad_bin" -no_init -exit "$script"
    if [ ! -f "$build_dir/$3.status" ] || [ ! -f "$build_dir/$3.odb" ]; then
        echo "eco: session $1 wrote no result"
        exit 1
    fi
}

# Repair in each mode and corner, then route again, until a round finds nothing to repair.
# ECO_RESUME names a routed round's database to go on from, after a stop between sessions.
database=${ECO_RESUME:-7_route}
routed=$database
first_round=1
if [ -n "${ECO_RESUME:-}" ]; then
    first_round=$(( $(echo "$ECO_RESUME" | sed -n 's/^7_eco_r\([0-9]*\)_route$/\1/p') + 1 ))
    if [ "$first_round" -lt 2 ] || [ ! -f "$build_dir/$ECO_RESUME.odb" ]; then
        echo "eco: cannot resume from $ECO_RESUME"
        exit 1
    fi
    echo "eco: resuming from $ECO_RESUME"
fi
all_clean=0
for round in $(seq "$first_round" "$rounds"); do
    changed=0
    all_clean=1
    for phase in shift func hold; do
        session "$phase" "$database" "7_eco_r${round}_$phase"
        database=7_eco_r${round}_$phase
        read -r _ cells _ clean < "$build_dir/$database.status"
        echo "eco: round $round $phase changed $cells cells, clean before repair $clean"
        changed=$((changed + cells))
        if [ "$clean" != 1 ]; then
            all_clean=0
        fi
    done
    if [ "$changed" -eq 0 ]; then
        break
    fi
    all_clean=0
    session route "$database" "7_eco_r${round}_route"
    database=7_eco_r${round}_route
    routed=$database
    # Routing violations are reported, as the route stage reports them, and judged by sign-off
    read -r _ _ _ clean < "$build_dir/$database.status"
    if [ "$clean" != 1 ]; then
        echo "eco: round $round left routing violations"
    fi
done

# A round that changed nothing has checked the database in every session already. Otherwise check
# the last database on its extracted wires, without repairing.
failed=0
if [ "$all_clean" != 1 ]; then
    for phase in shift func hold; do
        ECO_CHECK=1 session "$phase" "$database" "7_eco_check_$phase"
        read -r _ _ _ clean < "$build_dir/7_eco_check_$phase.status"
        if [ "$clean" != 1 ]; then
            echo "eco: $phase check fails on the final wires"
            failed=1
        fi
    done
fi
# The result is the last routed database. A round that changed nothing leaves its sessions'
# copies of it, and the GDS streamed from such a copy lost 17 M2 shapes of the database (run L10,
# sign-off lvs).
cp "$build_dir/$routed.odb" "$build_dir/7_eco.odb"
echo "eco: wrote $build_dir/7_eco.odb from $routed"
exit $failed
