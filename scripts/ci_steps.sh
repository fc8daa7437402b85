#!/usr/bin/env bash
# Runs the CI checks in four parallel groups and prints one line per step
set -u

cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"

results="$out/results.txt"
: > "$results"

step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS $name $((SECONDS - started))s" >> "$results"
        return 0
    fi
    echo "FAIL $name $((SECONDS - started))s (see $out/$name.log)" >> "$results"
    tail -n 30 "$out/$name.log"
    return 1
}

placed=build/tcc/results/sky130hd/tcc/base/3_3_place_gp.odb

# Function: lock, design, testbench and mutants, and beside them the
# testbench's line and branch coverage, which builds a bench of its own
function_group() {
    step bench signoff run signoff/tcc.toml --only lock,design,bench,mutants -j 4 --out "$out/signoff_function" &
    step coverage signoff run signoff/tcc.toml --only coverage -j 4 --out "$out/signoff_coverage" &
    wait
}

lane_hold_group() {
    step lane_hold_selftest make lane-hold-selftest
}

# sky130 flow through global placement, then the early sign-off and the floorplan check
# The checks here judge constraints, macros, supplies and the floorplan, none
# of which depends on timing-driven placement (23 minutes of global placement
# in run r8), so CI places without it.
layout_group() {
    step place make ci-place NUM_CORES=8 ORFS_ARGS="GPL_TIMING_DRIVEN=0" || return 1
    step early_tcc signoff run signoff/tcc.toml --early "$placed" --out "$out/signoff_early_tcc"
    step ci_place_selftest make ci-place-selftest NUM_CORES=8 ORFS_ARGS="GPL_TIMING_DRIVEN=0"
    step check_floorplan make check-floorplan
    step check_floorplan_selftest make check-floorplan-selftest
}

# IHP reference synthesis, its early sign-off and the port check
ihp_group() {
    step ihp_synth make ihp-synth || return 1
    step ihp_early make ihp-early
    step ihp_port_check make ihp-port-check
    step ihp_port_check_selftest make ihp-port-check-selftest
    step clock_check_selftest make clock-check-selftest
    step idle_power_selftest make idle-power-selftest
    step views_selftest make views-selftest
}

function_group &
lane_hold_group &
layout_group &
ihp_group &
wait

cat "$results"
passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
expected=15
if [ $((passed + failed)) -ne $expected ]; then
    echo "only $((passed + failed)) of $expected steps ran"
    failed=$((failed + expected - passed - failed))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
