#!/usr/bin/env python3
"""Floorplan and scan check of the SAFT engine."""

import argparse
import os
import re
import sys
from pathlib import Path

# Targets of the specification
START_UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.01
WIDTH_TO_HEIGHT = 1.6
ASPECT_TOLERANCE = 0.02
ROUTING_LAYERS = ["met1", "met2", "met3", "met4", "met5"]
SHORT_ROW = 14.0
CLOCK_CORNER_REACH = 100.0
BANK_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
TABLE_MASTER = "sky130_sram_1kbyte_1rw1r_32x256_8"
SCAN_CHAINS = 16

# Edge of every port, by name
PIN_EDGES = [
    (r"clk_core", "south"),
    (r"ain_\w+(\[\d+\])?", "west"),
    (r"vox_\w+(\[\d+\])?", "east"),
    (r"reg_\w+(\[\d+\])?", "south"),
    (r"clk_reg|rst_core_n|rst_reg_n|test_mode|scan_en", "south"),
    (r"scan_(in|out)\[\d+\]", "south"),
    (r"VDD|VSS", "west or east"),
]

# DEF orientations of the banks: the first half mirrored (south row), the second half upright
SOUTH_ORIENTATION = "FS"
NORTH_ORIENTATION = "N"

failures = []


def fail(message):
    failures.append(message)
    print(f"  FAIL {message}", flush=True)


def note(message):
    print(f"  ok   {message}", flush=True)


def read_settings(paths):
    """Plain 'set name value' lines of the flow's settings, a later file over an earlier one."""
    settings = {}
    for path in paths:
        for line in path.read_text().splitlines():
            found = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
            if found:
                settings[found[1]] = found[2]
    return settings


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        found = re.match(r"^(\w+)\s+([-+0-9.eE]+)$", line)
        if not found:
            sys.exit(f"error: {path}:{number}: cannot read '{line}'")
        figures[found[1]] = float(found[2])
    return figures


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        sys.exit("error: no cell sizes in the LEF files")
    return sizes


def statements(text):
    """The '- ... ;' statements of a DEF section."""
    body = re.sub(r"\s+", " ", text).strip()
    items = [item.strip() for item in body.split(";") if item.strip()]
    for item in items:
        if not item.startswith("- "):
            sys.exit(f"error: cannot read DEF statement '{item[:80]}'")
    return items


def section(text, name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    return found[1] if found else None


def read_def(path):
    text = path.read_text()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        sys.exit(f"error: {path} has no UNITS or DIEAREA")
    scale = float(units[1])
    design["die"] = [int(value) / scale for value in die.groups()]

    # Rows give the core
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        sys.exit(f"error: {path} has no rows")
    row_height = 2.72
    left = min(int(x) for x, *_ in rows) / scale
    bottom = min(int(y) for _, y, *_ in rows) / scale
    right = max(int(x) + int(count) * int(step) for x, _, count, _, step, _ in rows) / scale
    top = max(int(y) for _, y, *_ in rows) / scale + row_height
    design["core"] = [left, bottom, right, top]

    # Components
    design["components"] = []
    body = section(text, "COMPONENTS")
    if body is None:
        sys.exit(f"error: {path} has no COMPONENTS")
    for item in statements(body):
        found = re.match(r"^- (\S+) (\S+)", item)
        if not found:
            sys.exit(f"error: cannot read component '{item[:80]}'")
        name, master = found.groups()
        where = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        design["components"].append({
            "name": name.replace("\\", ""), "master": master, "placed": where is not None,
            "x": int(where[1]) / scale if where else None, "y": int(where[2]) / scale if where else None,
            "orientation": where[3] if where else None})

    # Pins, with one or more ports each
    design["pins"] = []
    body = section(text, "PINS")
    if body is None:
        sys.exit(f"error: {path} has no PINS")
    for item in statements(body):
        name = item.split()[1].replace("\\", "")
        ports = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) "
                           r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        if not ports:
            fail(f"pin {name} is not placed")
            continue
        for layer, x0, y0, x1, y1, x, y, orientation in ports:
            design["pins"].append({"name": name, "layer": layer, "x": int(x) / scale, "y": int(y) / scale})

    # Placement blockages
    design["soft_blockages"] = []
    body = section(text, "BLOCKAGES")
    for item in statements(body) if body else []:
        found = re.match(r"^- PLACEMENT (\+ SOFT )?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$", item)
        if found and found[1]:
            design["soft_blockages"].append([int(value) / scale for value in found.groups()[1:]])

    # Layers named anywhere in the design
    design["layers"] = set(re.findall(r"\b(li1|met\d+|via\d*|mcon)\b", text))
    design["scan_chains"] = section(text, "SCANCHAINS")
    return design


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orientation"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_settings(settings):
    print("checking the flow's settings", flush=True)
    wanted = {"start_utilization": START_UTILIZATION, "width_to_height": WIDTH_TO_HEIGHT}
    for name, value in wanted.items():
        if name not in settings:
            fail(f"settings have no {name}")
        elif abs(float(settings[name]) - value) > 1e-9:
            fail(f"settings give {name} {settings[name]}, the target is {value}")
        else:
            note(f"{name} {settings[name]}")
    for name in ("signal_layers", "clock_layers"):
        found = re.match(r"^(\w+)-(\w+)$", settings.get(name, ""))
        if not found or found[1] not in ROUTING_LAYERS or found[2] not in ROUTING_LAYERS:
            fail(f"settings give {name} '{settings.get(name)}', outside met1 to met5")
        else:
            note(f"{name} {settings[name]}")
    if float(settings.get("macro_halo", 0)) <= 0:
        fail("settings give no macro halo")
    else:
        note(f"macro halo {settings['macro_halo']} um")


def check_outline(design, figures):
    print("checking the outline and the start utilization", flush=True)
    die, core = design["die"], design["core"]
    die_ratio = (die[2] - die[0]) / (die[3] - die[1])
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_ratio = core_width / core_height
    for what, ratio in (("die", die_ratio), ("core", core_ratio)):
        if abs(ratio - WIDTH_TO_HEIGHT) > ASPECT_TOLERANCE:
            fail(f"{what} width to height {ratio:.3f}, target {WIDTH_TO_HEIGHT} +- {ASPECT_TOLERANCE}")
        else:
            note(f"{what} width to height {ratio:.3f}")
    for name in ("cell_area_um2", "macro_area_um2"):
        if figures.get(name, 0.0) <= 0.0:
            fail(f"the floorplan figures have no {name}")
            return
    utilization = (figures["cell_area_um2"] + figures["macro_area_um2"]) / (core_width * core_height)
    if abs(utilization - START_UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"start utilization {100 * utilization:.2f}%, target {100 * START_UTILIZATION:.0f} +- "
             f"{100 * UTILIZATION_TOLERANCE:.0f} points")
    else:
        note(f"start utilization {100 * utilization:.2f}% (cells {figures['cell_area_um2']:.0f} um2, "
             f"macros {figures['macro_area_um2']:.0f} um2, core {core_width:.1f} x {core_height:.1f} um)")


def check_macros(design, sizes, halo, bank_count, table_count):
    print("checking macros, orientations and keep-outs", flush=True)
    core = design["core"]
    banks, tables = {}, {}
    for component in design["components"]:
        index = re.search(r"g_(bank|table)\[(\d+)\]", component["name"])
        if component["master"] == BANK_MASTER and index:
            banks[int(index[2])] = component
        elif component["master"] == TABLE_MASTER and index:
            tables[int(index[2])] = component
    if sorted(banks) != list(range(bank_count)) or sorted(tables) != list(range(table_count)):
        fail(f"found banks {sorted(banks)} and tables {sorted(tables)}, expected 0 to {bank_count - 1} "
             f"and 0 to {table_count - 1}")
        return
    columns = bank_count // 2
    macros = list(banks.values()) + list(tables.values())
    boxes = {}
    for macro in macros:
        if not macro["placed"]:
            fail(f"macro {macro['name']} is not placed")
            return
        boxes[macro["name"]] = macro_box(macro, sizes)

    # Orientation and rows
    for index, bank in sorted(banks.items()):
        wanted = SOUTH_ORIENTATION if index < columns else NORTH_ORIENTATION
        if bank["orientation"] != wanted:
            fail(f"bank {index} is {bank['orientation']}, expected {wanted}")
    south = [boxes[banks[index]["name"]] for index in range(columns)]
    north = [boxes[banks[index]["name"]] for index in range(columns, bank_count)]
    if max(box[3] for box in south) >= min(box[1] for box in north):
        fail(f"banks 0 to {columns - 1} do not lie south of banks {columns} to {bank_count - 1}")
    for row in (south, north):
        if any(row[index][0] >= row[index + 1][0] for index in range(columns - 1)):
            fail("the banks of a row are not in order from west to east")
    for index in range(table_count):
        box = boxes[tables[index]["name"]]
        if not (max(b[3] for b in south) < box[1] and box[3] < min(b[1] for b in north)):
            fail(f"table {index} is not in the center band")
    note(f"banks 0 to {columns - 1} {sorted({banks[i]['orientation'] for i in range(columns)})}, "
         f"banks {columns} to {bank_count - 1} {sorted({banks[i]['orientation'] for i in range(columns, bank_count)})}, "
         f"tables {' '.join(tables[i]['orientation'] for i in range(table_count))}")

    # Inside the core, on the grid, apart, and no short rows beside them
    for name, box in boxes.items():
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            fail(f"macro {name} leaves the core")
        if abs(((box[0] - core[0]) / 0.46) - round((box[0] - core[0]) / 0.46)) > 1e-6 or \
                abs(((box[1] - core[1]) / 2.72) - round((box[1] - core[1]) / 2.72)) > 1e-6:
            fail(f"macro {name} is off the placement grid")
        for gap in (box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]):
            if 0.5 <= gap < SHORT_ROW:
                fail(f"macro {name} leaves a strip of {gap:.2f} um to the core edge")
    names = list(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a, b = boxes[names[first]], boxes[names[second]]
            if overlaps(a, b):
                fail(f"macros {names[first]} and {names[second]} overlap")
    note(f"{len(boxes)} macros inside the core, on the grid and apart")

    # No cell inside a halo
    intruders = 0
    for component in design["components"]:
        if component["master"] in (BANK_MASTER, TABLE_MASTER) or not component["placed"]:
            continue
        width, height = sizes.get(component["master"], (0.0, 0.0))
        cell = [component["x"], component["y"], component["x"] + width, component["y"] + height]
        for name, box in boxes.items():
            keep_out = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
            if overlaps(cell, keep_out):
                intruders += 1
                if intruders <= 5:
                    fail(f"cell {component['name']} lies in the halo of {name}")
    if intruders:
        fail(f"{intruders} cells lie in macro halos")
    else:
        note(f"no cell within {halo} um of a macro")

    # Soft blockages in the bank gaps
    for row in (south, north):
        for index in range(columns - 1):
            gap = [row[index][2], row[index][1], row[index + 1][0], row[index][3]]
            if not any(overlaps(blockage, gap) for blockage in design["soft_blockages"]):
                fail(f"no soft blockage in the gap east of a bank at x {row[index][2]:.1f}")
    note(f"{len(design['soft_blockages'])} soft blockages in the bank gaps")


def check_pins(design):
    print("checking pin edges", flush=True)
    die = design["die"]
    tolerance = 2.0
    counts = {}
    for pin in design["pins"]:
        edges = set()
        if pin["x"] - die[0] <= tolerance:
            edges.add("west")
        if die[2] - pin["x"] <= tolerance:
            edges.add("east")
        if pin["y"] - die[1] <= tolerance:
            edges.add("south")
        if die[3] - pin["y"] <= tolerance:
            edges.add("north")
        rule = next((edge for pattern, edge in PIN_EDGES if re.fullmatch(pattern, pin["name"])), None)
        if rule is None:
            fail(f"pin {pin['name']} has no edge in the plan")
            continue
        if not edges & set(rule.split(" or ")):
            fail(f"pin {pin['name']} at {pin['x']:.1f} {pin['y']:.1f} is not on the {rule} edge")
        if pin["layer"] not in ROUTING_LAYERS:
            fail(f"pin {pin['name']} is on {pin['layer']}")
        counts[rule] = counts.get(rule, 0) + 1
    clock = [pin for pin in design["pins"] if pin["name"] == "clk_core"]
    if not clock or clock[0]["x"] - die[0] > CLOCK_CORNER_REACH:
        fail(f"clk_core is not within {CLOCK_CORNER_REACH} um of the southwest corner")
    else:
        note(f"clk_core {clock[0]['x'] - die[0]:.1f} um from the southwest corner")
    note(", ".join(f"{count} pins {edge}" for edge, count in sorted(counts.items())))


def check_layers(design):
    print("checking routing layers", flush=True)
    metals = sorted(layer for layer in design["layers"] if layer.startswith("met"))
    above = [layer for layer in metals if layer not in ROUTING_LAYERS]
    if above:
        fail(f"the design uses {above}, beyond met1 to met5")
    else:
        note(f"layers in use {metals}")


def check_scan(design):
    print("checking scan", flush=True)
    plain = [c for c in design["components"] if re.match(r"^sky130_fd_sc_hd__e?df", c["master"])]
    flops = [c for c in design["components"] if re.match(r"^sky130_fd_sc_hd__s(e)?df", c["master"])]
    if plain:
        fail(f"{len(plain)} flops have no scan, first {plain[0]['name']} ({plain[0]['master']})")
    else:
        note(f"{len(flops)} scan flops, no plain flop")
    if design["scan_chains"] is None:
        note("no scan chains stitched yet")
        return
    chains = statements(design["scan_chains"])
    if len(chains) != SCAN_CHAINS:
        fail(f"{len(chains)} scan chains, expected {SCAN_CHAINS}")
    else:
        note(f"{len(chains)} scan chains")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--figures", required=True, type=Path)
    parser.add_argument("--settings", action="append", type=Path,
                        help="settings file, the common one first and then the level's")
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()
    arguments.settings = arguments.settings or [Path("flow/settings.tcl"), Path("flow/level_saft.tcl")]
    for path in [arguments.def_path, arguments.figures] + arguments.settings + [Path(p) for p in arguments.lef]:
        if not path.exists():
            sys.exit(f"error: {path} is missing")

    print(f"reading {arguments.def_path}", flush=True)
    settings = read_settings(arguments.settings)
    figures = read_figures(arguments.figures)
    sizes = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_path)

    check_settings(settings)
    check_outline(design, figures)
    counts = [settings.get(name, "") for name in ("line_banks", "delay_tables")]
    if not all(count.isdigit() for count in counts) or int(counts[0]) < 2 or int(counts[0]) % 2:
        fail(f"settings give line_banks '{counts[0]}' and delay_tables '{counts[1]}', not an even bank count "
             f"and a table count")
    else:
        check_macros(design, sizes, float(settings.get("macro_halo", 0)), int(counts[0]), int(counts[1]))
    check_pins(design)
    check_layers(design)
    check_scan(design)

    if failures:
        print(f"FLOORPLAN CHECK FAIL: {len(failures)} findings", flush=True)
        sys.exit(1)
    print("FLOORPLAN CHECK PASS", flush=True)


if __name__ == "__main__":
    main()
