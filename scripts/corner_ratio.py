#!/usr/bin/env python3
"""Standard-cell delay ratio between the typical corner and the slow and fast corners."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

LIBRARY = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
TYPICAL = "tt_025C_1v80"
CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]

# reference arcs: cell, output pin, related pin
ARCS = [
    ("sky130_fd_sc_hd__inv_2", "Y", "A"),
    ("sky130_fd_sc_hd__buf_2", "X", "A"),
    ("sky130_fd_sc_hd__nand2_2", "Y", "A"),
    ("sky130_fd_sc_hd__nor2_2", "Y", "A"),
    ("sky130_fd_sc_hd__and2_2", "X", "A"),
    ("sky130_fd_sc_hd__mux2_2", "X", "A0"),
    ("sky130_fd_sc_hd__xor2_2", "X", "A"),
    ("sky130_fd_sc_hd__dfxtp_2", "Q", "CLK"),
]

# mid point of the tables: input slew in ns, load in pF
SLEW = 0.1
LOAD = 0.01


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def block(text, start):
    """Text of the brace block that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise ValueError("unbalanced braces")


def interpolate(table, slews, loads):
    """Bilinear value of a table at SLEW and LOAD, extrapolated at the edges."""
    def bracket(axis, value):
        for index in range(len(axis) - 2, -1, -1):
            if axis[index] <= value:
                return index
        return 0
    row = bracket(slews, SLEW)
    column = bracket(loads, LOAD)
    s0, s1 = slews[row], slews[row + 1]
    l0, l1 = loads[column], loads[column + 1]
    ts = (SLEW - s0) / (s1 - s0)
    tl = (LOAD - l0) / (l1 - l0)
    width = len(loads)
    v00 = table[row * width + column]
    v01 = table[row * width + column + 1]
    v10 = table[(row + 1) * width + column]
    v11 = table[(row + 1) * width + column + 1]
    return (v00 * (1 - ts) * (1 - tl) + v01 * (1 - ts) * tl
            + v10 * ts * (1 - tl) + v11 * ts * tl)


def arc_delay(text, cell, output, related):
    start = text.find(f'cell ("{cell}")')
    if start < 0:
        sys.exit(f"error: {cell} not found")
    body = block(text, start)
    pin_at = body.find(f'pin ("{output}")')
    if pin_at < 0:
        sys.exit(f"error: {cell}/{output} not found")
    pin = block(body, pin_at)
    for timing in re.finditer(r"timing\s*\(\s*\)", pin):
        arc = block(pin, timing.start())
        if not re.search(rf'related_pin\s*:\s*"{related}"', arc):
            continue
        values = []
        for kind in ("cell_rise", "cell_fall"):
            found = re.search(rf"{kind}\s*\(", arc)
            if not found:
                continue
            table = block(arc, found.start())
            slews = numbers(re.search(r'index_1\s*\(\s*"([^"]*)"', table).group(1))
            loads = numbers(re.search(r'index_2\s*\(\s*"([^"]*)"', table).group(1))
            grid = numbers(re.search(r"values\s*\((.*?)\)\s*;", table, re.S).group(1))
            values.append(interpolate(grid, slews, loads))
        if values:
            return sum(values) / len(values)
    sys.exit(f"error: no arc {related} to {cell}/{output}")


def committed_ratios(path, pairs):
    """Values of the named variables in a Tcl file, by corner."""
    text = Path(path).read_text()
    found = {}
    for pair in pairs:
        variable, corner = pair.split("=")
        match = re.findall(rf"^\s*set\s+{variable}\s+(\S+)\s*$", text, re.M)
        if len(match) != 1:
            sys.exit(f"error: {path} sets {variable} {len(match)} times, not once")
        found[corner] = (variable, float(match[0]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--derate", help="Tcl file whose ratios are compared with the kit's")
    parser.add_argument("--ratio", action="append", default=[], metavar="VARIABLE=CORNER",
                        help="variable of the derate file that holds the ratio to CORNER")
    args = parser.parse_args()
    committed = committed_ratios(args.derate, args.ratio) if args.derate else {}
    unknown = sorted(set(committed) - set(CORNERS))
    if unknown:
        sys.exit(f"error: no corner {unknown[0]} in the kit's list {CORNERS}")

    texts = {}
    for corner in [TYPICAL] + CORNERS:
        path = LIBRARY / f"sky130_fd_sc_hd__{corner}.lib"
        print(f"reading {path.name}", flush=True)
        texts[corner] = path.read_text()
    disagree = 0
    for corner in CORNERS:
        logs = []
        for cell, output, related in ARCS:
            typical = arc_delay(texts[TYPICAL], cell, output, related)
            other = arc_delay(texts[corner], cell, output, related)
            logs.append(math.log(other / typical))
            print(f"  {corner} {cell:26s} {typical:.4f} -> {other:.4f} ns  x{other / typical:.3f}")
        ratio = math.exp(sum(logs) / len(logs))
        print(f"RATIO {TYPICAL} {corner} {ratio:.3f}")

        # Compare with the committed value at the printed precision
        if corner in committed:
            variable, value = committed[corner]
            same = f"{value:.3f}" == f"{ratio:.3f}"
            print(f"{args.derate}: {variable} {value:.3f}, kit {ratio:.3f}, {'agrees' if same else 'DISAGREES'}")
            disagree += not same

    if args.derate:
        if disagree:
            sys.exit(f"RATIO CHECK FAIL: {disagree} of {len(committed)} ratios in {args.derate} disagree with the kit")
        print(f"RATIO CHECK PASS: {len(committed)} ratios in {args.derate} agree with the kit")


if __name__ == "__main__":
    main()
