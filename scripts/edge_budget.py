#!/usr/bin/env python3
"""Stage budget that follows each edge"""

import argparse
import re
import sys
from pathlib import Path

import numpy

CELL_PREFIX = "sky130_fd_sc_hd__"
OPPOSITE = {"rise": "fall", "fall": "rise"}


def group_body(text, start):
    """Text between the brace that opens at start and its closing brace."""
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    raise ValueError("unbalanced braces")


def groups(text, kind):
    """Name and body of each group of one kind, such as pin or timing."""
    for match in re.finditer(r"\b" + kind + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text):
        yield match.group(1), group_body(text, match.end() - 1)


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", text)]


def read_cells(paths, wanted):
    """Input pin capacitance and timing arcs of the wanted cells."""
    capacitance = {}
    arcs = {}
    for path in paths:
        text = Path(path).read_text()
        templates = {}
        for name, body in groups(text, "lu_table_template"):
            templates[name] = {key: numbers(value) for key, value in
                               re.findall(r"(index_1|index_2)\s*\(\s*\"(.*?)\"\s*\)", body)}
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            if cell not in wanted:
                continue
            body = group_body(text, match.end() - 1)
            for kind in ("pin", "bus"):
                for pin_name, pin_body in groups(body, kind):
                    pin = re.sub(r"\[.*", "", pin_name)
                    value = re.search(r"\n\s*capacitance\s*:\s*([\d.eE-]+)", pin_body)
                    if value:
                        capacitance.setdefault((cell, pin), float(value.group(1)))
                    for _, timing in groups(pin_body, "timing"):
                        related = re.search(r"related_pin\s*:\s*\"?(\w+)\"?", timing)
                        sense = re.search(r"timing_sense\s*:\s*\"?(\w+)\"?", timing)
                        kind_of = re.search(r"timing_type\s*:\s*\"?(\w+)\"?", timing)
                        arc = {"sense": sense.group(1) if sense else "non_unate",
                               "type": kind_of.group(1) if kind_of else "combinational"}
                        for table_kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                            found = re.search(table_kind + r"\s*\(\s*\"?(\w*)\"?\s*\)\s*\{", timing)
                            if not found:
                                continue
                            table = group_body(timing, found.end() - 1)
                            index = dict(templates.get(found.group(1), {}))
                            index.update({key: numbers(value) for key, value in
                                          re.findall(r"(index_1|index_2)\s*\(\s*\"(.*?)\"\s*\)", table)})
                            values = numbers(" ".join(re.findall(r"\"([^\"]*)\"", table.split("values", 1)[1])))
                            grid = numpy.array(values).reshape(len(index["index_1"]), len(index["index_2"]))
                            arc[table_kind] = (numpy.array(index["index_1"]), numpy.array(index["index_2"]), grid)
                        if related and len(arc) == 6:
                            arcs.setdefault((cell, related.group(1), pin), []).append(arc)
    return capacitance, arcs


def lookup(table, transition, load):
    index_1, index_2, values = table
    rows = [numpy.interp(load, index_2, row) for row in values]
    return float(numpy.interp(transition, index_1, rows))


def input_edges(arc, out_edge):
    """Input edges that cause the output edge of an arc."""
    if arc["type"] == "rising_edge":
        return ["rise"]
    if arc["type"] == "falling_edge":
        return ["fall"]
    if arc["sense"] == "positive_unate":
        return [out_edge]
    if arc["sense"] == "negative_unate":
        return [OPPOSITE[out_edge]]
    return ["rise", "fall"]


def full_name(cell):
    return cell if cell.startswith("sky130_") else CELL_PREFIX + cell


def main():
    parser = argparse.ArgumentParser(description="Arrival of each edge through the stages of a path.")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--derate", type=float, required=True, help="late cell derate")
    parser.add_argument("--macro-derate", type=float, default=None, help="late derate of macro arcs")
    parser.add_argument("--wire-capacitance", type=float, required=True, help="fF per um")
    parser.add_argument("--wire-resistance", type=float, default=0.0, help="ohm per um")
    parser.add_argument("--net-derate", type=float, default=1.0)
    parser.add_argument("--start", type=float, required=True, help="arrival at the first input, ns")
    parser.add_argument("--start-transition", type=float, required=True, help="ns")
    parser.add_argument("--start-edge", choices=["rise", "fall", "both"], default="both")
    parser.add_argument("--required", type=float, default=None, help="required time at the last load, ns")
    parser.add_argument("--end-load", type=float, required=True, help="pin load of the last stage, fF")
    parser.add_argument("--stage", action="append", required=True,
                        help="CELL:INPUT:OUTPUT:FANOUT:WIRE_UM[:EXTRA_FF], the fanout counting the next stage's input")
    arguments = parser.parse_args()

    # Read the arcs of the path's cells
    stages = [stage.split(":") for stage in arguments.stage]
    if any(len(stage) not in (5, 6) for stage in stages):
        sys.exit("edge_budget: a stage needs CELL:INPUT:OUTPUT:FANOUT:WIRE_UM[:EXTRA_FF]")
    capacitance, arcs = read_cells(arguments.liberty, {full_name(stage[0]) for stage in stages})
    print(f"edge_budget: {len(stages)} stages, {len(arcs)} arcs read", file=sys.stderr)

    # Start each edge at the first input
    edges = {"rise", "fall"} if arguments.start_edge == "both" else {arguments.start_edge}
    state = {edge: (arguments.start, arguments.start_transition) for edge in edges}
    bound = (arguments.start, arguments.start_transition)
    print(f"{'stage':<44} {'load fF':>8} {'rise ns':>8} {'fall ns':>8} {'tr rise':>8} {'tr fall':>8} {'worse-edge ns':>14}")
    print(f"{'start':<44} {'':>8} " + " ".join(
        f"{state[edge][0]:>8.3f}" if edge in state else f"{'':>8}" for edge in ("rise", "fall")) + " " + " ".join(
        f"{state[edge][1]:>8.3f}" if edge in state else f"{'':>8}" for edge in ("rise", "fall")) + f" {bound[0]:>14.3f}")

    # Pass each stage, the edges through their arcs and the bound through the worse of both
    for index, stage in enumerate(stages):
        cell, input_pin, output_pin, fanout, wire = stage[:5]
        extra = float(stage[5]) if len(stage) == 6 else 0.0
        cell = full_name(cell)
        if index + 1 < len(stages):
            following = stages[index + 1]
            pin_capacitance = capacitance.get((full_name(following[0]), following[1]))
            if pin_capacitance is None:
                sys.exit(f"edge_budget: no capacitance of {following[0]} pin {following[1]}")
            pins = float(fanout) * pin_capacitance * 1000.0 + extra
        else:
            pins = arguments.end_load + extra
        wire_capacitance = float(wire) * arguments.wire_capacitance
        load = (pins + wire_capacitance) / 1000.0
        wire_delay = float(wire) * arguments.wire_resistance * (wire_capacitance / 2 + pins) * 1e-6 * arguments.net_derate
        derate = arguments.derate if cell.startswith(CELL_PREFIX) or arguments.macro_derate is None else arguments.macro_derate
        choices = arcs.get((cell, input_pin, output_pin))
        if not choices:
            sys.exit(f"edge_budget: no arc {input_pin} to {output_pin} of {cell}")
        new_state = {}
        for out_edge in ("rise", "fall"):
            for arc in choices:
                for in_edge in input_edges(arc, out_edge):
                    if in_edge not in state:
                        continue
                    arrival, transition = state[in_edge]
                    delay = derate * lookup(arc["cell_" + out_edge], transition, load)
                    slew = lookup(arc[out_edge + "_transition"], transition, load)
                    candidate = (arrival + delay + wire_delay, slew)
                    if out_edge not in new_state or candidate > new_state[out_edge]:
                        new_state[out_edge] = candidate
        if not new_state:
            sys.exit(f"edge_budget: no edge passes {cell} {input_pin} to {output_pin}")
        state = new_state
        worst_delay = max(derate * lookup(arc[table], bound[1], load) for arc in choices for table in ("cell_rise", "cell_fall"))
        worst_slew = max(lookup(arc[table], bound[1], load) for arc in choices for table in ("rise_transition", "fall_transition"))
        bound = (bound[0] + worst_delay + wire_delay, worst_slew)
        label = f"{cell.replace(CELL_PREFIX, '')} {input_pin} to {output_pin}, {wire} um"
        print(f"{label:<44} {load * 1000:>8.1f} " + " ".join(
            f"{state[edge][0]:>8.3f}" if edge in state else f"{'-':>8}" for edge in ("rise", "fall")) + " " + " ".join(
            f"{state[edge][1]:>8.3f}" if edge in state else f"{'-':>8}" for edge in ("rise", "fall")) + f" {bound[0]:>14.3f}")

    # Report the latest edge and the worse-edge bound
    latest_edge = max(state, key=lambda edge: state[edge][0])
    latest = state[latest_edge][0]
    print(f"latest edge {latest_edge} at {latest:.3f} ns, worse-edge bound {bound[0]:.3f} ns, "
          f"difference {bound[0] - latest:.3f} ns")
    if arguments.required is not None:
        print(f"required {arguments.required:.3f} ns, slack {arguments.required - latest:.3f} ns "
              f"(worse-edge bound {arguments.required - bound[0]:.3f} ns)")


if __name__ == "__main__":
    main()
