#!/usr/bin/env python3
# Stage budget of a late path from the slow Liberty

import argparse
import pathlib
import re
import sys

import numpy


def read_tables(path, wanted):
    """Delay and transition tables of the arcs of the wanted cells, by (cell, input pin, output pin)."""
    text = pathlib.Path(path).read_text()
    tables = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        cell = match.group(1)
        if cell not in wanted:
            continue
        depth = 1
        position = match.end()
        while depth:
            character = text[position]
            depth += character == '{'
            depth -= character == '}'
            position += 1
        body = text[match.end():position]
        for pin_match in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin = pin_match.group(1)
            pin_body = body[pin_match.end():]
            next_pin = re.search(r'\n\s*pin\s*\(', pin_body)
            pin_body = pin_body[:next_pin.start()] if next_pin else pin_body
            capacitance = re.search(r'\n\s*capacitance\s*:\s*([\d.]+)', pin_body)
            if capacitance:
                tables.setdefault((cell, pin), float(capacitance.group(1)))
            for timing in re.finditer(r'timing\s*\(\s*\)\s*\{(.*?)\n\s{8,12}\}', pin_body, re.S):
                related = re.search(r'related_pin\s*:\s*"(\w+)"', timing.group(1))
                if not related:
                    continue
                arc = {}
                for kind in ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition'):
                    table = re.search(kind + r'\s*\(\s*"?\w+"?\s*\)\s*\{(.*?)\}', timing.group(1), re.S)
                    if not table:
                        continue
                    numbers = {name: [float(value) for value in re.findall(r'-?[\d.]+(?:e-?\d+)?', values)]
                               for name, values in re.findall(r'(index_1|index_2|values)\s*\(\s*"([^)]*)"\s*\)', table.group(1))}
                    values = numpy.array(numbers['values']).reshape(len(numbers['index_1']), len(numbers['index_2']))
                    arc[kind] = (numpy.array(numbers['index_1']), numpy.array(numbers['index_2']), values)
                tables.setdefault((cell, related.group(1), pin), {}).update(arc)
    return tables


def lookup(table, transition, load):
    index_1, index_2, values = table
    rows = [numpy.interp(load, index_2, row) for row in values]
    return float(numpy.interp(transition, index_1, rows))


def main():
    parser = argparse.ArgumentParser(description='Delay of each stage of a path at its load, from one Liberty file.')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--derate', type=float, required=True, help='late cell derate')
    parser.add_argument('--wire-capacitance', type=float, required=True, help='fF per um')
    parser.add_argument('--start', type=float, required=True, help='arrival at the first input, ns')
    parser.add_argument('--start-transition', type=float, required=True, help='transition at the first input, ns')
    parser.add_argument('--required', type=float, required=True, help='required time at the last load, ns')
    parser.add_argument('--end-load', type=float, required=True, help='pin load of the last stage, fF')
    parser.add_argument('--stage', action='append', required=True,
                        help='CELL:INPUT:OUTPUT:FANOUT:WIRE_UM, the fanout counting inputs like the next stage\'s')
    arguments = parser.parse_args()

    cells = {'sky130_fd_sc_hd__' + stage.split(':')[0] for stage in arguments.stage}
    tables = read_tables(arguments.liberty, cells)
    stages = [stage.split(':') for stage in arguments.stage]
    pin_loads = []
    for index, (cell, input_pin, output_pin, fanout, wire) in enumerate(stages):
        if index + 1 < len(stages):
            following = stages[index + 1]
            capacitance = tables.get((f'sky130_fd_sc_hd__{following[0]}', following[1]))
            if capacitance is None:
                sys.exit(f'stage_budget: no capacitance of {following[0]} pin {following[1]}')
            pin_loads.append(float(fanout) * capacitance * 1000.0)
        else:
            pin_loads.append(arguments.end_load)
    arrival = arguments.start
    transition = arguments.start_transition
    print(f'{"stage":<38} {"load fF":>8} {"delay ns":>9} {"arrival ns":>11} {"transition ns":>14}')
    print(f'{"start":<38} {"":>8} {"":>9} {arrival:>11.3f} {transition:>14.3f}')
    for (cell, input_pin, output_pin, _, wire), pins in zip(stages, pin_loads):
        arc = tables.get((f'sky130_fd_sc_hd__{cell}', input_pin, output_pin))
        if not arc or len(arc) < 4:
            sys.exit(f'stage_budget: no arc {input_pin} to {output_pin} of {cell} in {arguments.liberty}')
        load = (float(pins) + float(wire) * arguments.wire_capacitance) / 1000.0
        delay = max(lookup(arc['cell_rise'], transition, load), lookup(arc['cell_fall'], transition, load))
        transition = max(lookup(arc['rise_transition'], transition, load), lookup(arc['fall_transition'], transition, load))
        delay *= arguments.derate
        arrival += delay
        label = f'{cell} {input_pin} to {output_pin}, {wire} um'
        print(f'{label:<38} {load * 1000:>8.1f} {delay:>9.3f} {arrival:>11.3f} {transition:>14.3f}')
    print(f'required {arguments.required:.3f} ns, slack {arguments.required - arrival:.3f} ns')


if __name__ == '__main__':
    main()
