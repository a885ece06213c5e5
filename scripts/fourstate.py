#!/usr/bin/env python3
"""Four-state simulation of the netlist's control outputs."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import threading

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = os.path.join(KIT, "sg13g2_stdcell", "verilog")
MACRO_MODELS = os.path.join(KIT, "sg13g2_sram", "verilog")
HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"fourstate: {message}")
    print("FOURSTATE FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the netlist's control outputs")
    parser.add_argument("netlist")
    parser.add_argument("--simulator", required=True, help="command that takes an option file last")
    parser.add_argument("--build", required=True)
    parser.add_argument("--define", action="append", default=[], help="macro for the bench, such as VIREO_P512")
    parser.add_argument("--case", default="tests/cases/workload")
    parser.add_argument("--cycles", type=int, default=8000)
    parser.add_argument("--timeout", type=int, default=1500)
    args = parser.parse_args()

    # Check the inputs
    print(f"fourstate: netlist {args.netlist}, case {args.case}, {args.cycles} cycles")
    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    for name in ("samples.hex", "packets.hex", "packet_times.hex", "case.hex"):
        if not os.path.isfile(os.path.join(args.case, name)):
            fail(f"no {name} in {args.case}")
    with open(args.netlist) as file:
        cells = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", file.read(), flags=re.M))
    macros = sorted(cell for cell in cells if cell.startswith("RM_IHPSG13"))
    models = [os.path.join(CELL_MODELS, "sg13g2_udp.v"), os.path.join(CELL_MODELS, "sg13g2_stdcell.v"),
              os.path.join(MACRO_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
              os.path.join(MACRO_MODELS, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    models += [os.path.join(MACRO_MODELS, macro + ".v") for macro in macros]
    for model in models:
        if not os.path.isfile(model):
            fail(f"no model {model}")
    print(f"fourstate: macros {' '.join(macros)}")

    # Run the simulator
    os.makedirs(args.build, exist_ok=True)
    files = os.path.abspath(os.path.join(args.build, "files.f"))
    with open(files, "w") as file:
        for model in models:
            file.write(model + "\n")
        file.write(os.path.abspath(args.netlist) + "\n")
        for name in args.define:
            file.write(f"+define+{name}\n")
        file.write(os.path.join(HERE, "fourstate_tb.sv") + "\n")
        file.write(f"+case_path={os.path.abspath(args.case)}\n")
        file.write(f"+cycles={args.cycles}\n")
    command = shlex.split(args.simulator) + [files]
    print("fourstate: simulating from X")
    log_path = os.path.join(args.build, "simulation.log")
    lines = []
    try:
        process = subprocess.Popen(command, cwd=args.build, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
    except OSError as error:
        fail(f"simulator did not start: {error}")
    watchdog = threading.Timer(args.timeout, process.kill)
    watchdog.start()
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith("fourstate:"):
                print(line, end="", flush=True)
    process.wait()
    timed_out = not watchdog.is_alive()
    watchdog.cancel()
    if timed_out:
        fail(f"simulation ran past {args.timeout} s")

    # Judge the simulation log
    verdicts = [line for line in lines if line.startswith("FOURSTATE_BENCH ")]
    if process.returncode != 0 or not verdicts or verdicts[-1] != "FOURSTATE_BENCH PASS":
        for line in [line for line in lines if not line.startswith("fourstate:")][-10:]:
            print(f"  {line}")
        fail(f"simulation exit {process.returncode}, verdict {verdicts[-1] if verdicts else 'missing'} (log {log_path})")
    print("FOURSTATE PASS")


if __name__ == "__main__":
    main()
