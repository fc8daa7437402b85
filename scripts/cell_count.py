#!/usr/bin/env python3
"""Cell count by unit from the flow's hierarchical synthesis report (synth_stat.txt)."""

import argparse
import re
import sys

UNITS = [
    ("lane: input, time correction, fill and bank control",
     r"u_lane\d$|_ram$|u_input_buffer|u_time_correction|u_hit_fifo|u_histogram|u_bin_buffer|u_cal_access"),
    ("lane: region buffer pair and window", r"u_region_buffer|u_peak_search|u_region_unit$"),
    ("lane: peak list and peak slots", r"u_peak_list|u_peak_slots"),
    ("lane: cluster queue", r"u_cluster_fifo"),
    ("divider, sorter, arbiter, output", r"u_divider|u_sorter|u_arbiter"),
    ("AHB slave, bridge, registers, clock and reset control",
     r"u_ahb_slave|u_bridge|u_registers|u_clock_control|u_reset_control|_gate$|u_hclk_mux|^tcc$"),
]

SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"


def parse(path):
    sections = {}
    name = None
    with open(path) as report:
        for line in report:
            header = re.match(r"^=== (.+) ===", line)
            if header:
                # the closing summary is not a module
                name = None if " " in header.group(1) else header.group(1)
                continue
            if name is None:
                continue
            count = re.match(r"^\s+(\d+)\s+(\S+)\s+cells\s*$", line)
            if count and name not in sections:
                sections[name] = [int(count.group(1)), float(count.group(2)), 0]
                continue
            macro = re.match(r"^\s+(\d+)\s+\S+\s+" + SRAM + r"\s*$", line)
            if macro and name in sections:
                sections[name][2] += int(macro.group(1))
    if not sections:
        sys.exit(f"cell_count: no module sections in {path}")
    return sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    sections = parse(args.report)

    totals = {unit: [0, 0.0] for unit, _ in UNITS}
    macros = 0
    for name, (cells, area, sram) in sections.items():
        path = name.split("$", 1)[1] if "$" in name else name
        # the SRAMs are counted apart from the standard cells
        cells -= sram
        macros += sram
        unit = next((unit for unit, pattern in UNITS if re.search(pattern, path)), None)
        if unit is None:
            sys.exit(f"cell_count: {path} belongs to no unit")
        totals[unit][0] += cells
        totals[unit][1] += area

    print(f"cells by unit {args.label}".strip())
    for unit, _ in UNITS:
        print(f"{totals[unit][0]:8d}  {unit}")
    total = sum(cells for cells, _ in totals.values())
    print(f"{total:8d}  total standard cells ({macros} SRAM macros apart)")


if __name__ == "__main__":
    main()
