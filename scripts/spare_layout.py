# Layout files and spare clusters

import dataclasses
import math
import pathlib
import re

NOT_LOGIC = re.compile(r'__(fill|decap|tapvpwrvgnd|diode)')


def is_logic(master):
    return master.startswith('sky130_fd_sc_hd__') and not NOT_LOGIC.search(master)


def read_sizes(lef_paths):
    """Width and height of every macro in the LEF files, in microns."""
    sizes = {}
    for path in lef_paths:
        name = None
        for line in pathlib.Path(path).read_text(errors='replace').splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                name = words[1]
            elif name and len(words) >= 4 and words[0] == 'SIZE':
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


@dataclasses.dataclass
class Layout:
    """A DEF in microns: cells as (name, master, x, y) at their lower left corner."""
    die: tuple
    cells: list
    orients: dict
    rows: list
    blockages: list
    regions: dict


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = tuple(int(value) / units for value in
                re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups())

    # Placed components, every one of them
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    cells = []
    orients = {}
    for match in re.finditer(r'- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)', section):
        name, master, x, y, orient = match.groups()
        name = name.replace('\\', '')
        cells.append((name, master, int(x) / units, int(y) / units))
        orients[name] = orient
    declared = int(re.search(r'\nCOMPONENTS (\d+) ;', text).group(1))
    if declared != section.count('\n    - '):
        raise SystemExit(f'{path} declares {declared} components and holds {section.count(chr(10) + "    - ")}')
    if len(cells) != declared:
        raise SystemExit(f'{declared - len(cells)} components of {path} are not placed')

    # Rows, placement blockages and regions
    rows = []
    for match in re.finditer(r'\nROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;', text):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / units, y / units, count, step / units))
    blockages = []
    for match in re.finditer(r'- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text):
        blockages.append(tuple(int(value) / units for value in match.groups()))
    regions = {}
    if '\nREGIONS ' in text:
        part = text[text.index('\nREGIONS '):text.index('END REGIONS')]
        for match in re.finditer(r'- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', part):
            regions[match.group(1)] = tuple(int(value) / units for value in match.groups()[1:])
    return Layout(die, cells, orients, rows, blockages, regions)


def tiles_of(points, pitch):
    """Points grouped by the tile of a square lattice that holds them."""
    tiles = {}
    for x, y in points:
        tiles.setdefault((int(x // pitch), int(y // pitch)), []).append((x, y))
    return tiles


def room_near(free, bin_x, bin_y):
    """Free room in a bin and the bins within two of it."""
    return sum(free.get((bin_x + i, bin_y + j), 0.0) for i in range(-2, 3) for j in range(-2, 3))


def cluster_widths(types, tie, kinds, sizes):
    """Row length of a cluster of each kind, the first kind taking the first count of a type."""
    widths = {}
    for index, kind in enumerate(kinds):
        widths[kind] = sum(sizes[master][0] * counts[index] for _, master, *counts in types) + sizes[tie][0]
    return widths


def plan_totals(clusters, types, tie, large_kind, sizes):
    """Spares by type and their count without the ties, and their area with the ties."""
    count = 0
    area = 0.0
    by_type = {}
    for _, _, _, kind, *_ in clusters:
        for label, master, small, large in types:
            number = large if kind == large_kind else small
            by_type[label] = by_type.get(label, 0) + number
            count += number
            area += number * sizes[master][0] * sizes[master][1]
        area += sizes[tie][0] * sizes[tie][1]
    return by_type, count, area


def write_cluster_list(path, types, tie, clusters):
    """Cluster list for a spare stage: the types, the tie and each cluster's name, target and kind."""
    with open(path, 'w') as handle:
        handle.write('set spare_types {\n')
        for label, master, small, large in types:
            handle.write(f'  {label} {master} {small} {large}\n')
        handle.write('}\n')
        handle.write(f'set spare_tie {tie}\n')
        handle.write('set spare_clusters {\n')
        for name, x, y, kind, *more in clusters:
            handle.write(f'  {{{name} {x:.2f} {y:.2f} {kind}' + ''.join(f' {{{value}}}' for value in more) + '}\n')
        handle.write('}\n')


def cluster_centres(spares):
    """Mean place of each cluster's spares, from spares given as name: (master, cluster, x, y)."""
    members = {}
    for master, cluster, x, y in spares.values():
        members.setdefault(cluster, []).append((x, y))
    return {cluster: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            for cluster, points in members.items()}


class Reach:
    """Distances from the logic cells to the nearest cluster centre of the spares."""

    def __init__(self, logic, spares):
        self.centres = cluster_centres(spares)
        self.nearest = []
        for x, y in logic:
            distance, cluster = min((math.hypot(x - cx, y - cy), name) for name, (cx, cy) in self.centres.items())
            self.nearest.append((distance, x, y, cluster))
        self.nearest.sort()
        self.distances = [entry[0] for entry in self.nearest]
        self.manhattan = sorted(min(abs(x - cx) + abs(y - cy) for cx, cy in self.centres.values()) for x, y in logic)
        self.spread = max(math.hypot(x - self.centres[cluster][0], y - self.centres[cluster][1])
                          for master, cluster, x, y in spares.values())

    def distance_line(self):
        distances = self.distances
        return (f'distance from a logic cell to the nearest cluster centre: largest {distances[-1]:.1f} um, '
                f'99% within {distances[int(0.99 * (len(distances) - 1))]:.1f} um, '
                f'mean {sum(distances) / len(distances):.1f} um')

    def spread_line(self):
        return f'largest distance from a spare to its cluster centre {self.spread:.1f} um'
