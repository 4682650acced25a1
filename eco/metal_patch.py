#!/usr/bin/env python3
# Metal-only patch on spare cells

import argparse
import collections
import contextlib
import io
import pathlib
import re
import shlex
import subprocess
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from find_patch import Cones, Netlist, identifier, prove, read_liberty, tcl_word  # noqa: E402

WORDS = 32
CANDIDATES = 4
WEAK_REACH = 150.0
SCAN_ENABLE = 'scan_en'
SPARE_FLOP = 'sky130_fd_sc_hd__sdfxtp_1'
NOT_LOGIC = ('flop', 'gate', 'delay')


def read_functions(paths):
    """The Liberty function of every output pin that has one."""
    functions = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        for line in pathlib.Path(path).read_text().splitlines():
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
            if match and depth == 1:
                cell = match.group(1)
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', text)
                if match and depth == 2:
                    pin = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match and pin is not None and depth == 3:
                    functions.setdefault(cell, {})[pin] = parse_function(match.group(1))
            depth += line.count('{') - line.count('}')
            if depth <= 2:
                pin = None
            if depth <= 1:
                cell = None
    return functions


def parse_function(text):
    """A Liberty expression as a tree of ('pin', name), ('const', bit), ('not', x) and (op, a, b)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '(':
            tree = either()
            if take() != ')':
                raise ValueError(f'unbalanced function {text}')
        elif token == '!':
            return ('not', primary())
        elif token in ('0', '1'):
            tree = ('const', int(token))
        else:
            tree = ('pin', token)
        while peek() == "'":
            take()
            tree = ('not', tree)
        return tree

    def both():
        tree = primary()
        while peek() is not None and peek() not in ('|', '+', '^', ')'):
            if peek() in ('&', '*'):
                take()
            tree = ('and', tree, primary())
        return tree

    def differ():
        tree = both()
        while peek() == '^':
            take()
            tree = ('xor', tree, both())
        return tree

    def either():
        tree = differ()
        while peek() in ('|', '+'):
            take()
            tree = ('or', tree, differ())
        return tree

    tree = either()
    if position != len(tokens):
        raise ValueError(f'function {text} not read to its end')
    return tree


def pins_of(tree):
    if tree[0] == 'pin':
        return {tree[1]}
    if tree[0] == 'const':
        return set()
    return set().union(*(pins_of(part) for part in tree[1:]))


def evaluate(tree, values, ones):
    kind = tree[0]
    if kind == 'pin':
        return values[tree[1]]
    if kind == 'const':
        return ones if tree[1] else ones ^ ones
    if kind == 'not':
        return ~evaluate(tree[1], values, ones)
    a = evaluate(tree[1], values, ones)
    b = evaluate(tree[2], values, ones)
    return a & b if kind == 'and' else a | b if kind == 'or' else a ^ b


def verilog(tree, names):
    kind = tree[0]
    if kind == 'pin':
        return names[tree[1]]
    if kind == 'const':
        return f"1'b{tree[1]}"
    if kind == 'not':
        return f'~{verilog(tree[1], names)}'
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({verilog(tree[1], names)} {operator} {verilog(tree[2], names)})'


class Simulation:
    """Net values of random patterns, where the leaves of both netlists draw the same values."""

    def __init__(self, functions, seed):
        self.functions = functions
        self.random = numpy.random.default_rng(seed)
        self.leaves = {}
        self.ones = numpy.full(WORDS, numpy.iinfo(numpy.uint64).max, dtype=numpy.uint64)

    def leaf(self, leaf):
        if leaf == ('port', SCAN_ENABLE):
            return self.ones ^ self.ones
        if leaf not in self.leaves:
            self.leaves[leaf] = self.random.integers(0, numpy.iinfo(numpy.uint64).max, size=WORDS,
                                                     dtype=numpy.uint64, endpoint=True)
        return self.leaves[leaf]

    def run(self, netlist, nets):
        values = {}
        stack = list(nets)
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            leaf = netlist.leaf(net)
            if leaf is not None:
                values[net] = self.leaf(leaf)
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            master, connections = netlist.cells[name]
            tree = self.functions.get(master, {}).get(pin)
            if tree is None:
                values[net] = self.leaf((name, pin))
                stack.pop()
                continue
            inputs = {used: connections.get(used) for used in pins_of(tree)}
            missing = [connected for connected in inputs.values() if connected is not None and connected not in values]
            if missing:
                stack.extend(missing)
                continue
            pin_values = {used: values[connected] if connected is not None else self.ones ^ self.ones
                          for used, connected in inputs.items()}
            values[net] = evaluate(tree, pin_values, self.ones)
            stack.pop()
        return values


STRUCTURE_PORT = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*,?\s*//\s*(nets|pins|loads)\s+(.*?)\s*$')
KEYWORDS = {'assign', 'wire', 'reg', 'logic', 'input', 'output', 'for', 'genvar', 'begin', 'end', 'if', 'else'}


def read_taken_flops(path):
    """The registers that an earlier metal-only patch put on spare flops, by register name."""
    taken = {}
    lines = pathlib.Path(path).read_text().splitlines()
    if not any(line.startswith('spares (') for line in lines):
        sys.exit(f'metal_patch: {path} has no list of the spares used')
    section = False
    for line in lines:
        if line.startswith('spares ('):
            section = True
        elif section and not line.strip():
            break
        elif section:
            fields = line.split()
            if len(fields) < 3:
                sys.exit(f'metal_patch: {path}: unparsed line in the list of the spares used: {line}')
            if fields[2] == 'flop':
                taken[fields[0]] = fields[1]
    return taken


def rename_registers(layout, taken):
    """Give each register that sits on a spare flop its own name in the layout netlist, in memory."""
    for register, spare in taken.items():
        if spare not in layout.cells or register in layout.cells:
            sys.exit(f'metal_patch: register {register} on spare {spare} does not match the layout netlist')
        layout.cells[register] = layout.cells.pop(spare)
        for net, driver in layout.driver.items():
            if driver[0] == spare:
                layout.driver[net] = (register, driver[1])


def read_structure(path):
    """Ports and body of a structure module whose ports name layout nets, pins or loads."""
    text = pathlib.Path(path).read_text()
    header_end = text.index(');', text.index('module'))
    ports = []
    for line in text[:header_end].splitlines():
        match = STRUCTURE_PORT.match(line)
        if not match:
            continue
        direction, high, low, name, kind, targets = match.groups()
        width = abs(int(high) - int(low)) + 1 if high else 1
        targets = targets.split()
        if kind == 'pins':
            targets = [tuple(targets[index:index + 2]) for index in range(0, len(targets), 2)]
        if len(targets) != width or (direction == 'input') != (kind == 'nets') or (kind != 'nets' and width != 1):
            sys.exit(f'metal_patch: {path}: port {name} names {len(targets)} targets for {width} bits of kind {kind}')
        ports.append((direction, name, (int(high), int(low)) if high else None, kind, targets))
    declared = re.findall(r'^\s*(?:input|output)\b', text[:header_end], re.M)
    if len(declared) != len(ports):
        sys.exit(f'metal_patch: {path}: {len(declared) - len(ports)} ports name no layout nets, pins or loads')
    body = re.sub(r'//[^\n]*', '', text[header_end + 2:text.rindex('endmodule')])
    covers = [tuple(match) for match in re.findall(r'^//\s*covers\s+(\S+)\s+(\S+)\s*$', text, re.M)]
    return ports, body, covers


def read_places(path):
    """Cell origins and port positions of a DEF, in microns."""
    text = pathlib.Path(path).read_text()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    places = {}
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    for match in re.finditer(r'- (\S+) \S+[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)', section):
        places[match.group(1).replace('\\', '')] = (int(match.group(2)) / units, int(match.group(3)) / units)
    section = text[text.index('\nPINS'):text.index('END PINS')]
    for match in re.finditer(r'- (\S+) \+ NET[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', section):
        places[('port', match.group(1).replace('\\', ''))] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def read_transitions(path, masters):
    """Output transition tables of some cells: (input transitions, loads, rows) for every arc."""
    tables = collections.defaultdict(list)
    cell = None
    kind = None
    depth = 0
    table = {}
    text = pathlib.Path(path).read_text()
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', stripped)
        if match and depth == 1:
            cell = match.group(1) if match.group(1) in masters else None
        elif cell is not None:
            match = re.match(r'(rise|fall)_transition\s*\(', stripped)
            if match:
                kind = depth
                table = {}
            elif kind is not None:
                match = re.match(r'(index_1|index_2|values)\s*\((.*)', stripped)
                if match:
                    table[match.group(1)] = match.group(2)
                elif 'values' in table and not table['values'].rstrip().endswith(');'):
                    table['values'] += stripped
        depth += line.count('{') - line.count('}')
        if kind is not None and depth <= kind:
            numbers = lambda field: [float(value) for value in re.findall(r'-?[\d.]+(?:e-?\d+)?', field)]
            slews = numbers(table['index_1'])
            loads = numbers(table['index_2'])
            values = numbers(table['values'])
            tables[cell].append((slews, loads, [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]))
            kind = None
        if depth <= 1:
            cell = None
    return tables


def interpolate(points, values, x):
    for index in range(len(points) - 1):
        if x <= points[index + 1] or index == len(points) - 2:
            share = (x - points[index]) / (points[index + 1] - points[index])
            return values[index] + share * (values[index + 1] - values[index])
    return values[0]


def reach(tables, input_transition, limit, wire_capacitance):
    """Wire in microns that a cell drives within a transition limit, from its worst arc."""
    worst = None
    for slews, loads, rows in tables:
        column = [interpolate(slews, [row[index] for row in rows], input_transition) for index in range(len(loads))]
        low, high = 0.0, loads[-1] * 4
        for _ in range(60):
            middle = (low + high) / 2
            if interpolate(loads, column, middle) <= limit:
                low = middle
            else:
                high = middle
        worst = low if worst is None else min(worst, low)
    return (worst or 0.0) / (wire_capacitance * 1e-3)


def read_spares(path):
    """The spare inventory: name, master, type, cluster and centre of every spare but the ties."""
    spares = []
    for line in pathlib.Path(path).read_text().splitlines():
        name, master, cluster, x, y = line.split()
        match = re.match(r'spare_(c\d+_\d+)_([a-z0-9]+)_\d+$', name)
        if match:
            spares.append((name, master, match.group(2), cluster, float(x), float(y)))
    return spares


def write_spare_liberty(source, costs, path):
    """A copy of the cell library with the spare types alone, each with its cost as area.

    A spare's cost is the inverse of its count in a cluster, so that synthesis for the least area
    takes the fewest spares and the scarce ones last.
    """
    lines = pathlib.Path(source).read_text().splitlines()
    output = []
    depth = 0
    cell = None
    kept = set()
    for line in lines:
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match and depth == 1:
            cell = match.group(1)
        if cell is None:
            if depth >= 1 or not output:
                output.append(line)
        elif cell in costs:
            if depth == 2 and re.match(r'\s*area\s*:', line):
                line = re.sub(r'area\s*:\s*[\d.]+', f'area : {costs[cell]:.4f}', line)
            output.append(line)
            kept.add(cell)
        depth += line.count('{') - line.count('}')
        if depth <= 1:
            cell = None
    if depth == 0 and output[-1].strip() != '}':
        output.append('}')
    missing = sorted(set(costs) - kept)
    if missing:
        sys.exit('metal_patch: no spare cell ' + ' '.join(missing) + ' in ' + str(source))
    pathlib.Path(path).write_text('\n'.join(output) + '\n')


def tie_scan_enable(netlist):
    """Hold scan enable at 0 in the proof, as in functional mode."""
    if SCAN_ENABLE in netlist.ports:
        netlist.cells['metal_scan_tie'] = ('sky130_fd_sc_hd__conb_1', {'LO': SCAN_ENABLE})
        netlist.driver[SCAN_ENABLE] = ('metal_scan_tie', 'LO')


def main():
    parser = argparse.ArgumentParser(description='Cut the changed cones to the layout and map them onto spare types.')
    parser.add_argument('--old', required=True, help='netlist synthesized from the RTL of the layout')
    parser.add_argument('--new', required=True, help='netlist synthesized from the changed RTL')
    parser.add_argument('--layout', required=True, help='netlist of the layout')
    parser.add_argument('--def', dest='def_path', required=True, help='DEF of the layout')
    parser.add_argument('--liberty', required=True, action='append')
    parser.add_argument('--map', required=True, help='synthesis command that maps the patch: OUTPUT SOURCE LIBERTY')
    parser.add_argument('--period', help='period in ns that the mapping aims at; the least area without it')
    parser.add_argument('--spares', required=True, help='spare inventory: name, master, cluster and centre in um')
    parser.add_argument('--transition', type=float, required=True, help='transition limit in ns that sets a reach')
    parser.add_argument('--input-transition', type=float, required=True, help='input transition in ns for the reach')
    parser.add_argument('--wire-capacitance', type=float, required=True, help='wire capacitance in fF per um')
    parser.add_argument('--work', required=True)
    parser.add_argument('--patch', required=True, help='Tcl file of the patch, for the layout')
    parser.add_argument('--report', required=True)
    parser.add_argument('--structure', action='append', default=[],
                        help='module in layout nets that replaces the cones of the endpoints that it drives')
    parser.add_argument('--start-report',
                        help='metal-only report of the layout, which names the spare flops that took registers')
    parser.add_argument('--removed', action='append', default=[],
                        help='output net of a register of the old netlist that the new one removes; the register stays '
                        'in the layout, and the patch must take every load of its output but scan data pins')
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    library = read_liberty(arguments.liberty)
    functions = read_functions(arguments.liberty)
    print('metal_patch: reading the netlists')
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    layout = Netlist(arguments.layout, library)
    taken = read_taken_flops(arguments.start_report) if arguments.start_report else {}
    rename_registers(layout, taken)
    layout_names = dict(taken)
    if old.ports != new.ports:
        sys.exit('metal_patch: the two synthesized netlists have different ports')
    cell_counts = [len(old.cells), len(new.cells), len(layout.cells)]

    # Changed endpoints, as the patch search of release 1.1 finds them
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    old_state = {name for name in old.cells if old.is_state(name)}
    new_state = {name for name in new.cells if new.is_state(name)}
    missing = sorted(old_state - new_state)
    removed = []
    for net in arguments.removed:
        names = [name for name in missing if old.cells[name][1].get('Q') == net]
        if len(names) != 1:
            sys.exit(f'metal_patch: {net} is given as the output of a removed register, but no register of the old '
                     'netlist alone drives it')
        if names[0] not in layout.cells:
            sys.exit(f'metal_patch: removed register {names[0]} is not in the layout')
        removed += names
    unexpected = [name for name in missing if name not in removed]
    if unexpected:
        sys.exit('metal_patch: registers of the old netlist are missing from the new one: ' + ' '.join(unexpected[:20]))
    added = sorted(new_state - old_state)
    old_cones = Cones(old)
    new_cones = Cones(new)
    shared = set(old_ends) & set(new_ends)
    same = {key for key in shared if old_cones.hash(old_ends[key]) == new_cones.hash(new_ends[key])}
    print(f'metal_patch: proving {len(shared - same)} endpoints whose cones differ in structure')
    with contextlib.redirect_stdout(io.StringIO()):
        proved, differ = prove(shared - same, old, new, old_cones, new_cones, old_ends, new_ends,
                               arguments.liberty[0], work / 'endpoints') if shared - same else (set(), set())
    changed = sorted(differ | (set(new_ends) - set(old_ends)))
    print(f'metal_patch: {len(shared)} shared endpoints, {len(same)} alike in structure, {len(proved)} proved equal, '
          f'{len(differ)} differ, {len(set(new_ends) - set(old_ends))} new')
    structures = [read_structure(path) for path in arguments.structure]
    covered = {target for ports, _, _ in structures for _, _, _, kind, targets in ports if kind == 'pins' for target in targets}
    covered |= {target for _, _, covers in structures for target in covers}
    for cell, pin in covered:
        if cell not in layout.cells or pin not in layout.cells[cell][1]:
            sys.exit(f'metal_patch: a structure drives {cell}/{pin}, which the layout does not have')
    changed = [key for key in changed if key not in covered]
    missing = sorted(name for name in old_state & new_state if name not in layout.cells)
    if missing:
        sys.exit('metal_patch: registers missing from the layout: ' + ' '.join(missing[:20]))
    for name in added:
        if re.sub(r'_\d+$', '', new.cells[name][0]) != 'sky130_fd_sc_hd__dfxtp':
            sys.exit(f'metal_patch: new register {name} is a {new.cells[name][0]}, which no spare replaces')
        clock = new.clock_source(name)
        if clock != [('port', 'clk_core')]:
            sys.exit(f'metal_patch: new register {name} is clocked from {clock}; a spare flop hangs on an ungated '
                     'leaf of clk_core only')

    # Net values of both netlists on random patterns, scan enable at 0
    print('metal_patch: simulating the changed cones and the layout')
    cone_cells, _ = new_cones.members([new_ends[key] for key in changed])
    cone_nets = {new_ends[key] for key in changed}
    for name in cone_cells:
        master, connections = new.cells[name]
        cone_nets |= {net for pin, net in connections.items() if new.base(pin) in library[master]['inputs']}
        cone_nets |= {net for pin, net in connections.items() if new.base(pin) in library[master]['outputs']}
    simulation = Simulation(functions, arguments.seed)
    new_values = simulation.run(new, sorted(cone_nets))
    layout_nets = sorted(net for net, driver in layout.driver.items()
                         if not driver[0].startswith('spare_') and driver[0] != 'undriven')
    layout_values = simulation.run(layout, layout_nets)
    by_value = collections.defaultdict(list)
    for net in layout_nets:
        by_value[layout_values[net].tobytes()].append(net)

    # Rank the layout nets of equal value: same polarity first, then nearest to the endpoints
    places = read_places(arguments.def_path)

    def place(driver):
        return places.get(driver if driver[0] == 'port' else driver[0])

    anchors = {}
    for key in changed:
        if key[0] in places:
            anchors[key] = places[key[0]]
        else:
            points = [place(leaf) for leaf in new_cones.members([new_ends[key]])[1] if place(leaf)]
            anchors[key] = tuple(sum(axis) / len(points) for axis in zip(*points)) if points else (0.0, 0.0)
    net_anchor = collections.defaultdict(list)
    for key in changed:
        cells, _ = new_cones.members([new_ends[key]])
        nets = {new_ends[key]} | {net for name in cells for pin, net in new.cells[name][1].items()}
        for net in nets:
            net_anchor[net].append(anchors[key])

    def distance(net, layout_net):
        point = place(layout.driver[layout_net])
        if point is None or not net_anchor[net]:
            return 1e9
        return sum(abs(point[0] - x) + abs(point[1] - y) for x, y in net_anchor[net]) / len(net_anchor[net])

    # Drivers too weak to reach a cluster next door rank after the others
    # A patch input reaches a spare a cluster away, some 100 um or more.
    driver_tables = read_transitions(arguments.liberty[0], {master for master, _ in layout.cells.values()
                                                             if master.startswith('sky130_fd_sc_hd__')})
    driver_reach = {master: reach(table, arguments.input_transition, arguments.transition, arguments.wire_capacitance)
                    for master, table in driver_tables.items()}

    def weak(layout_net):
        driver = layout.driver[layout_net]
        return driver[0] != 'port' and driver_reach.get(layout.cells[driver[0]][0], 0) < WEAK_REACH

    candidates = {}
    for net in sorted(cone_nets):
        if new.leaf(net) is not None and new.leaf(net)[0] in added:
            continue
        value = new_values[net]
        ranked = [(0, layout_net) for layout_net in by_value.get(value.tobytes(), [])]
        ranked += [(1, layout_net) for layout_net in by_value.get((~value).tobytes(), [])]
        ranked.sort(key=lambda item: (layout.driver[item[1]][0] == 'port', weak(item[1]), item[0], distance(net, item[1]),
                                      item[1]))
        if ranked:
            candidates[net] = ranked[:CANDIDATES]
    print(f'metal_patch: {len(cone_nets)} nets in the changed cones, {len(candidates)} equal to layout nets '
          'on random patterns')

    # Prove the candidates by SAT, with scan enable held at 0 in both netlists
    # A complement is proved against an inverter added to the layout netlist in memory only.
    tie_scan_enable(new)
    tie_scan_enable(layout)
    pairs = {}
    layout_ends = {}
    cone_ends = {}
    for net, ranked in candidates.items():
        for inverted, layout_net in ranked:
            key = (net, layout_net, inverted)
            pairs[key] = None
            cone_ends[key] = net
            if inverted:
                inverse = f'metal_inverse_{len(layout_ends)}'
                layout.cells[inverse] = ('sky130_fd_sc_hd__inv_1', {'A': layout_net, 'Y': inverse})
                layout.driver[inverse] = (inverse, 'Y')
                layout_ends[key] = inverse
            else:
                layout_ends[key] = layout_net
    print(f'metal_patch: proving {len(pairs)} pairs of nets')
    with contextlib.redirect_stdout(io.StringIO()):
        matched_pairs, _ = prove(set(pairs), layout, new, Cones(layout), Cones(new), layout_ends, cone_ends,
                                 arguments.liberty[0], work / 'cut')
    matches = {}
    for net, ranked in candidates.items():
        for inverted, layout_net in ranked:
            if (net, layout_net, inverted) in matched_pairs:
                matches[net] = (layout_net, inverted)
                break
    print(f'metal_patch: {len(matches)} nets proved equal to a layout net or its complement')

    # Walk back from each endpoint and stop at the first net that the layout already has
    patch_cells = set()
    inputs = {}
    per_endpoint = {}
    for key in changed:
        own = set()
        queue = collections.deque([new_ends[key]])
        seen = set()
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            if net in matches:
                inputs[net] = ('layout',) + matches[net]
                continue
            leaf = new.leaf(net)
            if leaf is not None:
                if leaf[0] in added:
                    inputs[net] = ('new', leaf[0], leaf[1])
                    continue
                sys.exit(f'metal_patch: leaf {leaf} of the new netlist has no equal in the layout')
            name, _ = new.driver[net]
            own.add(name)
            master, connections = new.cells[name]
            for pin, connected in sorted(connections.items()):
                if new.base(pin) in library[master]['inputs']:
                    queue.append(connected)
        patch_cells |= own
        per_endpoint[key] = (len(new_cones.members([new_ends[key]])[0]), len(own))

    # Endpoints that the layout already drives with the new function need no patch
    unchanged = []
    moved = []
    for key in changed:
        net = new_ends[key]
        if key[0] in layout.cells and net in matches and not matches[net][1]:
            current = layout.cells[key[0]][1].get(key[1])
            if current == matches[net][0]:
                unchanged.append(key)
                continue
        moved.append(key)

    # The cut patch as a module whose inputs are layout nets
    names = {}
    lines = []
    ports = []
    input_references = {}
    for net, entry in sorted(inputs.items()):
        if entry[0] == 'layout':
            _, layout_net, inverted = entry
            reference = layout.driver[layout_net]
        else:
            reference = ('new', entry[1], entry[2])
            inverted = False
        if reference not in input_references:
            input_references[reference] = identifier('in', len(input_references))
            ports.append(('input', input_references[reference]))
        if inverted:
            names[net] = identifier('inverse', len(names))
            lines.append(f'  assign {names[net]} = ~{input_references[reference]};')
        else:
            names[net] = input_references[reference]
    wires = []
    for name in sorted(patch_cells):
        master, connections = new.cells[name]
        for pin, net in connections.items():
            if new.base(pin) in library[master]['outputs'] and net not in names:
                names[net] = identifier('net', len(wires))
                wires.append(names[net])
    for name in sorted(patch_cells):
        master, connections = new.cells[name]
        for pin, net in sorted(connections.items()):
            if new.base(pin) not in library[master]['outputs']:
                continue
            tree = functions[master][pin]
            pin_names = {used: names[connections[used]] if used in connections else "1'b0" for used in pins_of(tree)}
            lines.append(f'  assign {names[net]} = {verilog(tree, pin_names)};')
    outputs = {}
    for key in moved:
        outputs[key] = identifier('out', len(outputs))
        ports.append(('output', outputs[key]))
        lines.append(f'  assign {outputs[key]} = {names[new_ends[key]]};')

    # The structures, in layout nets, beside the cut cones
    # Inner names take a prefix of their own structure. An output that replaces a layout net
    # drives every load of that net but those of cells that the structures leave driving nothing.
    structure_outputs = []
    structure_wires = []
    for index, (structure_ports, body, _) in enumerate(structures):
        prefix = f'structure{index}_'
        for direction, name, bounds, kind, targets in structure_ports:
            structure_wires.append((prefix + name, bounds))
            if direction == 'input':
                bits = []
                for net in targets:
                    if net not in layout.driver:
                        sys.exit(f'metal_patch: structure input {name} names {net}, which has no driver in the layout')
                    reference = layout.driver[net]
                    if reference not in input_references:
                        input_references[reference] = identifier('in', len(input_references))
                        ports.append(('input', input_references[reference]))
                    bits.append(input_references[reference])
                lines.append(f'  assign {prefix}{name} = {{{", ".join(reversed(bits))}}};')
            else:
                out = identifier('out', len(outputs) + len(structure_outputs))
                ports.append(('output', out))
                lines.append(f'  assign {out} = {prefix}{name};')
                structure_outputs.append((out, kind, targets[0]))
        renamed = re.sub(r"(?<!['\w$\\.])([A-Za-z_]\w*)",
                         lambda match: match.group(1) if match.group(1) in KEYWORDS or match.group(1) in library
                         else prefix + match.group(1), body)
        lines.append(renamed)
    source = work / 'patch.v'
    with open(source, 'w') as handle:
        handle.write(f'module metal_patch ({", ".join(name for _, name in ports)});\n')
        for direction, name in ports:
            handle.write(f'  {direction} {name};\n')
        for name in sorted(set(names.values()) - {name for _, name in ports}):
            handle.write(f'  wire {name};\n')
        for name, bounds in structure_wires:
            handle.write(f'  wire [{bounds[0]}:{bounds[1]}] {name};\n' if bounds else f'  wire {name};\n')
        handle.write('\n'.join(lines) + '\nendmodule\n')

    # Free spares and the reach of every type and of the drivers of the patch inputs
    # A spare is free while each of its inputs is on its cluster's tie net.
    spares = read_spares(arguments.spares)
    free = []
    for name, master, label, cluster, x, y in spares:
        if name in layout_names.values():
            continue
        if name not in layout.cells:
            sys.exit(f'metal_patch: spare {name} of the inventory is not in the layout netlist')
        cell_master, connections = layout.cells[name]
        tied = all(net == f'spare_{cluster}_tie_lo' for pin, net in connections.items()
                   if layout.base(pin) in library[cell_master]['inputs'])
        if tied and label not in NOT_LOGIC:
            free.append((name, master, label, x, y))
    spare_types = {master: label for _, master, label, _, _ in free}
    driver_masters = {layout.cells[reference[0]][0] for reference in input_references if reference[0] not in ('port', 'new')}
    tables = read_transitions(arguments.liberty[0], set(spare_types) | driver_masters | {SPARE_FLOP})
    reaches = {master: reach(tables[master], arguments.input_transition, arguments.transition, arguments.wire_capacitance)
               for master in tables}
    points = list(anchors.values())
    for _, kind, target in structure_outputs:
        cells = [target[0]] if kind == 'pins' else [name for name, (_, connections) in layout.cells.items()
                                                     if target in connections.values()]
        points += [places[name] for name in cells if name in places]

    def free_within(master):
        return sum(1 for _, free_master, _, x, y in free if free_master == master
                   and min(abs(x - px) + abs(y - py) for px, py in points) <= reaches[master])

    available = {master: free_within(master) for master in spare_types}
    print('metal_patch: free spares within reach of the endpoints: ' +
          ', '.join(f'{spare_types[master]} {count} ({reaches[master]:.0f} um)' for master, count in sorted(available.items())))

    # Map the patch with the spare types alone, each at a cost that falls with its free count
    # Where a type is still short, the mapping is run again with that type barred, and the stage
    # fails with the shortfall rather than reach far for spares.
    barred = set()
    while True:
        costs = {master: 1.0 / max(1, available[master]) for master in spare_types if master not in barred}
        print(f'metal_patch: mapping {len(patch_cells)} gates onto the spare types'
              + (f', {", ".join(spare_types[master] for master in sorted(barred))} barred' if barred else ''))
        mapped_dir = work / 'mapped'
        write_spare_liberty(arguments.liberty[0], costs, work / 'spares.lib')
        command = shlex.split(arguments.map) + [str(mapped_dir), str(source), str(work / 'spares.lib')]
        command += [arguments.period] if arguments.period else []
        result = subprocess.run(command, capture_output=True, text=True)
        (work / 'map.log').write_text(result.stdout + result.stderr)
        if result.returncode != 0 or not (mapped_dir / 'mapped.v').exists():
            sys.exit(f'metal_patch: the mapping failed, see {work / "map.log"}')
        mapped = Netlist(mapped_dir / 'mapped.v', library)
        needed = collections.Counter(master for master, _ in mapped.cells.values())
        short = {master: count - available[master] for master, count in needed.items() if count > available[master]}
        # A type that a structure gives by name stays, and its gates beyond reach are listed later
        fixed_types = {master for _, body, _ in structures for master in re.findall(r'\b(sky130_fd_sc_hd__\w+)\s', body)}
        for master in sorted(set(short) & fixed_types):
            print(f'metal_patch: {spare_types[master]} short within reach by {short.pop(master)}, as a structure gives it')
        if not short:
            break
        scarce = max(short, key=lambda master: (short[master], master))
        if spare_types[scarce] in ('inv', 'nand2', 'buf') or len(costs) <= 3:
            sys.exit('metal_patch: spares short within reach of the endpoints: ' +
                     ', '.join(f'{spare_types[master]} {needed[master]} needed, {available[master]} free'
                               for master in sorted(short)))
        barred.add(scarce)
    mapped_text = (mapped_dir / 'mapped.v').read_text()
    alias = {}
    for target, value in re.findall(r'^\s*assign\s+(\\\S+|\w+)\s*=\s*(\\\S+|[\w\']+)\s*;', mapped_text, re.M):
        if "'" in value:
            sys.exit(f'metal_patch: the mapped patch ties {target} to a constant, which needs a tie the patch does not take')
        alias[target.lstrip('\\')] = value.lstrip('\\')

    def resolve(net):
        while net in alias:
            net = alias[net]
        return net

    gates = []
    for name, (master, connections) in sorted(mapped.cells.items()):
        gates.append((name, spare_types[master], master, {pin: resolve(net) for pin, net in connections.items()}))
    near = {name for name in mapped.cells if 'repeat' in name}

    # Structure outputs that replace a layout net: the loads that they take over
    replaced = {target: out for out, kind, target in structure_outputs if kind == 'loads'}
    for net in replaced:
        if net not in layout.driver or layout.driver[net][0] in ('port', 'undriven'):
            sys.exit(f'metal_patch: a structure replaces {net}, which no cell of the layout drives')
    dead = set()
    for name, (master, connections) in layout.cells.items():
        driven = [net for pin, net in connections.items() if layout.base(pin) in library[master]['outputs']]
        if driven and all(net in replaced for net in driven):
            dead.add(name)
    structure_endpoints = []
    for out, kind, target in structure_outputs:
        if kind == 'pins':
            structure_endpoints.append((target[0], target[1], out))
            continue
        loads = sorted((name, pin) for name, (master, connections) in layout.cells.items() if name not in dead
                       for pin, net in connections.items() if net == target and layout.base(pin) in library[master]['inputs'])
        structure_endpoints += [(name, pin, out) for name, pin in loads]

    # Cells whose every load moves to the patch, by pin as well as by net
    moved_pins = {(name, pin) for name, pin, _ in structure_endpoints}
    moved_pins |= {key for key in moved if key[0] in layout.cells}
    net_loads = collections.defaultdict(set)
    for name, (master, connections) in layout.cells.items():
        for pin, net in connections.items():
            if layout.base(pin) in library[master]['inputs']:
                net_loads[net].add((name, pin))
    unloaded = set(dead)
    for net in {layout.cells[name][1][pin] for name, pin in moved_pins}:
        driver = layout.driver.get(net, ('undriven', net))[0]
        if driver in ('port', 'undriven') or driver in unloaded:
            continue
        master, connections = layout.cells[driver]
        driven = [net for pin, net in connections.items() if layout.base(pin) in library[master]['outputs']]
        if all(net_loads[net] <= moved_pins for net in driven):
            unloaded.add(driver)

    # A removed register may keep only its scan chain, so no function reads it after the patch
    for name in removed:
        q_net = layout.cells[name][1].get('Q')
        kept = sorted(load for load in net_loads.get(q_net, set()) if load not in moved_pins and load[1] != 'SCD')
        if kept:
            sys.exit(f'metal_patch: removed register {name} still drives ' +
                     ' '.join(f'{cell}/{pin}' for cell, pin in kept[:10]))
        print(f'metal_patch: removed register {name} keeps {len(net_loads.get(q_net, set()) - moved_pins)} scan loads')

    # Prove every output of the mapped patch in the layout netlist
    # The mapped gates join a copy of the layout netlist, a new register as a flop of its name. An
    # output that the new netlist has as an endpoint must equal it there, and one that replaces a
    # layout net or feeds another pin must equal the net that it replaces.
    inverse_input = {name: reference for reference, name in input_references.items()}
    patched = Netlist.__new__(Netlist)
    patched.__dict__.update(layout.__dict__)
    patched.cells = dict(layout.cells)
    patched.driver = dict(layout.driver)

    def patched_net(net):
        net = resolve(net)
        if net in inverse_input:
            reference = inverse_input[net]
            if reference[0] == 'port':
                return reference[1]
            if reference[0] == 'new':
                return f'metal_new_{reference[1]}'
            return layout.cells[reference[0]][1][reference[1]]
        return f'metal_mapped_{net}'

    for name in added:
        q_net = f'metal_new_{name}'
        patched.cells[name] = ('sky130_fd_sc_hd__dfxtp_1', {'Q': q_net, 'D': 'metal_new_unused', 'CLK': 'clk_core'})
        patched.driver[q_net] = (name, 'Q')
    for name, label, master, connections in gates:
        cell = f'metal_mapped_{name}'
        patched.cells[cell] = (master, {pin: patched_net(net) for pin, net in connections.items()})
        for pin, net in connections.items():
            if patched.base(pin) in library[master]['outputs']:
                patched.driver[patched_net(net)] = (cell, pin)
    against_new = {}
    against_layout = {}
    for key in moved:
        against_new[key] = (patched_net(outputs[key]), new_ends[key])
    for out, kind, target in structure_outputs:
        if kind == 'loads':
            against_layout[('net', target)] = (patched_net(out), target)

    # Every state element that a rewired pin reaches must then equal the new netlist
    # The pins are rewired in the copy, with each copy that the clock tree made of a clock gate.
    rewired = {}
    for name, pin, out in structure_endpoints:
        for cell in [name] + sorted(cell for cell in layout.cells if re.fullmatch(re.escape(name) + r'_copy\d+', cell)):
            master, connections = patched.cells[cell]
            patched.cells[cell] = (master, {**connections, pin: patched_net(out)})
            rewired[(cell, pin)] = patched_net(out)
    loads = collections.defaultdict(list)
    for cell, (master, connections) in patched.cells.items():
        for pin, net in connections.items():
            if patched.base(pin) in library[master]['inputs']:
                loads[net].append((cell, pin))
    queue = collections.deque(rewired)
    seen = set()
    while queue:
        cell, pin = queue.popleft()
        if (cell, pin) in seen:
            continue
        seen.add((cell, pin))
        if patched.is_state(cell):
            key = (re.sub(r'_copy\d+$', '', cell), pin)
            if key not in new_ends:
                sys.exit(f'metal_patch: the patch reaches {cell}/{pin}, which the new netlist has no endpoint for')
            against_new[(cell, pin)] = (patched.cells[cell][1][pin], new_ends[key])
            continue
        master, connections = patched.cells[cell]
        for out_pin, net in connections.items():
            if patched.base(out_pin) in library[master]['outputs']:
                queue.extend(loads[net])
    unreached = sorted(key for key in covered if key in new_ends and key not in against_new)
    if unreached:
        sys.exit(f'metal_patch: the structures cover endpoints that they do not reach: {unreached}')
    print(f'metal_patch: proving {len(against_new)} outputs against the new netlist and {len(against_layout)} against '
          'the layout nets that they replace')
    failed = []
    for label, reference, checks in (('new', new, against_new), ('layout', layout, against_layout)):
        if not checks:
            continue
        with contextlib.redirect_stdout(io.StringIO()):
            _, differ = prove(set(checks), patched, reference, Cones(patched), Cones(reference),
                              {key: value[0] for key, value in checks.items()},
                              {key: value[1] for key, value in checks.items()},
                              arguments.liberty[0], work / f'outputs_{label}')
        failed += [f'{key} against the {label} netlist' for key in sorted(differ)]
    if failed:
        sys.exit('metal_patch: outputs of the mapped patch not proved equal: ' + '; '.join(failed))
    proved_outputs = len(against_new) + len(against_layout)

    # The patch for the layout
    patch = ['# generated by eco/metal_patch.py from the synthesized netlists and the layout netlist; do not edit']
    patch.append('set metal_inputs {')
    for name, reference in sorted(inverse_input.items(), key=lambda item: int(item[0].split('_')[1])):
        if reference[0] == 'new':
            text = f'new {tcl_word(reference[1])} {reference[2]}'
        elif reference[0] == 'port':
            text = f'port {tcl_word(reference[1])}'
        else:
            text = f'pin {tcl_word(layout_names.get(reference[0], reference[0]))} {reference[1]}'
        patch.append(f'  {{{name} {{{text}}}}}')
    patch.append('}')
    patch.append('set metal_gates {')
    for index, (name, label, master, connections) in enumerate(gates):
        pins = ' '.join(f'{{{pin} {net}}}' for pin, net in sorted(connections.items()))
        patch.append(f'  {{gate_{index} {label} {master} {{{pins}}}{" near" if name in near else ""}}}')
    patch.append('}')
    patch.append('set metal_flops {')
    for name in added:
        master, connections = new.cells[name]
        d_key = (name, 'D')
        q_reference = input_references.get(('new', name, 'Q'))
        pins = [f'{{D {resolve(outputs[d_key])}}}'] if d_key in outputs else []
        if q_reference:
            pins.append(f'{{Q {q_reference}}}')
        patch.append(f'  {{{tcl_word(name)} {SPARE_FLOP} clk_core {{{" ".join(pins)}}}}}')
    patch.append('}')
    patch.append('set metal_endpoints {')
    for key in moved:
        if key[0] in added:
            continue
        patch.append(f'  {{{tcl_word(layout_names.get(key[0], key[0]))} {key[1]} {resolve(outputs[key])}}}')
    for name, pin, out in structure_endpoints:
        patch.append(f'  {{{tcl_word(layout_names.get(name, name))} {pin} {resolve(out)}}}')
    patch.append('}')
    patch.append('set metal_reach {')
    for master, label in sorted(spare_types.items(), key=lambda item: item[1]):
        patch.append(f'  {label} {reaches[master]:.0f}')
    patch.append(f'  flop {reaches[SPARE_FLOP]:.0f}')
    patch.append('}')
    patch.append('set metal_input_reach {')
    for name, reference in sorted(inverse_input.items(), key=lambda item: int(item[0].split('_')[1])):
        if reference[0] == 'new':
            value = reaches[SPARE_FLOP]
        elif reference[0] == 'port':
            value = 0
        else:
            value = reaches.get(layout.cells[reference[0]][0], 0)
        patch.append(f'  {name} {value:.0f}')
    patch.append('}')
    pathlib.Path(arguments.patch).write_text('\n'.join(patch) + '\n')

    # Report
    by_type = collections.Counter(label for _, label, _, _ in gates)
    report = [
        f'old netlist {arguments.old}: {cell_counts[0]} cells, {len(old_state)} state elements',
        f'new netlist {arguments.new}: {cell_counts[1]} cells, {len(new_state)} state elements',
        f'layout netlist {arguments.layout}: {cell_counts[2]} cells',
        f'shared endpoints {len(shared)}: {len(same)} alike in structure, {len(proved)} proved equal, {len(differ)} differ',
        f'new state elements {len(added)}',
        'removed state elements, kept in the layout for their scan chains: ' + (' '.join(removed) or 'none'),
        f'cone gates {len(cone_cells)}, cut to {len(patch_cells)}, mapped to {len(gates)} spare gates and {len(added)} spare flops',
        f'nets of the cones {len(cone_nets)}: {len(candidates)} equal to layout nets on {WORDS * 64} random patterns, '
        f'{len(matches)} proved',
        'spare gates by type: ' + ', '.join(f'{label} {count}' for label, count in sorted(by_type.items())),
        'free within reach of the endpoints: ' + ', '.join(f'{spare_types[master]} {count} ({reaches[master]:.0f} um)'
                                                            for master, count in sorted(available.items())),
        'types barred after a shortfall: ' + (', '.join(spare_types[master] for master in sorted(barred)) or 'none'),
        f'outputs of the mapped patch proved equal by SAT: {proved_outputs}',
        f'structures {len(structures)}: {len(structure_outputs)} outputs, {len(structure_endpoints)} pins rewired, '
        f'{len(unloaded)} layout cells left driving nothing',
        '',
        'changed endpoints (cone gates, cut gates):',
    ]
    for key in changed:
        state = 'new ' if key[0] in added else 'same' if key in unchanged else '    '
        report.append(f'  {state} {key[0]} {key[1]}: {per_endpoint[key][0]} -> {per_endpoint[key][1]}')
    for out, kind, target in structure_outputs:
        report.append(f'  structure {out} {kind} {" ".join(target) if kind == "pins" else target}')
    report += ['', 'layout cells left driving nothing: ' + ' '.join(sorted(unloaded))]
    report += ['', 'patch inputs:']
    for name, reference in sorted(inverse_input.items(), key=lambda item: int(item[0].split('_')[1])):
        nets = sorted({layout_net for entry in inputs.values() if entry[0] == 'layout'
                       for layout_net in [entry[1]] if layout.driver[layout_net] == reference})
        report.append(f'  {name} {" ".join(reference)} {" ".join(nets)}')
    report += ['', 'mapped gates:']
    for index, (name, label, master, connections) in enumerate(gates):
        report.append(f'  gate_{index} {master} ' + ' '.join(f'{pin}={net}' for pin, net in sorted(connections.items())))
    report += ['', 'new flops:'] + [f'  {name} on {SPARE_FLOP}, clock clk_core ungated' for name in added]
    pathlib.Path(arguments.report).write_text('\n'.join(report) + '\n')
    print('\n'.join(f'metal_patch: {line}' for line in report[:13]))


if __name__ == '__main__':
    main()
