#!/usr/bin/env python3
"""Die and core areas for tcc from the synthesized netlist, at the plan's utilization and aspect."""
import argparse
import math
import os
import re
import subprocess
import sys
import tempfile

UTILIZATION = 0.45
ASPECT = 1.5
SITE = (0.46, 2.72)
MARGIN = (22, 4)  # die to core, in sites and rows
MACRO = (479.78, 397.5)
# west channel, two channels between macros, smallest east bay
ROW_WIDTH = 40 + 3 * MACRO[0] + 2 * 61 + 150
# edge channels, both rows, smallest central band
COLUMN_HEIGHT = 2 * 40 + 2 * MACRO[1] + 280

# Cell area with every flop counted as its scan twin, as scan_replace.tcl will
# make it, and the SRAM area apart.
MEASURE = r"""
read_db $::env(SIZE_ODB)
set db [ord::get_db]
set cells 0
set flops 0
set macros 0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
        incr macros $area
        incr count
        continue
    }
    if {[regexp {^sky130_fd_sc_hd__(e?)(df[a-z]+)_([0-9]+)$} [$master getName] -> enable family drive]} {
        set twin [$db findMaster sky130_fd_sc_hd__s${enable}${family}_$drive]
        if {$twin eq "NULL"} { set twin [$db findMaster sky130_fd_sc_hd__s${enable}${family}_1] }
        if {$twin ne "NULL"} { set area [expr {[$twin getWidth] * [$twin getHeight]}] }
        incr flops
    }
    incr cells $area
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts "MEASURED [expr {$cells / double($dbu * $dbu)}] [expr {$macros / double($dbu * $dbu)}] $count $flops"
"""


def measure(odb):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "measure.tcl")
        with open(script, "w") as handle:
            handle.write(MEASURE)
        run = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True,
                             env=dict(os.environ, SIZE_ODB=odb), timeout=600)
    match = re.search(r"^MEASURED (\S+) (\S+) (\d+) (\d+)$", run.stdout, re.M)
    if run.returncode != 0 or not match:
        sys.stderr.write(run.stdout[-2000:] + run.stderr[-2000:])
        raise RuntimeError(f"could not measure {odb}")
    return float(match.group(1)), float(match.group(2)), int(match.group(3)), int(match.group(4))


def committed(config):
    values = {}
    with open(config) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(DIE_AREA|CORE_AREA)\s*=\s*(.*)$", line)
            if match:
                values[match.group(1)] = [float(v) for v in match.group(2).split()]
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--results", required=True, help="ORFS results folder holding 1_synth.odb")
    parser.add_argument("--tolerance", type=float, default=0.02, help="largest relative difference in core area")
    args = parser.parse_args()

    odb = os.path.join(args.results, "1_synth.odb")
    if not os.path.exists(odb):
        print(f"FAIL no synthesized database {odb}")
        return 1
    cells, macros, count, flops = measure(odb)
    core_area = macros + cells / UTILIZATION
    width = math.sqrt(ASPECT * core_area)
    sites = round(width / SITE[0])
    rows = round(width / ASPECT / SITE[1])
    core_width, core_height = sites * SITE[0], rows * SITE[1]
    left, bottom = MARGIN[0] * SITE[0], MARGIN[1] * SITE[1]
    core = [left, bottom, left + core_width, bottom + core_height]
    die = [0.0, 0.0, core[2] + left, core[3] + bottom]

    print(f"standard cells with scan flops: {cells:.0f} um2 ({flops} flops)")
    print(f"macros: {count} of {macros / max(count, 1):.0f} um2, {macros:.0f} um2")
    print(f"core at {UTILIZATION:.0%} of the free area: {core_area:.0f} um2, "
          f"{core_width:.2f} x {core_height:.2f} um, aspect {core_width / core_height:.3f}")
    print(f"export DIE_AREA = {' '.join(f'{v:.2f}' for v in die)}")
    print(f"export CORE_AREA = {' '.join(f'{v:.2f}' for v in core)}")

    fits = core_width >= ROW_WIDTH and core_height >= COLUMN_HEIGHT
    print(f"{'PASS' if fits else 'FAIL'} the macro rows need at least {ROW_WIDTH:.2f} x {COLUMN_HEIGHT:.2f} um")

    values = committed(os.path.join(args.root, "flow", "sky130", "config.mk"))
    if "CORE_AREA" not in values:
        print("FAIL config.mk has no CORE_AREA")
        return 1
    old = values["CORE_AREA"]
    old_area = (old[2] - old[0]) * (old[3] - old[1])
    difference = (old_area - core_width * core_height) / (core_width * core_height)
    ok = abs(difference) <= args.tolerance
    print(f"{'PASS' if ok else 'FAIL'} committed core {old[2] - old[0]:.2f} x {old[3] - old[1]:.2f} um "
          f"differs by {difference:+.1%} (tolerance {args.tolerance:.0%})")
    return 0 if ok and fits else 1


if __name__ == "__main__":
    sys.exit(main())
