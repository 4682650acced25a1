#!/usr/bin/env python3
# Functional patch between two synthesized netlists

import argparse
import collections
import hashlib
import pathlib
import re
import subprocess
import sys

CELL_PATTERN = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN_PATTERN = re.compile(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', re.S)
PORT_PATTERN = re.compile(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;', re.M)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def read_liberty(paths):
    """Pin directions, clock pins and the sequential flag of every cell."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        for line in pathlib.Path(path).read_text().splitlines():
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
            if match and depth == 1:
                cell = {'inputs': set(), 'outputs': set(), 'clocks': set(), 'sequential': False}
                cells[match.group(1)] = cell
            elif cell is not None:
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', text)
                if match:
                    pin = match.group(2)
                elif re.match(r'(ff|latch|statetable|clock_gating_integrated_cell|memory)\b', text):
                    cell['sequential'] = True
                elif pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match:
                        kind = {'input': 'inputs', 'output': 'outputs'}.get(match.group(1))
                        if kind:
                            cell[kind].add(pin)
                    if re.match(r'clock\s*:\s*"?true"?', text):
                        cell['clocks'].add(pin)
            depth += line.count('{') - line.count('}')
            if depth <= 1:
                pin = None
            if depth <= 0:
                cell = None
    return cells


class Netlist:
    def __init__(self, path, library):
        text = pathlib.Path(path).read_text()
        body = text[text.index(');', text.index('module')) + 2:text.rindex('endmodule')]
        self.ports = {}
        for direction, _, high, low, name in PORT_PATTERN.findall(body):
            if high:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f'{name}[{bit}]'] = direction
            else:
                self.ports[name] = direction
        self.cells = {}
        for master, name, pins in CELL_PATTERN.findall(body):
            if master in ('input', 'output', 'wire', 'assign'):
                continue
            if master not in library:
                sys.exit(f'find_patch: {path}: cell {clean(name)} has master {master}, which no Liberty file holds')
            connections = {}
            for pin, net in PIN_PATTERN.findall(pins):
                net = net.strip()
                if not net:
                    continue
                if net.startswith('{'):
                    bits = [clean(bit) for bit in net.strip('{} \n').split(',')]
                    for index, bit in enumerate(bits):
                        connections[f'{pin}[{len(bits) - 1 - index}]'] = bit
                else:
                    connections[pin] = clean(net)
            self.cells[clean(name)] = (master, connections)
        self.library = library
        self.driver = {}
        for name, (master, connections) in self.cells.items():
            cell = library[master]
            for pin, net in connections.items():
                if self.base(pin) in cell['outputs']:
                    if net in self.driver:
                        sys.exit(f'find_patch: {path}: net {net} has two drivers')
                    self.driver[net] = (name, pin)
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('port', port)

    @staticmethod
    def base(pin):
        return pin.split('[')[0]

    def is_state(self, name):
        cell = self.library[self.cells[name][0]]
        return cell['sequential'] or self.cells[name][0].startswith('sky130_sram')

    def clock_source(self, name):
        """The cells or ports that drive a state element's clock pins."""
        master, connections = self.cells[name]
        return sorted(self.driver.get(net, ('undriven', net)) for pin, net in connections.items()
                      if self.base(pin) in self.library[master]['clocks'])

    def endpoints(self):
        """State-element inputs other than clocks, and output ports, each with its net."""
        found = {}
        for name, (master, connections) in self.cells.items():
            if not self.is_state(name):
                continue
            cell = self.library[master]
            for pin, net in connections.items():
                if self.base(pin) in cell['inputs'] and self.base(pin) not in cell['clocks']:
                    found[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == 'output':
                found[('port', port)] = port
        return found

    def leaf(self, net):
        """The leaf that drives a net, or None where a combinational cell drives it."""
        driver = self.driver.get(net)
        if driver is None:
            return ('undriven', net)
        if driver[0] == 'port' or self.is_state(driver[0]):
            return driver
        return None


class Cones:
    """Structural hashes and cone members of one netlist."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.hashes = {}

    def hash(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            leaf = self.netlist.leaf(current)
            if leaf is not None:
                self.hashes[current] = hashlib.sha1(repr(('leaf',) + leaf).encode()).hexdigest()
                stack.pop()
                continue
            name, out_pin = self.netlist.driver[current]
            master, connections = self.netlist.cells[name]
            inputs = sorted((pin, connected) for pin, connected in connections.items()
                            if self.netlist.base(pin) in self.netlist.library[master]['inputs'])
            missing = [connected for _, connected in inputs if connected not in self.hashes]
            if missing:
                stack.extend(missing)
                continue
            key = (master, out_pin, tuple((pin, self.hashes[connected]) for pin, connected in inputs))
            self.hashes[current] = hashlib.sha1(repr(key).encode()).hexdigest()
            stack.pop()
        return self.hashes[net]

    def members(self, nets):
        """Combinational cells of the cones of some nets, and the leaves that they stop at."""
        cells = set()
        leaves = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.netlist.leaf(net)
            if leaf is not None:
                leaves.add(leaf)
                continue
            name, _ = self.netlist.driver[net]
            cells.add(name)
            master, connections = self.netlist.cells[name]
            for pin, connected in connections.items():
                if self.netlist.base(pin) in self.netlist.library[master]['inputs']:
                    stack.append(connected)
        return cells, leaves


def identifier(prefix, index):
    return f'{prefix}_{index}'


def write_cone_module(path_handle, module, netlist, cones, endpoints, leaf_names, end_names, prefix):
    """One netlist's cones as a module whose ports are the shared leaves and endpoints.

    Inner wires and cells carry a prefix of their own, so that only the ports match by name.
    """
    cells, _ = cones.members([endpoints[key] for key in end_names])
    local = {}

    def signal(net):
        leaf = netlist.leaf(net)
        if leaf is not None:
            return leaf_names[leaf]
        if net not in local:
            local[net] = identifier(f'{prefix}_wire', len(local))
        return local[net]

    lines = []
    for name in sorted(cells):
        master, connections = netlist.cells[name]
        pins = ', '.join(f'.{pin}({signal(net)})' for pin, net in sorted(connections.items()))
        lines.append(f'  {master} {identifier(f"{prefix}_cell", len(lines))} ({pins});')
    outputs = [f'  assign {end_names[key]} = {signal(endpoints[key])};' for key in end_names]
    ports = list(leaf_names.values()) + list(end_names.values())
    path_handle.write(f'module {module} ({", ".join(ports)});\n')
    for name in leaf_names.values():
        path_handle.write(f'  input {name};\n')
    for name in end_names.values():
        path_handle.write(f'  output {name};\n')
    for name in sorted(set(local.values())):
        path_handle.write(f'  wire {name};\n')
    path_handle.write('\n'.join(lines + outputs) + '\nendmodule\n')


def prove(candidates, old, new, old_cones, new_cones, old_ends, new_ends, liberty, work):
    """Split the candidate endpoints into proved equal and not proved equal by SAT."""
    leaves = set()
    for key in candidates:
        leaves |= old_cones.members([old_ends[key]])[1]
        leaves |= new_cones.members([new_ends[key]])[1]
    leaf_names = {leaf: identifier('leaf', index) for index, leaf in enumerate(sorted(leaves))}
    end_names = {key: identifier('end', index) for index, key in enumerate(sorted(candidates))}
    work.mkdir(parents=True, exist_ok=True)
    with open(work / 'cones.v', 'w') as handle:
        write_cone_module(handle, 'cones_old', old, old_cones, old_ends, leaf_names, end_names, 'old')
        write_cone_module(handle, 'cones_new', new, new_cones, new_ends, leaf_names, end_names, 'new')
    # Build one miter with an equality output for each endpoint, then sweep it with SAT
    # The sweep merges only what it proves equal, so an equality output that ends up constant 1 is
    # proved, and every other endpoint counts as changed.
    script = work / 'miter.ys'
    script.write_text('\n'.join([
        f'read_liberty -ignore_miss_func {liberty}',
        f'read_verilog {work / "cones.v"}',
        'hierarchy -check',
        'flatten',
        'opt_clean',
        'miter -equiv -flatten -make_outcmp cones_old cones_new miter',
        'hierarchy -top miter',
        'flatten',
        'opt_clean',
        'techmap',
        'aigmap',
        'opt_clean',
        f'write_aiger -map {work / "miter.map"} {work / "miter.aig"}',
    ]) + '\n')
    print(f'find_patch: proving {len(candidates)} endpoints whose cones differ in structure')
    environment = {'TMPDIR': '/tmp', 'PATH': '/usr/local/bin:/usr/bin:/bin'}
    result = subprocess.run(['yosys', '-q', '-l', str(work / 'miter.log'), '-s', str(script)],
                            capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        sys.exit(f'find_patch: the miter was not built:\n{result.stderr[-2000:]}')
    result = subprocess.run(['yosys-abc', '-c', f'&r {work / "miter.aig"}; &ps; &fraig -x; &ps; &w {work / "swept.aig"}'],
                            capture_output=True, text=True, env=environment)
    (work / 'sweep.log').write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (work / 'swept.aig').exists():
        sys.exit(f'find_patch: the SAT sweep did not run, see {work / "sweep.log"}')
    outputs = {}
    for line in (work / 'miter.map').read_text().splitlines():
        fields = line.split()
        if fields[0] == 'output':
            outputs[int(fields[1])] = fields[3]
    data = (work / 'swept.aig').read_bytes()
    header = data.split(b'\n', 1)[0].split()
    if header[0] != b'aig':
        sys.exit(f'find_patch: {work / "swept.aig"} is not an AIGER file')
    latches, output_count = int(header[3]), int(header[4])
    literals = [int(value) for value in data.split(b'\n')[1 + latches:1 + latches + output_count]]
    by_name = {name: key for key, name in end_names.items()}
    compared = {name[len('cmp_'):]: literal for index, name in outputs.items()
                if name.startswith('cmp_') for literal in [literals[index]]}
    if set(compared) != set(by_name):
        sys.exit(f'find_patch: the miter holds {len(compared)} of {len(by_name)} endpoints')
    differ = {by_name[name] for name, literal in compared.items() if literal != 1}
    return candidates - differ, differ


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser(description='Find the registers whose next state differs and write their cones.')
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--liberty', required=True, action='append')
    parser.add_argument('--work', required=True)
    parser.add_argument('--patch', required=True, help='Tcl file of the patch, for the layout')
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()
    work = pathlib.Path(arguments.work)

    library = read_liberty(arguments.liberty)
    print('find_patch: reading the netlists')
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    if old.ports != new.ports:
        sys.exit('find_patch: the two netlists have different ports')
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    old_state = {name for name in old.cells if old.is_state(name)}
    new_state = {name for name in new.cells if new.is_state(name)}
    removed = sorted(old_state - new_state)
    added = sorted(new_state - old_state)
    for name in sorted(old_state & new_state):
        if re.sub(r'_\d+$', '', old.cells[name][0]) != re.sub(r'_\d+$', '', new.cells[name][0]):
            sys.exit(f'find_patch: register {name} is a {old.cells[name][0]} in one netlist and a {new.cells[name][0]} in the other')
    if removed:
        sys.exit('find_patch: registers of the old netlist are missing from the new one: ' + ' '.join(removed[:20]))

    # The ECO moves data pins only, so every shared register must keep its clock source
    for name in sorted(old_state & new_state):
        if old.clock_source(name) != new.clock_source(name):
            sys.exit(f'find_patch: register {name} is clocked from {old.clock_source(name)} in one netlist '
                     f'and from {new.clock_source(name)} in the other, which the ECO does not handle')

    # Compare every shared endpoint, first by structure, then by proof
    old_cones = Cones(old)
    new_cones = Cones(new)
    shared = set(old_ends) & set(new_ends)
    same_structure = {key for key in shared if old_cones.hash(old_ends[key]) == new_cones.hash(new_ends[key])}
    candidates = shared - same_structure
    proved, differ = prove(candidates, old, new, old_cones, new_cones, old_ends, new_ends,
                           arguments.liberty[0], work) if candidates else (set(), set())
    new_only = set(new_ends) - set(old_ends)
    changed = sorted(differ | new_only)
    print(f'find_patch: {len(shared)} shared endpoints, {len(same_structure)} alike in structure, '
          f'{len(proved)} proved equal, {len(differ)} differ, {len(new_only)} new')

    # Gather the cones of the changed endpoints from the new netlist
    cells, leaves = new_cones.members([new_ends[key] for key in changed])
    undriven = sorted(leaf[1] for leaf in leaves if leaf[0] == 'undriven')
    if undriven:
        sys.exit('find_patch: cone nets without a driver: ' + ' '.join(undriven[:20]))
    unit_votes = collections.defaultdict(collections.Counter)
    for key in changed:
        unit = key[0].split('.')[0] if key[0] != 'port' else 'port'
        for name in new_cones.members([new_ends[key]])[0]:
            unit_votes[name][unit] += 1
    cell_names = {name: identifier('eco', index) for index, name in enumerate(sorted(cells))}
    net_names = {}

    def reference(net):
        leaf = new.leaf(net)
        if leaf is None:
            if net not in net_names:
                net_names[net] = identifier('eco_net', len(net_names))
            return f'net {net_names[net]}'
        if leaf[0] == 'port':
            return f'port {tcl_word(leaf[1])}'
        if leaf[0] in added:
            return f'new {tcl_word(leaf[0])} {leaf[1]}'
        return f'pin {tcl_word(leaf[0])} {leaf[1]}'

    patch = ['# generated by eco/find_patch.py from the 1.0 and 1.1 synthesized netlists; do not edit']
    patch.append('set eco_cells {')
    for name in sorted(cells, key=lambda item: cell_names[item]):
        master, connections = new.cells[name]
        unit = unit_votes[name].most_common(1)[0][0]
        pins = ' '.join(tcl_word(f'{pin} {reference(net)}') for pin, net in sorted(connections.items()))
        patch.append(f'  {{{cell_names[name]} {master} {unit} {tcl_word(name)} {{{pins}}}}}')
    patch.append('}')
    patch.append('set eco_registers {')
    for name in added:
        master, connections = new.cells[name]
        pins = ' '.join(tcl_word(f'{pin} {tcl_word(net)}') for pin, net in sorted(connections.items()))
        patch.append(f'  {{{tcl_word(name)} {master} {{{pins}}}}}')
    patch.append('}')
    patch.append('set eco_endpoints {')
    for key in changed:
        patch.append(f'  {{{tcl_word(key[0])} {key[1]} {tcl_word(reference(new_ends[key]))}}}')
    patch.append('}')
    pathlib.Path(arguments.patch).write_text('\n'.join(patch) + '\n')

    report = [
        f'old netlist {arguments.old}: {len(old.cells)} cells, {len(old_state)} state elements',
        f'new netlist {arguments.new}: {len(new.cells)} cells, {len(new_state)} state elements',
        f'shared endpoints {len(shared)}: {len(same_structure)} alike in structure, {len(proved)} proved equal, {len(differ)} differ',
        f'new state elements {len(added)}, endpoints of them {len(new_only)}',
        f'cone cells to copy {len(cells)}, cone nets {len(net_names)}, leaves {len(leaves)}',
        '',
        'changed endpoints:',
    ]
    report += [f'  {"new " if key in new_only else "    "}{key[0]} {key[1]}' for key in changed]
    report += ['', 'new state elements:'] + [f'  {name} {new.cells[name][0]}' for name in added]
    pathlib.Path(arguments.report).write_text('\n'.join(report) + '\n')
    print('\n'.join(report[:5]))


if __name__ == '__main__':
    main()
