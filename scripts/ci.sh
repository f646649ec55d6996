#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# Run one check in the background, its log in the CI folder
start_check() {
    local name=$1
    shift
    echo "ci: start $name"
    ( "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.rc" ) &
}

# Read one check's verdict and print its last lines
finish_check() {
    local name=$1
    local rc
    rc=$(cat "$out/$name.rc" 2>/dev/null || echo missing)
    if [ "$rc" = "0" ]; then
        echo "ci: pass $name"
        passed=$((passed + 1))
    else
        echo "ci: FAIL $name (exit $rc)"
        failed=$((failed + 1))
    fi
    tail -n 12 "$out/$name.log" | sed "s/^/  $name| /"
}

# Bench, coverage and mutants of both levels
start_check lane_function signoff run signoff/cpd_lane.toml -j 4 --only lock,design,bench,coverage,mutants --out "$out/so_lane_function"
start_check top_function signoff run signoff/mccall_cpd.toml -j 6 --only lock,design,bench,coverage,mutants --out "$out/so_top_function"

# Lane through global placement, its early sign-off and the floorplan targets
lane_flow() {
    make lane-place || return 1
    signoff run signoff/cpd_lane.toml --early build/cpd_lane/4_place.odb --out "$out/so_lane_early" || return 1
    CHECK_STAGE=place CHECK_DB=build/cpd_lane/4_place.odb openroad -no_init -exit scripts/check_floorplan.tcl || return 1
    CHECK_DB=build/cpd_lane/4_place.odb openroad -no_init -exit scripts/check_slvt.tcl || return 1
}
start_check lane_flow lane_flow

# Top synthesis and its early sign-off on the netlist
top_early() {
    make top-synth || return 1
    signoff run signoff/mccall_cpd.toml --early build/mccall_cpd/1_synth.v --out "$out/so_top_early" || return 1
}
start_check top_early top_early

# Four-state power-up run of the top
start_check four_state scripts/four_state.sh

wait
for name in lane_function top_function lane_flow top_early four_state; do
    finish_check "$name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
