#!/usr/bin/env python3
# Spare cell clusters of release 1.2

import argparse
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / 'scripts'))
from spare_layout import (Reach, cluster_widths, is_logic, plan_totals, read_def, read_sizes, room_near,  # noqa: E402
                          tiles_of, write_cluster_list)

# Cluster contents
# Type, cell, count in a single and in a double cluster
# Gates drive 2 or more, so that each can drive the new wire to the farthest logic of its
# cluster at the slow corner within the transition limit.
SINGLE = [
    ('inv', 'sky130_fd_sc_hd__inv_2', 2, 4),
    ('nand2', 'sky130_fd_sc_hd__nand2_2', 2, 4),
    ('nor2', 'sky130_fd_sc_hd__nor2_4', 2, 4),
    ('a21oi', 'sky130_fd_sc_hd__a21oi_2', 1, 2),
    ('o21ai', 'sky130_fd_sc_hd__o21ai_2', 1, 2),
    ('mux2', 'sky130_fd_sc_hd__mux2_2', 1, 2),
    ('xor2', 'sky130_fd_sc_hd__xor2_2', 1, 2),
    ('xnor2', 'sky130_fd_sc_hd__xnor2_2', 1, 2),
    ('buf', 'sky130_fd_sc_hd__buf_8', 1, 2),
    ('delay', 'sky130_fd_sc_hd__dlygate4sd3_1', 1, 2),
    ('flop', 'sky130_fd_sc_hd__sdfxtp_1', 1, 2),
    ('gate', 'sky130_fd_sc_hd__sdlclkp_4', 0, 1),
]
TIE = 'sky130_fd_sc_hd__conb_1'

# Units where late fixes are likeliest
# Every register of these units counts, and of the stream fetch and the delay generator only
# their control: handshakes, states, pointers, grants and record fields.
FIX_UNITS = ('u_sequencer.', 'u_regs.', 'u_reg_port.', 'u_output.', 'u_reset_core.', 'u_reset_reg.')
CONTROL = re.compile(r'^u_(stream_fetch|delay_gen)\.(?!.*\.(data|word|sample_[ab]|request_address|position)\[)'
                     r'.*(valid|allowed|full|used|stale|grant|round_robin|active|empty|need|pointer|_z|index|slot|state|count)')
BIN = 10.0


def measure(def_path, inventory, report, sizes):
    """Distances from the logic to the spares as placed, and the spare counts and area."""
    cells = read_def(def_path).cells
    spares = {}
    for line in pathlib.Path(inventory).read_text().splitlines():
        name, master, cluster, x, y = line.split()
        spares[name] = (master, cluster, float(x), float(y))
    placed = {name for name, *_ in cells}
    missing = sorted(set(spares) - placed)
    if missing:
        raise SystemExit(f'spare_clusters: {len(missing)} spares of the inventory are not in the layout, first {missing[0]}')

    # Distances from the corner of each logic cell, as release 1.2 measured them
    logic = [(x, y) for name, master, x, y in cells if is_logic(master) and name not in spares]
    total = sum(1 for name, master, *_ in cells if is_logic(master))
    reach = Reach(logic, spares)
    far = sum(1 for distance in reach.distances if distance > 150.0)
    manhattan = reach.manhattan

    # Counts and area by master
    by_master = {}
    area = 0.0
    for master, *_ in spares.values():
        by_master[master] = by_master.get(master, 0) + 1
        area += sizes[master][0] * sizes[master][1]
    lines = [
        f'spare cells {len(spares)} in {len(reach.centres)} clusters, area {area:.0f} um2, '
        f'{100.0 * len(spares) / (total - len(spares)):.1f}% of the {total - len(spares)} other logic cells of the layout',
        reach.distance_line(),
        f'Manhattan distance from a logic cell to the nearest cluster centre: largest {manhattan[-1]:.1f} um, '
        f'99% within {manhattan[int(0.99 * (len(manhattan) - 1))]:.1f} um',
        f'logic cells farther than 150 um from every cluster centre: {far}',
        reach.spread_line(),
        'spares by master: ' + ', '.join(f'{master.split("__")[1]} {count}' for master, count in sorted(by_master.items())),
    ]
    pathlib.Path(report).write_text('\n'.join(lines) + '\n')
    print('\n'.join(f'spare_clusters: {line}' for line in lines))


def main():
    parser = argparse.ArgumentParser(description='Place spare clusters over the logic of a layout.')
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', action='append', required=True, help='a LEF of the cells or macros')
    parser.add_argument('--pitch', type=float, default=200.0)
    parser.add_argument('--tcl', help='cluster list for the spare stage')
    parser.add_argument('--measure', help='spare inventory of the placed layout, to measure instead of plan')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()
    sizes = read_sizes(args.lef)
    if args.measure:
        measure(args.def_path, args.measure, args.report, sizes)
        return
    if not args.tcl:
        parser.error('--tcl or --measure is needed')

    # Logic cells, and the registers that mark a tile as likely to need fixes
    cells = read_def(args.def_path).cells
    logic = [(name, x, y) for name, master, x, y in cells if is_logic(master)]
    registers = [(name, x, y) for name, master, x, y in cells if '__sdfxtp' in master]
    print(f'spare_clusters: {len(logic)} logic cells, {len(registers)} registers')

    # One cluster in every tile of the lattice that holds logic
    pitch = args.pitch
    tiles = tiles_of([(x, y) for name, x, y in logic], pitch)
    likely = set()
    for name, x, y in registers:
        if name.startswith(FIX_UNITS) or CONTROL.search(name):
            likely.add((int(x // pitch), int(y // pitch)))

    # Free sites, as the fill of the layout holds them, in bins of 10 um
    free = {}
    for name, master, x, y in cells:
        match = re.search(r'__fill_(\d+)$', master)
        if match:
            key = (int(x // BIN), int(y // BIN))
            free[key] = free.get(key, 0.0) + int(match.group(1)) * 0.46

    # Aim at the free bins nearest the logic cell that stands closest to the tile's centre
    # A bin counts when it and the bins within 20 um hold one and a half times the cluster's
    # width in free sites, so that the legalizer finds room without moving spares far. A tile
    # with no such bin takes its roomiest.
    widths = cluster_widths(SINGLE, TIE, ('single', 'double'), sizes)
    clusters = []
    for (column, row), points in sorted(tiles.items()):
        cx = (column + 0.5) * pitch
        cy = (row + 0.5) * pitch
        anchor_x, anchor_y = min(points, key=lambda point: (point[0] - cx) ** 2 + (point[1] - cy) ** 2)
        kind = 'double' if (column, row) in likely else 'single'
        need = 1.5 * widths[kind]
        best = None
        roomiest = None
        for bin_x in range(int(column * pitch // BIN), int((column + 1) * pitch // BIN)):
            for bin_y in range(int(row * pitch // BIN), int((row + 1) * pitch // BIN)):
                room = room_near(free, bin_x, bin_y)
                x = (bin_x + 0.5) * BIN
                y = (bin_y + 0.5) * BIN
                distance = math.hypot(x - anchor_x, y - anchor_y)
                if room >= need and (best is None or distance < best[0]):
                    best = (distance, x, y)
                if roomiest is None or room > roomiest[0]:
                    roomiest = (room, x, y)
        if best is None:
            print(f'spare_clusters: tile {column},{row} has no bin with room for a {kind} cluster, taking its roomiest')
            best = roomiest
        clusters.append((f'c{column:02d}_{row:02d}', best[1], best[2], kind))

    # Largest distance from a logic cell to its cluster target
    targets = [(x, y) for _, x, y, _ in clusters]
    worst = 0.0
    for name, x, y in logic:
        distance = min(math.hypot(x - tx, y - ty) for tx, ty in targets)
        worst = max(worst, distance)

    # Counts and area, ties included
    by_type, count, area = plan_totals(clusters, SINGLE, TIE, 'double', sizes)
    by_type['tie'] = len(clusters)
    count += len(clusters)
    doubles = sum(1 for cluster in clusters if cluster[3] == 'double')

    write_cluster_list(args.tcl, SINGLE, TIE, clusters)
    lines = [
        f'lattice pitch {pitch:.0f} um, {len(clusters)} clusters ({doubles} double, {len(clusters) - doubles} single)',
        f'spare cells {count} including {len(clusters)} ties, area {area:.0f} um2',
        f'largest distance from a logic cell to a cluster target {worst:.1f} um',
        'cells by type: ' + ', '.join(f'{label} {number}' for label, number in by_type.items()),
    ]
    pathlib.Path(args.report).write_text('\n'.join(lines) + '\n')
    print('\n'.join(f'spare_clusters: {line}' for line in lines))


if __name__ == '__main__':
    main()
