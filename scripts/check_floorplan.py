#!/usr/bin/env python3
"""Holds the tcc floorplan, pins, grid layers and scan chains to the plan's targets."""
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

PLATFORM = "/opt/orfs/flow/platforms/sky130hd"
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"

# Figures from the plan, as the floorplan document gives them
UTILIZATION = (45.0, 3.0)
ASPECT = (1.5, 0.01)
EDGE_CHANNEL = (40.0, 5.0)
WEST_CHANNEL = (40.0, 5.0)
MIN_CHANNEL = 60.0
HALO = 10.0
SCAN_CHAINS = 8
BAND_DENSITY = 65.0

DUMP = r"""
set out [open $::env(CHECK_JSON) w]
proc q {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }
proc box {b} { return "\[[$b xMin], [$b yMin], [$b xMax], [$b yMax]\]" }
if {$::env(CHECK_DEF) ne ""} {
    read_lef $::env(CHECK_PLATFORM)/lef/sky130_fd_sc_hd.tlef
    read_lef $::env(CHECK_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
    read_lef $::env(CHECK_SRAM_LEF)
    read_def $::env(CHECK_DEF)
} else {
    read_db $::env(CHECK_ODB)
}
set block [ord::get_db_block]
puts $out "{\"dbu\": [$block getDbUnitsPerMicron], \"grid\": [[ord::get_db_tech] getManufacturingGrid],"
puts $out "\"die\": [box [$block getDieArea]], \"core\": [box [$block getCoreArea]],"

set rows {}
foreach row [$block getRows] { lappend rows [box [$row getBBox]] }
puts $out "\"rows\": \[[join $rows ,]\],"

set blockages {}
foreach blockage [$block getBlockages] {
    lappend blockages "{\"box\": [box [$blockage getBBox]], \"soft\": [$blockage isSoft]}"
}
puts $out "\"blockages\": \[[join $blockages ,]\],"

proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return none }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} {
            foreach port [$net getBTerms] { return [$port getName] }
            return none
        }
        set inst [$driver getInst]
        if {[$inst getName] eq "u_hclk_mux/u_cell"} { return fabric }
        set master [[$inst getMaster] getName]
        if {[regexp {__(sd)?lclkp} $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {__(clk)?(buf|inv)|__dlygate|__dlymetal} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return none
        }
        if {$iterm eq "NULL"} { return none }
    }
    return none
}

set insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind cell
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match *WELLTAP* [$master getType]] || [string match *tapvpwrvgnd* [$master getName]]} {
        set kind tap
    } elseif {[$master isFiller] || [string match *__fill_* [$master getName]] || [string match *__decap_* [$master getName]]} {
        set kind fill
    }
    set fields [list "\"name\": [q [$inst getName]]" "\"master\": [q [$master getName]]" "\"kind\": [q $kind]" \
        "\"box\": [box [$inst getBBox]]" "\"orient\": [q [$inst getOrient]]" "\"status\": [q [$inst getPlacementStatus]]" \
        "\"area\": [expr {[$master getWidth] * [$master getHeight]}]"]
    if {[$master findMTerm SCD] ne "NULL"} {
        set scan_data [[$inst findITerm SCD] getNet]
        set output [[$inst findITerm Q] getNet]
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL"} { set clock [$inst findITerm CLK_N] }
        lappend fields "\"scd\": [q [expr {$scan_data eq "NULL" ? "" : [$scan_data getName]}]]"
        lappend fields "\"q\": [q [expr {$output eq "NULL" ? "" : [$output getName]}]]"
        lappend fields "\"clock\": [q [clock_source $clock]]"
    }
    lappend insts "{[join $fields ,]}"
}
puts $out "\"insts\": \[[join $insts ,\n]\],"

set ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] { lappend shapes [box $shape] }
    }
    lappend ports "{\"name\": [q [$bterm getName]], \"net\": [q [expr {$net eq "NULL" ? "" : [$net getName]}]], \"shapes\": \[[join $shapes ,]\]}"
}
puts $out "\"ports\": \[[join $ports ,\n]\],"

# Supply wires longer than 10 um, by layer: rails and straps, not via pads
set layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            if {max([$wire getDX], [$wire getDY]) < 10 * [$block getDbUnitsPerMicron]} continue
            dict set layers [[$wire getTechLayer] getName] 1
        }
    }
}
puts $out "\"supply_layers\": \[[join [lmap layer [dict keys $layers] {q $layer}] ,]\],"

# Buffers and inverters, input net to output net, for tracing chains
set buffers {}
foreach inst [$block getInsts] {
    if {![regexp {__(clk)?(buf|inv)_|__dlygate|__dlymetal|__clkdlybuf} [[$inst getMaster] getName]]} continue
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} continue
        if {[$iterm isOutputSignal]} { set output [[$iterm getNet] getName] } elseif {[$iterm isInputSignal]} { set input [[$iterm getNet] getName] }
    }
    if {$input ne "" && $output ne ""} { lappend buffers "\[[q $input], [q $output]\]" }
}
puts $out "\"buffers\": \[[join $buffers ,]\]}"
close $out
"""


class Checker:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name:<22} {detail}")
        if not ok:
            self.failures += 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def dump(database, definition, sram_lef):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        output = os.path.join(folder, "dump.json")
        with open(script, "w") as handle:
            handle.write(DUMP)
        env = dict(os.environ, CHECK_JSON=output, CHECK_ODB=database or "", CHECK_DEF=definition or "",
                   CHECK_PLATFORM=PLATFORM, CHECK_SRAM_LEF=sram_lef)
        run = subprocess.run(["openroad", "-no_init", "-exit", script], env=env,
                             capture_output=True, text=True, timeout=900)
        if run.returncode != 0 or not os.path.exists(output):
            sys.stderr.write(run.stdout[-3000:] + run.stderr[-3000:])
            raise RuntimeError(f"openroad could not read {database or definition}")
        with open(output) as handle:
            return json.load(handle)


def microns(value, data):
    return value / data["dbu"]


def check_outline(check, data, floorplan):
    core = [microns(v, data) for v in data["core"]]
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height if height > 0 else 0.0
    check.item("aspect", abs(aspect - ASPECT[0]) <= ASPECT[1],
               f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f} (target {ASPECT[0]} +/- {ASPECT[1]})")

    if floorplan is None:
        check.item("utilization", False, "no floorplan-stage database to measure")
        return
    fcore = [microns(v, floorplan) for v in floorplan["core"]]
    core_area = (fcore[2] - fcore[0]) * (fcore[3] - fcore[1])
    dbu2 = floorplan["dbu"] ** 2
    macro_area = sum(i["area"] for i in floorplan["insts"] if i["kind"] == "macro") / dbu2
    cell_area = sum(i["area"] for i in floorplan["insts"] if i["kind"] == "cell") / dbu2
    free = core_area - macro_area
    value = 100.0 * cell_area / free if free > 0 else 0.0
    check.item("utilization", abs(value - UTILIZATION[0]) <= UTILIZATION[1],
               f"{value:.1f}% = standard cells {cell_area:.0f} um2 (taps excluded, floorplan stage) / "
               f"core less macros {free:.0f} um2 (target {UTILIZATION[0]} +/- {UTILIZATION[1]})")


def check_macros(check, data):
    core = [microns(v, data) for v in data["core"]]
    macros = {i["name"]: i for i in data["insts"] if i["kind"] == "macro"}
    expected = [f"u_lane{lane}/u_{role}_ram/u_macro" for lane in (0, 1) for role in ("cal", "bank0", "bank1")]
    missing = [name for name in expected if name not in macros]
    check.item("macro_instances", not missing and len(macros) == 6,
               f"{len(macros)} macros" + (f", missing {', '.join(missing)}" if missing else ""))
    if missing:
        return
    boxes = {name: [microns(v, data) for v in macros[name]["box"]] for name in expected}
    grid = data["grid"]

    for lane, orient, edge in ((0, "R0", "north"), (1, "MX", "south")):
        names = [f"u_lane{lane}/u_{role}_ram/u_macro" for role in ("cal", "bank0", "bank1")]
        row = [boxes[name] for name in names]
        orients = [macros[name]["orient"] for name in names]
        check.item(f"orientation_lane{lane}", all(o == orient for o in orients),
                   f"{edge} row {', '.join(orients)} (expected {orient})")
        if edge == "north":
            gaps = [core[3] - box[3] for box in row]
        else:
            gaps = [box[1] - core[1] for box in row]
        check.item(f"row_lane{lane}", all(abs(g - EDGE_CHANNEL[0]) <= EDGE_CHANNEL[1] for g in gaps),
                   f"{edge} edge channel {min(gaps):.2f} to {max(gaps):.2f} um (target {EDGE_CHANNEL[0]} +/- {EDGE_CHANNEL[1]})")
        ordered = all(row[k][0] < row[k + 1][0] for k in range(2))
        channels = [row[k + 1][0] - row[k][2] for k in range(2)]
        check.item(f"order_lane{lane}", ordered, "cal, bank0, bank1 from west to east" if ordered else "order differs")
        check.item(f"channels_lane{lane}", min(channels) >= MIN_CHANNEL,
                   f"vertical channels {', '.join(f'{c:.2f}' for c in channels)} um (at least {MIN_CHANNEL})")
        west = row[0][0] - core[0]
        check.item(f"west_channel_lane{lane}", abs(west - WEST_CHANNEL[0]) <= WEST_CHANNEL[1],
                   f"{west:.2f} um (target {WEST_CHANNEL[0]} +/- {WEST_CHANNEL[1]})")

    band = min(boxes[f"u_lane0/u_{r}_ram/u_macro"][1] for r in ("cal", "bank0", "bank1")) - \
        max(boxes[f"u_lane1/u_{r}_ram/u_macro"][3] for r in ("cal", "bank0", "bank1"))
    bay = core[2] - max(box[2] for box in boxes.values())
    check.item("band_and_bay", band > 250 and bay > 150, f"central band {band:.2f} um, east bay {bay:.2f} um")

    outside = [n for n, b in boxes.items() if b[0] < core[0] or b[1] < core[1] or b[2] > core[2] or b[3] > core[3]]
    check.item("macros_inside_core", not outside, ", ".join(outside) or "all six")
    off_grid = [n for n in expected if any(v % grid for v in macros[n]["box"][:2])]
    check.item("macros_on_grid", not off_grid, ", ".join(off_grid) or f"origins on the {grid / data['dbu']} um grid")
    unfixed = [n for n in expected if macros[n]["status"] not in ("FIRM", "LOCKED")]
    check.item("macros_fixed", not unfixed, ", ".join(unfixed) or "all fixed")

    halo = HALO - 0.5
    intruding_rows = 0
    for row in data["rows"]:
        r = [microns(v, data) for v in row]
        for b in boxes.values():
            if r[0] < b[2] + halo and r[2] > b[0] - halo and r[1] < b[3] + halo and r[3] > b[1] - halo:
                intruding_rows += 1
    intruding_cells = []
    for inst in data["insts"]:
        if inst["kind"] in ("macro",) or inst["status"] in ("NONE", "UNPLACED"):
            continue
        c = [microns(v, data) for v in inst["box"]]
        for b in boxes.values():
            if c[0] < b[2] + halo and c[2] > b[0] - halo and c[1] < b[3] + halo and c[3] > b[1] - halo:
                intruding_cells.append(inst["name"])
    # Global placement is not legal yet, so only the rows are judged there.
    if data.get("legal", True):
        check.item("halo_keepout", intruding_rows == 0 and not intruding_cells,
                   f"{intruding_rows} rows and {len(intruding_cells)} cells within {HALO} um of a macro")
    else:
        check.item("halo_keepout", intruding_rows == 0,
                   f"{intruding_rows} rows within {HALO} um of a macro; cells are judged after legalization, "
                   f"not at global placement ({len(intruding_cells)} there now)")

    # Channels and edge strips kept free of logic by soft blockages
    soft = [[microns(v, data) for v in b["box"]] for b in data.get("blockages", []) if b["soft"]]
    def covered(x, y):
        return any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in soft)
    missing = []
    for lane in (0, 1):
        row = [boxes[f"u_lane{lane}/u_{role}_ram/u_macro"] for role in ("cal", "bank0", "bank1")]
        middle = (row[0][1] + row[0][3]) / 2
        edges = [core[0]] + [x for b in row for x in (b[0], b[2])]
        for k in range(3):
            if not covered((edges[2 * k] + edges[2 * k + 1]) / 2, middle):
                missing.append(f"channel west of {('cal', 'bank0', 'bank1')[k]} in lane {lane}")
        strip_y = (row[0][3] + core[3]) / 2 if lane == 0 else (core[1] + row[0][1]) / 2
        for k, b in enumerate(row):
            if not covered((b[0] + b[2]) / 2, strip_y):
                missing.append(f"edge strip of {('cal', 'bank0', 'bank1')[k]} in lane {lane}")
    check.item("channel_blockages", not missing,
               ", ".join(missing) or f"{len(soft)} soft blockages over the channels and edge strips")

    # Density of the central band and the east bay, with every placed cell
    placed = [i for i in data["insts"] if i["kind"] in ("cell", "tap") and i["status"] not in ("NONE", "UNPLACED")]
    if any(i["kind"] == "cell" and i["status"] == "PLACED" for i in placed):
        bay_west = max(b[2] for b in boxes.values()) + HALO
        south_top = max(boxes[f"u_lane1/u_{r}_ram/u_macro"][3] for r in ("cal", "bank0", "bank1")) + HALO
        north_bottom = min(boxes[f"u_lane0/u_{r}_ram/u_macro"][1] for r in ("cal", "bank0", "bank1")) - HALO
        regions = {"band": [core[0], south_top, bay_west - HALO, north_bottom], "bay": [bay_west, core[1], core[2], core[3]]}
        used = dict.fromkeys(regions, 0.0)
        for inst in placed:
            c = [microns(v, data) for v in inst["box"]]
            x, y = (c[0] + c[2]) / 2, (c[1] + c[3]) / 2
            for name, r in regions.items():
                if r[0] <= x < r[2] and r[1] <= y < r[3]:
                    used[name] += (c[2] - c[0]) * (c[3] - c[1])
        density = {name: 100.0 * used[name] / ((r[2] - r[0]) * (r[3] - r[1])) for name, r in regions.items()}
        check.item("band_density", density["band"] <= BAND_DENSITY,
                   f"central band {density['band']:.1f}% (at most {BAND_DENSITY}), east bay {density['bay']:.1f}%, cells and taps")


def port_side(shapes, die):
    x = (shapes[0][0] + shapes[0][2]) / 2
    y = (shapes[0][1] + shapes[0][3]) / 2
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get), x, y


def check_pins(check, data):
    die = [microns(v, data) for v in data["die"]]
    middle = (die[1] + die[3]) / 2
    macros = [[microns(v, data) for v in i["box"]] for i in data["insts"] if i["kind"] == "macro"]
    bay_west = max((b[2] for b in macros), default=die[2])
    rules = [
        (r"core_clk|core_rst_n", "west", lambda x, y: abs(y - middle) <= 0.05 * (die[3] - die[1]), "west, middle"),
        (r"hit0_.*", "west", lambda x, y: y > middle, "west, north half"),
        (r"hit1_.*", "west", lambda x, y: y < middle, "west, south half"),
        (r"cluster_.*", "east", lambda x, y: True, "east"),
        (r"ahb_.*|hclk|hresetn|scan_.*|test_mode", "south", lambda x, y: x >= bay_west, "south, east end"),
    ]
    unplaced = [p["name"] for p in data["ports"] if not p["shapes"]]
    if unplaced:
        check.item("pins_placed", False, f"{len(unplaced)} ports have no pin shape yet (first {unplaced[0]})")
        return
    for pattern, side, where, label in rules:
        ports = [p for p in data["ports"] if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", p["name"]))]
        wrong = []
        for port in ports:
            shapes = [[microns(v, data) for v in s] for s in port["shapes"]]
            found, x, y = port_side(shapes, die)
            if found != side or not where(x, y):
                wrong.append(f"{port['name']} ({found}, {x:.1f}, {y:.1f})")
        check.item(f"pins {label}", ports and not wrong,
                   f"{len(ports)} ports" + (f", {len(wrong)} misplaced: {', '.join(wrong[:4])}" if wrong else ""))


def check_layers(check, data, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER")
    check.item("signal_layers", top == "met4" and bottom == "met1", f"MIN/MAX_ROUTING_LAYER {bottom} to {top}")
    layers = set(data["supply_layers"])
    check.item("supply_layers", layers and layers <= {"met1", "met4", "met5"} and {"met4", "met5"} <= layers,
               f"supply rails and straps on {', '.join(sorted(layers)) or 'no layer'} (expected met1 rails, met4 and met5 straps)")


def check_scan(check, data, settings):
    chains_setting = settings.get("TCC_SCAN_CHAINS", "")
    hooks = settings.get("POST_FLOORPLAN_TCL", "") + " " + settings.get("POST_GLOBAL_PLACE_SKIP_IO_TCL", "")
    configured = chains_setting == str(SCAN_CHAINS) and "scan_replace.tcl" in hooks and "scan_stitch.tcl" in hooks
    flops = {i["name"]: i for i in data["insts"] if "scd" in i}
    stitched = [f for f in flops.values() if f["scd"]]
    if not stitched:
        check.item("scan_settings", configured,
                   f"chains not yet stitched; settings ask for {chains_setting or 'no'} chains"
                   + ("" if configured else ", or lack the scan hooks"))
        if not flops:
            check.item("scan_flops", False, "no scan flip-flops in the database")
        return
    check.item("scan_settings", configured, f"TCC_SCAN_CHAINS {chains_setting}, hooks present: {configured}")

    by_input = {}
    for flop in flops.values():
        by_input.setdefault(flop["scd"], []).append(flop)
    ports = {p["name"]: p["net"] for p in data["ports"]}
    outputs = {}
    for name, net in ports.items():
        if name.startswith("scan_out["):
            outputs.setdefault(net, []).append(name)
    driven = {}
    for source, target in data["buffers"]:
        driven.setdefault(source, []).append(target)

    def reach(net):
        # nets reached from net through buffers, which placement adds on long links
        found, stack = [], [net]
        while stack:
            current = stack.pop()
            if current in found:
                continue
            found.append(current)
            stack.extend(driven.get(current, []))
        return found

    seen = set()
    chains = 0
    problems = []
    for index in range(SCAN_CHAINS):
        net = ports.get(f"scan_in[{index}]", "")
        members = []
        while net and len(members) <= len(flops):
            nets = reach(net)
            following = [f for n in nets for f in by_input.get(n, [])]
            if any(n in outputs for n in nets) and not following:
                break
            if len(following) != 1:
                if following or not members:
                    problems.append(f"chain {index}: net {net} leads to {len(following)} scan inputs")
                break
            flop = following[0]
            members.append(flop)
            net = flop["q"]
        if not members:
            problems.append(f"chain {index}: scan_in[{index}] reaches no flop")
            continue
        chains += 1
        seen.update(f["name"] for f in members)
        if not any(n in outputs for n in reach(members[-1]["q"])):
            problems.append(f"chain {index}: ends on {members[-1]['name']} without a scan_out port")
        domains = {f["clock"] for f in members}
        if len(domains) != 1 or domains & {"none"}:
            problems.append(f"chain {index}: clock domains {', '.join(sorted(domains))}")
        if "first_stage_q" in members[-1]["name"]:
            problems.append(f"chain {index}: ends on a synchronizer first stage {members[-1]['name']}")
        print(f"     chain {index}: {len(members)} flops, clock {', '.join(sorted(domains))}, last {members[-1]['name']}")
    left = len(flops) - len(seen)
    check.item("scan_chains", chains == SCAN_CHAINS and not problems and left == 0,
               f"{chains} chains, {left} scan flops outside them" + (f"; {'; '.join(problems[:4])}" if problems else ""))


def latest(results, names):
    for name in names:
        path = os.path.join(results, name)
        if os.path.exists(path):
            return path
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--results", help="ORFS results folder of the run")
    parser.add_argument("--odb", help="database to check instead of the latest placed one, e.g. 6_final.odb")
    parser.add_argument("--selftest", help="folder with a bad DEF fragment and settings; the check must fail on it")
    args = parser.parse_args()

    check = Checker()
    sram_lef = os.path.join(args.root, "build", "kit", "sky130", f"{SRAM}.lef")
    try:
        if args.selftest:
            settings = read_settings(os.path.join(args.selftest, "config.mk"))
            data = dump(None, os.path.join(args.selftest, "floorplan.def"), sram_lef)
            floorplan = data
            print(f"checking {args.selftest} (expected to fail)")
        else:
            settings = read_settings(os.path.join(args.root, "flow", "sky130", "config.mk"))
            placed = args.odb or latest(args.results, ["3_place.odb", "3_5_place_dp.odb", "3_4_place_resized.odb", "3_3_place_gp.odb"])
            first = latest(args.results, ["2_floorplan.odb"])
            if placed is None:
                check.item("database", False, f"no placed database in {args.results}")
                return 1
            print(f"checking {placed}, utilization from {first}")
            data = dump(placed, None, sram_lef)
            data["legal"] = not placed.endswith("3_3_place_gp.odb")
            floorplan = dump(first, None, sram_lef) if first else None
        check_outline(check, data, floorplan)
        check_macros(check, data)
        check_pins(check, data)
        check_layers(check, data, settings)
        check_scan(check, data, settings)
    except (OSError, RuntimeError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        check.item("check_ran", False, str(error))
    print(f"{check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
