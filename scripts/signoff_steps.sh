#!/usr/bin/env bash
# Sign-off of the finished layout: the signoff command in both configurations
# and the project's own checks, one line per step in build/signoff/results.txt
set -u

cd "$(dirname "$0")/.."
out=build/signoff
mkdir -p "$out"
results="$out/results.txt"
: > "$results"

base=build/tcc/results/sky130hd/tcc/base
reports=build/tcc/reports/sky130hd/tcc/base

step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS $name $((SECONDS - started))s" >> "$results"
        return 0
    fi
    echo "FAIL $name $((SECONDS - started))s (see $out/$name.log)" >> "$results"
    tail -n 20 "$out/$name.log"
    return 1
}

# The verdict line of a signoff run; OPEN and PASS both count as a run that
# finished, and the verdict itself is copied into the results.
verdict() {
    local name=$1
    shift
    step "$name" signoff run "$@"
    echo "    $(tail -n 1 "$out/$name.log")" >> "$results"
}

# sky130 in every mode, then the checks that read its parasitics and its
# full-load power. SIGNOFF_ARGS may add --record.
sky130_group() {
    verdict signoff_tcc signoff/tcc.toml --out "$out/tcc" ${SIGNOFF_ARGS:-}
    step clock_tree make clock-check CLOCK_REQUIRE_SPEF=1 CLOCK_ODB="$base/6_final.odb" CLOCK_OUT="$out/clock_check" \
        CLOCK_SPEF_slow="$(ls "$out"/tcc/parasitics/ss_*.spef 2>/dev/null | head -n 1)" \
        CLOCK_SPEF_typ="$(ls "$out"/tcc/parasitics/tt_*.spef 2>/dev/null | head -n 1)" \
        CLOCK_SPEF_fast="$(ls "$out"/tcc/parasitics/ff_*.spef 2>/dev/null | head -n 1)"
    step idle_power make idle-power
    step sram_read make sram-read CLOCK_ODB="$base/6_final.odb" CLOCK_OUT="$out/clock_check" \
        SRAM_READ_SPEF="$(ls "$out"/tcc/parasitics/ss_*.spef 2>/dev/null | head -n 1)"
}

# The IHP reference, which is synthesized only and so is judged by the early
# run on its netlist, the checks on the final database and netlist, and the
# hand-off views
own_group() {
    step ihp_early make ihp-early
    step ihp_port_check make ihp-port-check
    step scan_shift make scan-shift ODB="$base/6_final.odb" SCAN_STITCH_REPORT="$reports/scan_chains.txt"
    step reset_x_netlist make reset-x-netlist NETLIST="$base/6_final.v"
    step check_floorplan make check-floorplan
    step views make views
}

sky130_group &
own_group &
wait

cat "$results"
passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "signoff steps: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
