#!/usr/bin/env python3
"""Port check of the IHP SG13G2 reference: setup slack at slow_1p08V_125C before layout, and cell counts beside sky130's."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time
from collections import Counter

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CORNER = "slow_1p08V_125C"
LIBERTY = [
    f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_{CORNER}.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_{CORNER}.lib",
]
MODES = {"func": "flow/ihp/tcc_ihp.sdc", "shift": "flow/ihp/tcc_ihp_shift.sdc"}
CLOCKS = {"func": ["core_clk", "hclk"], "shift": ["core_clk"]}
SKY130_STAT = "build/tcc/reports/sky130hd/tcc/base/synth_stat.txt"
WRAPPERS = ["tcc_clock_gate", "tcc_clock_mux", "tcc_sram_256x32", "tcc_sync"]

# macro, buffer and tie cells of each kit
IHP_CELLS = (r"RM_IHPSG13_", r"sg13g2_buf_", r"sg13g2_tie(hi|lo)$")
SKY130_CELLS = (r"sky130_sram_", r"sky130_fd_sc_hd__(clk)?buf_", r"sky130_fd_sc_hd__conb_")

# The worst path end of each capture clock and check role, one line each.
STA_TEMPLATE = """\
foreach liberty {{{liberty}}} {{
    read_liberty $liberty
}}
read_verilog {netlist}
link_design tcc
read_sdc {sdc}
{cut}
{dump}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {{
    set clock [$path target_clk]
    set key "[expr {{$clock eq "NULL" ? "unclocked" : [get_name $clock]}}]\\t[$path check_role]"
    set slack [get_property $path slack]
    if {{![info exists worst($key)] || $slack < [lindex $worst($key) 0]}} {{
        set worst($key) [list $slack [get_full_name [$path pin]]]
    }}
}}
foreach key [lsort [array names worst]] {{
    puts "WORST\\t$key\\t[lindex $worst($key) 0]\\t[lindex $worst($key) 1]"
}}
puts "TIMED"
"""

DUMP_TEMPLATE = """\
set cells [open {cells_file} w]
foreach instance [get_cells -hierarchical *] {{
    if {{[get_property $instance is_hierarchical]}} continue
    puts $cells "[get_full_name $instance] [get_property $instance ref_name]"
}}
close $cells"""


class Check:
    def __init__(self):
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        print(f"FAIL {text}")


def classify(cell, patterns):
    macro, buffer, tie = patterns
    if re.match(macro, cell):
        return "macro"
    if re.match(buffer, cell):
        return "buffer"
    if re.match(tie, cell):
        return "tie"
    return "logic"


def run_sta(mode, netlist, cut_period, out, timeout, check):
    script = os.path.join(out, f"{mode}.tcl")
    log = os.path.join(out, f"{mode}.log")
    cells_file = os.path.join(out, "cells.txt") if mode == "func" else None
    cut = ""
    if cut_period is not None and mode == "func":
        # Redefining the clock keeps the port delays that the SDC set on it.
        cut = f"create_clock -name core_clk -period {cut_period} [get_ports core_clk]"
    with open(script, "w") as handle:
        handle.write(STA_TEMPLATE.format(
            liberty=" ".join(LIBERTY),
            netlist=os.path.abspath(netlist),
            sdc=os.path.abspath(MODES[mode]),
            cut=cut,
            dump=DUMP_TEMPLATE.format(cells_file=cells_file) if cells_file else "",
        ))

    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script],
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        check.fail(f"{mode}: sta ran past {timeout} s")
        return None
    except OSError as error:
        check.fail(f"{mode}: sta did not start ({error})")
        return None
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)

    lines = (result.stdout + result.stderr).splitlines()
    problems = [line for line in lines
                if line.startswith("Error") or re.search(r"Warning.*(not found|unknown|no match)", line)]
    for line in problems:
        check.fail(f"{mode}: sta says: {line.strip()}")
    if result.returncode != 0 or "TIMED" not in lines:
        check.fail(f"{mode}: sta stopped before the report (exit {result.returncode}, see {log})")
        return None

    ends = []
    for line in lines:
        fields = line.split("\t")
        if fields[0] != "WORST":
            continue
        if len(fields) != 5:
            check.fail(f"{mode}: unparsed sta line: {line}")
            continue
        clock, role, slack, endpoint = fields[1:]
        ends.append((clock, role, float(slack), endpoint))
    return ends, cells_file


def unit_of(instance):
    head = instance.split("/")[0]
    return head if "/" in instance and head.startswith("u_") else "(top level)"


def ihp_counts(cells_file, check):
    units = {}
    total = Counter()
    try:
        with open(cells_file) as handle:
            rows = [line.split() for line in handle if line.strip()]
    except OSError as error:
        check.fail(f"cell list not written ({error})")
        return None, None
    for row in rows:
        if len(row) != 2:
            check.fail(f"unparsed cell line: {' '.join(row)}")
            continue
        instance, cell = row
        kind = classify(cell, IHP_CELLS)
        units.setdefault(unit_of(instance), Counter())[kind] += 1
        total[kind] += 1
    if not rows:
        check.fail("the netlist has no cells")
    return total, units


def sky130_counts(path, check):
    if not path or not os.path.exists(path):
        check.fail(f"sky130 synthesis not built (no {path})")
        return None, {}
    with open(path) as handle:
        lines = handle.read().splitlines()

    # The last cell list in a Yosys stat report is the whole design's, in the
    # hierarchy section when synthesis kept the hierarchy. Instances of
    # submodules follow it.
    starts = [index for index, line in enumerate(lines) if re.match(r"\s+\d+\s+\S+\s+cells$", line)]
    if not starts:
        check.fail(f"no cell count in {path}")
        return None, {}
    total = Counter()
    for line in lines[starts[-1] + 1:]:
        found = re.match(r"\s+(\d+)\s+(\S+)\s+(\S+)$", line)
        if not found:
            break
        count, area, cell = found.groups()
        if cell == "submodules":
            break
        total[classify(cell, SKY130_CELLS)] += int(count)
    if not total:
        check.fail(f"no cell types listed in {path}")
        return None, {}

    # Each line of the hierarchy section counts one instance's own cells, as
    # MODULE$tcc.PATH, so a unit sums the paths that begin with its name.
    units = Counter()
    hierarchy = [index for index, line in enumerate(lines) if line.startswith("=== design hierarchy ===")]
    for line in lines[hierarchy[0]:starts[-1]] if hierarchy else []:
        found = re.match(r"\s+(\d+)\s+\S+\s+\S+\$tcc\.(u_\w+)", line)
        if found:
            units[found.group(2)] += int(found.group(1))
    return total, units


def wrapper_ports(folder, out, check):
    files = [os.path.join(folder, f"{name}.sv") for name in WRAPPERS]
    missing = [name for name in files if not os.path.exists(name)]
    if missing:
        check.fail(f"wrapper missing: {', '.join(missing)}")
        return None
    target = os.path.join(out, os.path.basename(os.path.normpath(folder)) + "_wrappers.json")
    result = subprocess.run(["yosys", "-q", "-p", f"read_verilog -sv -lib {' '.join(files)}; write_json {target}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        check.fail(f"yosys could not read the wrappers in {folder}: {result.stderr.strip()[:200]}")
        return None
    with open(target) as handle:
        modules = json.load(handle)["modules"]
    return {name: ([(port, body["direction"], len(body["bits"])) for port, body in module["ports"].items()],
                   module.get("parameter_default_values", {}))
            for name, module in modules.items()}


def expand(patterns):
    names = []
    for pattern in patterns:
        for name in sorted(glob.glob(pattern)) or [pattern]:
            if name not in names:
                names.append(name)
    return names


def same_design(sky130_design, check):
    # Both kits' design files must give the same common sources, every file
    # under rtl/ among them, and the same bench.
    designs = {}
    for kit, path in (("ihp", "designs/tcc_ihp.json"), ("sky130", sky130_design)):
        try:
            with open(path) as handle:
                designs[kit] = json.load(handle)
        except (OSError, ValueError) as error:
            check.fail(f"cannot read {path} ({error})")
            return
    on_disk = {kit: set(glob.glob(f"rtl/{kit}/*.sv")) for kit in designs}
    on_disk["common"] = set(glob.glob("rtl/*.sv"))
    for kit, design in designs.items():
        files = expand(design["files"])
        common = {name for name in files if not name.startswith(("rtl/ihp/", "rtl/sky130/"))}
        wrappers = {name for name in files if name.startswith(f"rtl/{kit}/")}
        if common != on_disk["common"]:
            check.fail(f"designs for {kit}: common sources are not exactly rtl/*.sv"
                       f" (missing {sorted(on_disk['common'] - common)}, extra {sorted(common - on_disk['common'])})")
        if wrappers != on_disk[kit]:
            check.fail(f"designs for {kit}: wrappers are not exactly rtl/{kit}/*.sv")
    if designs["ihp"]["bench"] != designs["sky130"]["bench"]:
        check.fail(f"bench differs between designs/tcc_ihp.json and {sky130_design}")
    print(f"\ndesigns: sources and bench compared between designs/tcc_ihp.json and {sky130_design}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="IHP synthesized netlist")
    parser.add_argument("--sky130-stat", default=SKY130_STAT, help="sky130 Yosys stat report")
    parser.add_argument("--sky130-design", default="designs/tcc.json", help="sky130 design file")
    parser.add_argument("--sky130-wrappers", default="rtl/sky130", help="folder of the sky130 wrappers")
    parser.add_argument("--core-period", type=float, help="time core_clk at this period in func mode")
    parser.add_argument("--out", default="build/ihp/port_check", help="folder for scripts and logs")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each sta run")
    args = parser.parse_args()

    check = Check()
    os.makedirs(args.out, exist_ok=True)
    print(f"IHP port check: {args.netlist} at {CORNER}, ideal clocks, no wire load")
    if not os.path.exists(args.netlist):
        check.fail(f"no netlist at {args.netlist}")
        return 1
    if args.core_period is not None:
        print(f"note: core_clk cut to {args.core_period} ns in func mode")

    # setup slack by mode and clock
    totals = units = None
    recovery = []
    print("\nmode   clock     setup slack (ns)  worst endpoint")
    for mode in MODES:
        timed = run_sta(mode, args.netlist, args.core_period, args.out, args.timeout, check)
        if timed is None:
            continue
        ends, cells_file = timed
        if cells_file:
            totals, units = ihp_counts(cells_file, check)
        for clock in CLOCKS[mode] + sorted({end[0] for end in ends} - set(CLOCKS[mode])):
            setup = [end for end in ends if end[0] == clock and end[1] != "recovery"]
            recovery += [(mode,) + end for end in ends if end[0] == clock and end[1] == "recovery"]
            if not setup:
                if clock in CLOCKS[mode]:
                    check.fail(f"{mode}: no setup path captured by {clock}")
                continue
            worst = min(setup, key=lambda end: end[2])
            print(f"{mode:6s} {clock:9s} {worst[2]:16.3f}  {worst[3]}")
            if worst[2] < 0:
                check.fail(f"negative setup slack on {clock} in {mode}: {worst[2]:.3f} ns at {worst[3]}")

    # Recovery is shown but not judged: each synchronized reset drives every
    # register of its domain through one unbuffered net until layout.
    if recovery:
        print("\nrecovery, not judged before the reset nets are buffered:")
        for mode, clock, role, slack, endpoint in recovery:
            print(f"{mode:6s} {clock:9s} {slack:16.3f}  {endpoint}")

    # Both kits' wrappers must declare the same ports and parameters, since
    # everything above them is common.
    ihp_wrappers = wrapper_ports("rtl/ihp", args.out, check)
    sky130_wrappers = wrapper_ports(args.sky130_wrappers, args.out, check)
    if ihp_wrappers and sky130_wrappers:
        for name in WRAPPERS:
            if ihp_wrappers.get(name) != sky130_wrappers.get(name):
                check.fail(f"{name} differs between rtl/ihp and {args.sky130_wrappers} in its ports or parameters")
        print(f"\nwrappers: {', '.join(WRAPPERS)} compared between rtl/ihp and {args.sky130_wrappers}")

    same_design(args.sky130_design, check)

    # cell counts
    sky130, sky130_units = sky130_counts(args.sky130_stat, check)
    if sky130 is not None:
        built = os.path.getmtime(args.sky130_stat)
        newer = [name for name in glob.glob("rtl/*.sv") if os.path.getmtime(name) > built]
        print(f"note: sky130 report of {time.strftime('%Y-%m-%d %H:%M', time.localtime(built))}"
              + (f", older than {len(newer)} files under rtl/" if newer else ""))
    if totals is not None:
        print(f"\n{'unit':20s}  cells    logic  buffers  ties  macros  sky130 cells")
        for unit in sorted(units, key=lambda name: (name == "(top level)", name)):
            count = units[unit]
            print(f"{unit:20s} {sum(count.values()):6d} {count['logic']:8d} {count['buffer']:8d}"
                  f" {count['tie']:5d} {count['macro']:7d} {sky130_units.get(unit, '-'):>13}")
        print(f"{'total':20s} {sum(totals.values()):6d} {totals['logic']:8d} {totals['buffer']:8d}"
              f" {totals['tie']:5d} {totals['macro']:7d} {sum(sky130.values()) if sky130 else '-':>13}")

    print(f"\n{'kit':20s}  cells    logic  (logic: all cells less buffers, ties and macros)")
    if totals is not None:
        print(f"{'ihp-sg13g2':20s} {sum(totals.values()):6d} {totals['logic']:8d}")
    if sky130 is not None:
        print(f"{'sky130hd':20s} {sum(sky130.values()):6d} {sky130['logic']:8d}  from {args.sky130_stat}")
    else:
        print(f"{'sky130hd':20s}    not built")

    if check.failures:
        print(f"\nIHP PORT CHECK FAIL ({len(check.failures)} failures)")
        return 1
    print("\nIHP PORT CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
