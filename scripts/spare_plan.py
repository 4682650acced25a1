#!/usr/bin/env python3
# Spare cell clusters of saft_r2

import argparse
import math
import pathlib
import re
import sys

from spare_layout import (Reach, cluster_centres, cluster_widths, is_logic, plan_totals, read_def, read_sizes, room_near,
                          tiles_of, write_cluster_list)

# Cluster contents: type, cell, count in a lean and in a rich cluster
# Two-input gates come in drives 2 and 4, since the metal-only changes of saft took nor2_4 and
# nand2_2 for wires of up to 230 um. Every cluster has a buf_8 for a longer wire and a scan flop.
TYPES = [
    ('inv', 'sky130_fd_sc_hd__inv_2', 2, 4),
    ('nand2', 'sky130_fd_sc_hd__nand2_2', 1, 3),
    ('nand2x4', 'sky130_fd_sc_hd__nand2_4', 1, 2),
    ('nor2', 'sky130_fd_sc_hd__nor2_2', 1, 3),
    ('nor2x4', 'sky130_fd_sc_hd__nor2_4', 1, 2),
    ('a21oi', 'sky130_fd_sc_hd__a21oi_2', 1, 2),
    ('o21ai', 'sky130_fd_sc_hd__o21ai_2', 1, 2),
    ('mux2', 'sky130_fd_sc_hd__mux2_2', 1, 2),
    ('xor2', 'sky130_fd_sc_hd__xor2_2', 1, 2),
    ('xnor2', 'sky130_fd_sc_hd__xnor2_2', 1, 2),
    ('buf', 'sky130_fd_sc_hd__buf_8', 1, 2),
    ('delay', 'sky130_fd_sc_hd__dlygate4sd3_1', 0, 1),
    ('flop', 'sky130_fd_sc_hd__sdfxtp_1', 1, 2),
    ('gate', 'sky130_fd_sc_hd__sdlclkp_4', 0, 1),
]
TIE = 'sky130_fd_sc_hd__conb_1'

# Units that get rich clusters, and what the metal-only changes of saft drew there
# Release 1.3 drew 33 spares for STATUS.STALL and its read-back in the register file, release 1.4
# drew 20 for the peak tie in the output unit (run records of releases 1.3 and 1.4).
UNITS = {
    'output unit': ('u_output.',),
    'register file': ('u_regs.', 'u_reg_port.'),
}
ECO_DRAWS = {
    'output unit': ('release 1.4', {'nand2': 6, 'nor2': 11, 'inv': 3}),
    'register file': ('release 1.3', {'nand2': 15, 'nor2': 7, 'inv': 4, 'buf_8': 6, 'flop': 1}),
}
# Each unit must hold twice the larger draw within reach, so that a second change of that size fits.
DRAW_FACTOR = 2
GROUPS = [
    ('nand2', r'__nand2_'), ('nor2', r'__nor2_'), ('inv', r'__inv_'), ('buf_8', r'__buf_8$'),
    ('flop', r'__sdfxtp_'), ('gate', r'__sdlclkp_'), ('other', r'.'),
]

# Planning margins
# Clusters are planned to reach every logic cell within 135 um of their target, since the
# legalized cells of a cluster spread around it and move its centre by a few microns.
BIN = 10.0
ROOM_FACTOR = 1.5
NEAR_CELLS = 20
AREA_SHARE = (0.05, 0.07)
SPARE_NAME = re.compile(r'^spare_(c\d\d_\d\d[a-z]?)_')


def log(text):
    print(f'spare_plan: {text}', flush=True)


def clock_pins(path):
    """Places of the ports whose nets reach a clock pin of a cell, where the clock trees start."""
    text = pathlib.Path(path).read_text()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    pins = text[text.index('\nPINS '):text.index('END PINS')]
    nets = text[text.index('\nNETS '):text.index('END NETS')]
    places = []
    for match in re.finditer(r'- (\S+) \+ NET (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)', pins):
        name, net, x, y = match.groups()
        found = re.search(r'\n    - ' + re.escape(net) + r' ([^;]*);', nets)
        if found and re.search(r'\( \S+ CLK \)', found.group(1)):
            places.append((name, int(x) / units, int(y) / units))
    return places


def channels(cells, rows, step):
    """Points every step along the middle of each channel beside a bank, where the clock tree
    and repair add cells after the spare stage."""
    core_x0 = min(x for x, _, _, _ in rows)
    core_x1 = max(x + count * width for x, _, count, width in rows)
    banks = {}
    for name, master, x, y in cells:
        if 'sram' in master and master in SIZES:
            width, height = SIZES[master]
            banks.setdefault((y, height), []).append((x, x + width))
    points = []
    for (y, height), spans in banks.items():
        if len(spans) < 2:
            continue
        edges = [core_x0] + [edge for span in sorted(spans) for edge in span] + [core_x1]
        for left, right in zip(edges[0::2], edges[1::2]):
            if right - left <= 0:
                continue
            middle = (left + right) / 2
            for index in range(int(height // step) + 1):
                points.append((middle, y + min(index * step, height)))
    return points


def center_band(cells, rows, step):
    """Points on a grid of step over the band between the bank rows, outside the macros, where
    repair adds buffers on the long wires to the banks after the spare stage."""
    core_x0 = min(x for x, _, _, _ in rows)
    core_x1 = max(x + count * width for x, _, count, width in rows)
    macros = []
    for name, master, x, y in cells:
        if 'sram' in master and master in SIZES:
            width, height = SIZES[master]
            macros.append((x, y, x + width, y + height))
    rows_y = sorted({y for _, y, _, _ in macros})
    if len(rows_y) < 2:
        return []
    south_top = max(y1 for _, y0, _, y1 in macros if y0 == rows_y[0])
    north_bottom = min(y0 for _, y0, _, _ in macros if y0 == rows_y[-1])
    points = []
    y = south_top
    while y <= north_bottom:
        x = core_x0
        while x <= core_x1:
            if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in macros):
                points.append((x, y))
            x += step
        y += step
    return points


def free_room(cells, rows, blockages, sizes):
    """Free row length in each bin, in microns, with blockages and placed cells taken out."""
    taken = {}
    for x, y, count, step in rows:
        taken[y] = taken.get(y, [])
    for name, master, x, y in cells:
        if master.startswith('sky130_fd_sc_hd__') and y in taken:
            taken[y].append((x, x + sizes[master][0]))
    for x0, y0, x1, y1 in blockages:
        for y in taken:
            if y0 <= y < y1:
                taken[y].append((x0, x1))
    free = {}
    for x, y, count, step in rows:
        spans = sorted(span for span in taken[y] if span[1] > x and span[0] < x + count * step)
        cursor = x
        gaps = []
        for low, high in spans:
            if low > cursor:
                gaps.append((cursor, low))
            cursor = max(cursor, high)
        if cursor < x + count * step:
            gaps.append((cursor, x + count * step))
        for low, high in gaps:
            position = low
            while position < high:
                edge = min(high, (math.floor(position / BIN) + 1) * BIN)
                key = (int(position // BIN), int(y // BIN))
                free[key] = free.get(key, 0.0) + edge - position
                position = edge
    return free


def place_target(anchor, free, need, search):
    """The bin nearest the anchor whose neighbourhood holds the room, or the roomiest in reach."""
    ax, ay = anchor
    best = None
    roomiest = None
    steps = int(search // BIN)
    for dx in range(-steps, steps + 1):
        for dy in range(-steps, steps + 1):
            bin_x = int(ax // BIN) + dx
            bin_y = int(ay // BIN) + dy
            room = room_near(free, bin_x, bin_y)
            x = (bin_x + 0.5) * BIN
            y = (bin_y + 0.5) * BIN
            distance = math.hypot(x - ax, y - ay)
            if distance > search:
                continue
            if room >= need and (best is None or distance < best[0]):
                best = (distance, x, y, room)
            if roomiest is None or room > roomiest[0]:
                roomiest = (room, x, y)
    if best is None:
        return roomiest[1], roomiest[2], False
    return best[1], best[2], True


def take_room(free, x, y, width):
    """Take a cluster's width out of the bins around its target."""
    left = width
    for ring in range(0, 4):
        for i in range(-ring, ring + 1):
            for j in range(-ring, ring + 1):
                if max(abs(i), abs(j)) != ring or left <= 0:
                    continue
                key = (int(x // BIN) + i, int(y // BIN) + j)
                used = min(free.get(key, 0.0), left)
                free[key] = free.get(key, 0.0) - used
                left -= used


def unit_cells(cells, prefixes):
    return [(x, y) for name, master, x, y in cells if name.startswith(prefixes)]


def near_count(point, points, reach):
    px, py = point
    return sum(1 for x, y in points if (x - px) ** 2 + (y - py) ** 2 <= reach * reach)


def plan(args):
    layout = read_def(args.def_path)
    cells = layout.cells
    existing = [name for name, *_ in cells if name.startswith('spare_')]
    if existing:
        raise SystemExit(f'spare_plan: {args.def_path} already holds {len(existing)} spares')
    logic = [(x + SIZES[master][0] / 2, y + SIZES[master][1] / 2) for name, master, x, y in cells if is_logic(master)]
    log(f'{len(logic)} logic cells in {args.def_path}')

    # Cover the clock pins, the channels beside the banks and the center band too, where later
    # stages add cells
    roots = clock_pins(args.def_path)
    later = [(x, y) for _, x, y in roots] + channels(cells, layout.rows, args.pitch / 4) + \
        center_band(cells, layout.rows, args.pitch / 4)
    log(f'{len(later)} more points to reach: clock pins {", ".join(name for name, _, _ in roots)}, '
        f'the channels beside the banks and the band between the bank rows')
    free = free_room(cells, layout.rows, layout.blockages, SIZES)
    widths = cluster_widths(TYPES, TIE, ('lean', 'rich'), SIZES)
    reach = args.reach - args.spread
    pitch = args.pitch

    # Anchor a cluster in every tile of the lattice that holds logic, at the logic cell nearest the
    # middle of that tile's logic
    tiles = tiles_of(logic, pitch)
    anchors = []
    for (column, row), points in sorted(tiles.items()):
        mean_x = sum(x for x, _ in points) / len(points)
        mean_y = sum(y for _, y in points) / len(points)
        anchor = min(points, key=lambda point: (point[0] - mean_x) ** 2 + (point[1] - mean_y) ** 2)
        anchors.append((f'c{column:02d}_{row:02d}', anchor))

    # Add clusters where logic or those points are still beyond reach, each at the uncovered point
    # that covers most of the others
    def uncovered(targets):
        return [(x, y) for x, y in logic + later
                if all((x - tx) ** 2 + (y - ty) ** 2 > reach * reach for tx, ty in targets)]
    targets = [anchor for _, anchor in anchors]
    names = {name for name, _ in anchors}
    left = uncovered(targets)
    while left:
        sample = left[::max(1, len(left) // 400)]
        anchor = max(sample, key=lambda point: near_count(point, left, reach))
        column, row = int(anchor[0] // pitch), int(anchor[1] // pitch)
        for suffix in 'abcdefghijklmnopqrstuvwxyz':
            name = f'c{column:02d}_{row:02d}{suffix}'
            if name not in names:
                break
        names.add(name)
        anchors.append((name, anchor))
        targets.append(anchor)
        left = uncovered(targets)
    log(f'{len(anchors)} cluster anchors, {len(tiles)} from the {pitch:.0f} um lattice')

    # Make the clusters that reach many cells of the output unit or register file rich
    unit_points = {unit: unit_cells(cells, prefixes) for unit, prefixes in UNITS.items()}
    clusters = []
    moved = 0
    for name, anchor in anchors:
        kind = 'lean'
        for unit, points in unit_points.items():
            if near_count(anchor, points, args.reach) >= NEAR_CELLS:
                kind = 'rich'
        x, y, roomy = place_target(anchor, free, ROOM_FACTOR * widths[kind], args.spread)
        if not roomy:
            log(f'cluster {name} finds no bin with room within {args.spread:.0f} um, taking the roomiest')
        # Pull a target at the edge of an outer band's region into it, since the legalizer keeps
        # every other cell out of the region
        region = ''
        for region_name, (x0, y0, x1, y1) in layout.regions.items():
            if x0 - 2 * BIN <= x <= x1 + 2 * BIN and y0 - 2 * BIN <= y <= y1 + 2 * BIN:
                region = region_name
                x = min(max(x, x0 + BIN), x1 - BIN)
                y = min(max(y, y0 + BIN / 2), y1 - BIN / 2)
        take_room(free, x, y, widths[kind])
        moved = max(moved, math.hypot(x - anchor[0], y - anchor[1]))
        clusters.append((name, x, y, kind, region))

    # Largest distance from a logic cell to a cluster target
    worst = max(min(math.hypot(x - tx, y - ty) for _, tx, ty, _, _ in clusters) for x, y in logic)

    # Counts and area
    by_type, count, area = plan_totals(clusters, TYPES, TIE, 'rich', SIZES)
    logic_area = sum(SIZES[master][0] * SIZES[master][1] for _, master, _, _ in cells if is_logic(master))
    rich = sum(1 for cluster in clusters if cluster[3] == 'rich')

    write_cluster_list(args.tcl, TYPES, TIE, clusters)
    lines = [
        f'lattice pitch {pitch:.0f} um, {len(clusters)} clusters ({rich} rich, {len(clusters) - rich} lean), '
        f'{len(clusters) - len(tiles)} of them added for reach',
        f'spare cells {count} and {len(clusters)} ties, area {area:.0f} um2, '
        f'{100.0 * area / logic_area:.1f}% of the {logic_area:.0f} um2 of logic cells',
        f'largest distance from a logic cell to a cluster target {worst:.1f} um, '
        f'largest target move from its anchor {moved:.1f} um',
        'cells by type: ' + ', '.join(f'{label} {number}' for label, number in by_type.items()),
    ]
    pathlib.Path(args.report).write_text('\n'.join(lines) + '\n')
    for line in lines:
        log(line)


def spares_of(cells):
    spares = {}
    for name, master, x, y in cells:
        match = SPARE_NAME.match(name)
        if match:
            spares[name] = (master, match.group(1), x + SIZES[master][0] / 2, y + SIZES[master][1] / 2)
    return spares


def group_of(master):
    for label, pattern in GROUPS:
        if re.search(pattern, master):
            return label
    return 'other'


def measure(args):
    cells = read_def(args.def_path).cells
    spares = spares_of(cells)
    if not spares:
        raise SystemExit(f'spare_plan: {args.def_path} holds no spares')
    logic = [(x + SIZES[master][0] / 2, y + SIZES[master][1] / 2) for name, master, x, y in cells
             if is_logic(master) and name not in spares]
    failures = []

    # Nearest cluster centre of each logic cell
    reach = Reach(logic, spares)
    nearest = reach.nearest
    far = [entry for entry in nearest if entry[0] > args.reach]

    # Outer bands, below the south banks and above the north banks
    banks = [(x, y, SIZES[master][1]) for name, master, x, y in cells if master == args.bank_master]
    if not banks:
        raise SystemExit(f'spare_plan: no {args.bank_master} in {args.def_path}')
    south_edge = min(y for _, y, _ in banks)
    north_edge = max(y + height for _, y, height in banks)
    band = [entry[0] for entry in nearest if entry[2] < south_edge or entry[2] > north_edge]

    # Counts and area by type
    by_master = {}
    area = 0.0
    for master, *_ in spares.values():
        by_master[master] = by_master.get(master, 0) + 1
        area += SIZES[master][0] * SIZES[master][1]
    logic_area = sum(SIZES[master][0] * SIZES[master][1] for name, master, _, _ in cells
                     if is_logic(master) and name not in spares)
    share = area / logic_area
    gates = {cluster for master, cluster, *_ in spares.values() if '__sdlclkp_' in master}

    lines = [
        f'spare cells {len(spares)} in {len(reach.centres)} clusters ({len(gates)} rich, '
        f'{len(reach.centres) - len(gates)} lean), ties included',
        f'spare area {area:.0f} um2, {100.0 * share:.2f}% of the {logic_area:.0f} um2 of the other logic cells',
        reach.distance_line(),
        f'largest in the outer bands {max(band):.1f} um over {len(band)} logic cells',
        f'largest Manhattan distance {reach.manhattan[-1]:.1f} um',
        f'logic cells farther than {args.reach:.0f} um from every cluster centre: {len(far)} of {len(logic)}',
        reach.spread_line(),
        'spares by cell: ' + ', '.join(f'{master.split("__")[1]} {count}' for master, count in sorted(by_master.items())),
    ]
    if far:
        distance, x, y, cluster = far[-1]
        failures.append(f'{len(far)} logic cells lie beyond {args.reach:.0f} um of every cluster, '
                        f'the farthest {distance:.1f} um at ({x:.1f}, {y:.1f}), nearest cluster {cluster}')
    if not AREA_SHARE[0] <= share <= AREA_SHARE[1]:
        failures.append(f'spare area is {100.0 * share:.2f}% of the logic cell area, outside '
                        f'{100 * AREA_SHARE[0]:.0f} to {100 * AREA_SHARE[1]:.0f}%')

    # Spares by type near each unit, beside what the metal-only changes of saft drew there
    # A spare is near a unit when at least NEAR_CELLS of the unit's cells stand within reach of it.
    labels = [label for label, _ in GROUPS]
    lines.append(f'spares within {args.reach:.0f} um of at least {NEAR_CELLS} cells of a unit, by type, '
                 f'and the draw of saft\'s metal-only change there:')
    lines.append('  {:<26}'.format('unit') + ''.join(f'{label:>8}' for label in labels) + f'{"all":>8}')
    for unit, prefixes in UNITS.items():
        points = unit_cells(cells, prefixes)
        if not points:
            failures.append(f'no cell of the {unit} in the layout')
            continue
        counts = dict.fromkeys(labels, 0)
        for master, cluster, x, y in spares.values():
            if near_count((x, y), points, args.reach) >= NEAR_CELLS:
                counts[group_of(master)] += 1
        release, draw = ECO_DRAWS[unit]
        lines.append('  {:<26}'.format(f'{unit}, {len(points)} cells') +
                     ''.join(f'{counts[label]:>8}' for label in labels) + f'{sum(counts.values()):>8}')
        lines.append('  {:<26}'.format(f'  drawn by {release}') +
                     ''.join(f'{draw.get(label, 0):>8}' for label in labels) + f'{sum(draw.values()):>8}')
        for label, number in draw.items():
            if counts[label] < DRAW_FACTOR * number:
                failures.append(f'{counts[label]} {label} spares near the {unit}, fewer than {DRAW_FACTOR} times '
                                f'the {number} that {release} drew')
    for failure in failures:
        lines.append(f'FAIL {failure}')
    lines.append('spare check ' + ('failed' if failures else 'passed'))
    pathlib.Path(args.report).write_text('\n'.join(lines) + '\n')
    for line in lines:
        log(line)
    if args.names:
        pathlib.Path(args.names).write_text(''.join(f'{name}\n' for name in sorted(spares)))
    return 1 if failures else 0


def cut_cluster(args):
    """Copy a DEF without the cluster that alone reaches the most logic cells."""
    cells = read_def(args.def_path).cells
    spares = spares_of(cells)
    centres = cluster_centres(spares)
    alone = dict.fromkeys(centres, 0)
    for name, master, x, y in cells:
        if not is_logic(master) or name in spares:
            continue
        reaching = [cluster for cluster, (cx, cy) in centres.items() if math.hypot(x - cx, y - cy) <= args.reach]
        if len(reaching) == 1:
            alone[reaching[0]] += 1
    cluster = max(alone, key=alone.get)
    text = pathlib.Path(args.def_path).read_text()
    start = text.index('\nCOMPONENTS')
    end = text.index('END COMPONENTS')
    kept = []
    removed = 0
    for line in text[start:end].split('\n'):
        if line.startswith(f'    - spare_{cluster}_'):
            removed += 1
        else:
            kept.append(line)
    section = '\n'.join(kept)
    count = int(re.search(r'\nCOMPONENTS (\d+) ;', section).group(1))
    section = section.replace(f'\nCOMPONENTS {count} ;', f'\nCOMPONENTS {count - removed} ;', 1)
    pathlib.Path(args.cut).write_text(text[:start] + section + text[end:])
    log(f'wrote {args.cut} without cluster {cluster} ({removed} cells), the only cluster within '
        f'{args.reach:.0f} um of {alone[cluster]} logic cells')


def main():
    parser = argparse.ArgumentParser(description='Plan or measure the spare clusters of a layout.')
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', action='append', required=True, help='a LEF of the cells or macros')
    parser.add_argument('--pitch', type=float, default=200.0)
    parser.add_argument('--reach', type=float, default=150.0)
    parser.add_argument('--spread', type=float, default=15.0)
    parser.add_argument('--bank-master', default='sky130_sram_2kbyte_1rw1r_32x512_8')
    parser.add_argument('--tcl', help='cluster list for the spare stage')
    parser.add_argument('--measure', action='store_true', help='measure the spares of a placed layout')
    parser.add_argument('--names', help='file for the names of the spares found, with --measure')
    parser.add_argument('--cut', help='copy of the DEF without its least replaceable cluster')
    parser.add_argument('--report')
    args = parser.parse_args()
    global SIZES
    SIZES = read_sizes(args.lef)
    if args.cut:
        cut_cluster(args)
        return 0
    if not args.report:
        parser.error('--report is needed')
    if args.measure:
        return measure(args)
    if not args.tcl:
        parser.error('--tcl or --measure is needed')
    plan(args)
    return 0


if __name__ == '__main__':
    sys.exit(main())
