#!/usr/bin/env python3
"""Four-state reset simulation of the SAFT RTL and synthesized netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
CELL_MODELS = [
    KIT / "sky130_fd_sc_hd" / "verilog" / "primitives.v",
    KIT / "sky130_fd_sc_hd" / "verilog" / "sky130_fd_sc_hd.v",
]
TESTBENCH = Path(__file__).with_name("reset_sim.sv")


def simulate(name, simulator, sources, work, reset_ns, top, defines):
    """Run the testbench on one view of the design; true if it passes."""
    work.mkdir(parents=True, exist_ok=True)
    files = ["-DFUNCTIONAL", "-DUNIT_DELAY=", f"-DDESIGN_TOP={top}"] + [f"-D{define}" for define in defines]
    files += [f"-v {model}" for model in CELL_MODELS]
    files += [str(source.resolve()) for source in sources] + [str(TESTBENCH.resolve())]
    (work / "files.f").write_text("\n".join(files) + "\n")
    command = shlex.split(simulator) + ["-f", str(work / "files.f"), "--top", "saft_reset_tb"]
    if reset_ns is not None:
        command.append(f"+reset_ns={reset_ns}")
    print(f"simulating the {name}: {' '.join(command)}", flush=True)

    # The kit's models give hundreds of warnings, which stay in the log only
    log_lines = []
    warnings = 0
    with subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as run:
        for line in run.stdout:
            log_lines.append(line)
            if re.search(r"\bwarning\b", line):
                warnings += 1
            else:
                print(f"  {line}", end="", flush=True)
    (work / "simulation.log").write_text("".join(log_lines))
    passed = run.returncode == 0 and any(line.strip() == "RESET SIM PASS" for line in log_lines)
    print(f"{name}: {'pass' if passed else 'FAIL'} (simulator exit {run.returncode}, "
          f"{warnings} warning lines in {work / 'simulation.log'})", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", required=True, type=Path, help="RTL sources, package first")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--simulator", required=True, help="simulator command, taking -f FILE and --top NAME")
    parser.add_argument("--netlist-simulator", required=True, help="the same for gate netlists")
    parser.add_argument("--reset-ns", type=float, help="hold the resets this long, not their minimum length")
    parser.add_argument("--top", default="saft", help="module of the design that the testbench instantiates")
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for the RTL, such as the radius")
    arguments = parser.parse_args()
    for path in arguments.rtl + [arguments.netlist, TESTBENCH] + CELL_MODELS:
        if not path.exists():
            sys.exit(f"error: {path} is missing")

    results = {
        "RTL": simulate("RTL", arguments.simulator, arguments.rtl, arguments.work / "rtl", arguments.reset_ns,
                        arguments.top, arguments.define),
        "netlist": simulate("netlist", arguments.netlist_simulator, [arguments.netlist],
                            arguments.work / "netlist", arguments.reset_ns, arguments.top, []),
    }
    failed = [name for name, passed in results.items() if not passed]
    if failed:
        print(f"RESET SIM FAIL: {', '.join(failed)}", flush=True)
        sys.exit(1)
    print("RESET SIM PASS on the RTL and the netlist", flush=True)


if __name__ == "__main__":
    main()
