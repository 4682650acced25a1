#!/usr/bin/env python3
"""Cells, registers and area by unit of a synthesized netlist"""

import argparse
import collections
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "SUM", "COUT", "HI", "LO", "dout0", "dout1"}
PORT_UNITS = {"vox": "u_output", "ain": "u_line_banks", "reg": "u_reg_port", "scan": "scan outputs"}
RESET_SYNCHRONIZERS = {"u_reset_core", "u_reset_reg", "u_core_reset_seen", "u_reg_reset_seen"}
ORDER = ["u_stream_fetch", "interpolators", "u_class_sum", "u_delay_gen", "u_line_banks", "u_output",
         "u_sequencer", "u_regs", "u_reg_port", "reset synchronizers", "scan outputs", "unassigned"]
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")


def unit_of(name):
    """Unit of a named instance, from the first level of its flattened name."""
    top = name.lstrip("\\").split(".")[0]
    if top.startswith("g_interp["):
        return "interpolators"
    if top in RESET_SYNCHRONIZERS:
        return "reset synchronizers"
    return top


def read_areas(path):
    """Area of one cell of each type, from the synthesis cell report."""
    areas = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(\d+)\s+([0-9.]+)\s+(sky130_\S+)\s*$", line)
        if match:
            areas[match.group(3)] = float(match.group(2)) / int(match.group(1))
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("cells", help="cell report of the same synthesis")
    arguments = parser.parse_args()

    # Read the instances and their nets
    areas = read_areas(arguments.cells)
    text = Path(arguments.netlist).read_text()
    cells = {}
    driver = {}
    for master, name, body in INSTANCE.findall(text):
        inputs = []
        for pin, nets in PIN.findall(body):
            for net in NET.findall(nets):
                if pin in OUTPUT_PINS:
                    driver[net] = name
                else:
                    inputs.append(net)
        cells[name] = (master, inputs)
    print(f"unit_cells: {len(cells)} instances in {arguments.netlist}", file=sys.stderr)
    missing = {master for master, _ in cells.values()} - set(areas)
    if not cells or missing:
        sys.exit(f"unit_cells: no area for {sorted(missing)}" if missing else "unit_cells: no instance found")

    # Seed the units with named instances and the output ports
    unit = {name: unit_of(name) for name in cells if not re.fullmatch(r"_\d+_", name)}
    level = list(unit)
    for match in re.finditer(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M):
        port = match.group(1)
        for net, name in driver.items():
            if (net == port or net.startswith(port + "[")) and name not in unit:
                unit[name] = PORT_UNITS.get(port.split("_")[0], "unassigned")
                level.append(name)

    # Give each unnamed cell the unit of the nearest cells that it drives, by majority
    rounds = 0
    while level:
        votes = collections.defaultdict(collections.Counter)
        for name in level:
            for net in cells[name][1]:
                source = driver.get(net)
                if source and source not in unit:
                    votes[source][unit[name]] += 1
        level = []
        for name, counter in sorted(votes.items()):
            best = max(counter.values())
            unit[name] = min(candidate for candidate, count in counter.items() if count == best)
            level.append(name)
        rounds += 1
    print(f"unit_cells: unnamed cells assigned in {rounds} rounds", file=sys.stderr)

    # Sum cells, registers, clock gates and area by unit, macros apart
    totals = collections.defaultdict(lambda: [0, 0, 0, 0.0])
    macros = collections.Counter()
    macro_area = 0.0
    for name, (master, _) in cells.items():
        if not master.startswith("sky130_fd_sc_hd__"):
            macros[unit.get(name, "unassigned")] += 1
            macro_area += areas[master]
            continue
        row = totals[unit.get(name, "unassigned")]
        row[0] += 1
        row[1] += "__dfxtp_" in master or "__sdfxtp_" in master
        row[2] += "__sdlclkp_" in master
        row[3] += areas[master]
    count = sum(row[0] for row in totals.values())
    area = sum(row[3] for row in totals.values())
    print(f"{'unit':<22} {'cells':>7} {'registers':>10} {'gates':>6} {'area um2':>11} {'share':>6} {'macros':>7}")
    for name in ORDER + sorted(set(totals) - set(ORDER)):
        if name in totals:
            cells_in, registers, gates, unit_area = totals[name]
            print(f"{name:<22} {cells_in:>7} {registers:>10} {gates:>6} {unit_area:>11.0f} "
                  f"{100 * unit_area / area:>5.1f}% {macros[name]:>7}")
    registers = sum(row[1] for row in totals.values())
    gates = sum(row[2] for row in totals.values())
    print(f"{'standard cells':<22} {count:>7} {registers:>10} {gates:>6} {area:>11.0f} {100.0:>5.1f}% "
          f"{sum(macros.values()):>7}")
    print(f"macro area {macro_area:.0f} um2, cell and macro area {area + macro_area:.0f} um2")


if __name__ == "__main__":
    main()
