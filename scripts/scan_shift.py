#!/usr/bin/env python3
"""Scan shift simulation of the stitched SAFT netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAINS = 16
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
MODELS = [
    KIT / "sky130_fd_sc_hd" / "verilog" / "primitives.v",
    KIT / "sky130_fd_sc_hd" / "verilog" / "sky130_fd_sc_hd.v",
    KIT / "sky130_sram_macros" / "verilog" / "sky130_sram_2kbyte_1rw1r_32x512_8.v",
    KIT / "sky130_sram_macros" / "verilog" / "sky130_sram_1kbyte_1rw1r_32x256_8.v",
]
TESTBENCH = Path(__file__).with_name("scan_shift.sv")


def read_chains(path):
    """Chain headers and their flops, in shift order."""
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            current = None
            continue
        header = re.fullmatch(r"chain (\d+) (clk_core|clk_reg) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]", line)
        if header:
            index, clock, length, scan_in, scan_out = header.groups()
            if not index == scan_in == scan_out:
                sys.exit(f"error: {path}:{number}: chain {index} runs from scan_in[{scan_in}] to scan_out[{scan_out}]")
            current = int(index)
            chains[current] = {"clock": clock, "length": int(length), "flops": []}
        elif current is not None and re.fullmatch(r"\S+", line):
            chains[current]["flops"].append(line)
        else:
            sys.exit(f"error: {path}:{number}: cannot read '{line}'")
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"error: {path} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"error: chain {index} lists {len(chain['flops'])} flops for a length of {chain['length']}")
    return chains


def break_chain(netlist, output, chains, index):
    """Copy the netlist with one chain holding at its middle flop, as before stitching."""
    flop = chains[index]["flops"][chains[index]["length"] // 2]
    text = netlist.read_text()
    found = re.search(r"(?:\\|\s)" + re.escape(flop) + r"\s+\((.*?)\);", text, re.S)
    if not found:
        sys.exit(f"error: flop {flop} is not in {netlist}")
    pins = found[1]
    output_net = re.search(r"\.Q\(([^()]*)\)", pins)
    scan_data = re.search(r"\.SCD\(([^()]*)\)", pins)
    if not output_net or not scan_data:
        sys.exit(f"error: flop {flop} has no Q or SCD connection")
    broken = pins.replace(scan_data[0], f".SCD({output_net[1]})")
    output.write_text(text[:found.start(1)] + broken + text[found.end(1):])
    print(f"chain {index} broken at flop {chains[index]['length'] // 2} ({flop}), which now holds its own value",
          flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--simulator", required=True, help="simulator command, taking -f FILE and --top NAME")
    parser.add_argument("--top", default="saft", help="module of the netlist that the testbench instantiates")
    parser.add_argument("--break-chain", type=int, help="simulate a copy with this chain cut")
    arguments = parser.parse_args()
    for path in [arguments.netlist, arguments.chains, TESTBENCH] + MODELS:
        if not path.exists():
            sys.exit(f"error: {path} is missing")

    chains = read_chains(arguments.chains)
    arguments.work.mkdir(parents=True, exist_ok=True)
    netlist = arguments.netlist
    if arguments.break_chain is not None:
        netlist = arguments.work / "broken.v"
        break_chain(arguments.netlist, netlist, chains, arguments.break_chain)
    for index in range(CHAINS):
        print(f"chain {index:2d} on {chains[index]['clock']}: {chains[index]['length']} flops", flush=True)

    # Write the file list and run the simulator
    files = ["-DFUNCTIONAL", "-DUNIT_DELAY=", f"-DDESIGN_TOP={arguments.top}"]
    files += [f"-v {model}" for model in MODELS]
    files += [str(netlist.resolve()), str(TESTBENCH.resolve())]
    (arguments.work / "files.f").write_text("\n".join(files) + "\n")
    command = shlex.split(arguments.simulator) + ["-f", str(arguments.work / "files.f"), "--top", "saft_scan_tb"]
    command += [f"+length{index}={chains[index]['length']}" for index in range(CHAINS)]
    print(" ".join(command), flush=True)
    # The kit's models give hundreds of warnings, which stay in the log only
    log_lines = []
    warnings = 0
    with subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as run:
        for line in run.stdout:
            log_lines.append(line)
            if re.search(r"\bwarning\b", line):
                warnings += 1
            else:
                print(line, end="", flush=True)
    (arguments.work / "simulation.log").write_text("".join(log_lines))
    print(f"{warnings} warning lines in {arguments.work / 'simulation.log'}", flush=True)
    passed = run.returncode == 0 and any(line.strip() == "SCAN SHIFT PASS" for line in log_lines)
    if not passed:
        print(f"scan shift failed (simulator exit {run.returncode}), log in {arguments.work / 'simulation.log'}")
        sys.exit(1)


if __name__ == "__main__":
    main()
