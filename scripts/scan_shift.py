#!/usr/bin/env python3
"""Scan shift and capture simulation of the netlist."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

CHAINS = 8
MARGIN = 64
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = os.path.join(KIT, "sg13g2_stdcell", "verilog")
MACRO_MODELS = os.path.join(KIT, "sg13g2_sram", "verilog")
HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"scan_shift: {message}")
    print("SCAN_SHIFT FAIL")
    sys.exit(1)


def read_statements(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text.split(";")


def output_pins(path):
    outputs = {}
    module = None
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                outputs[module] = set()
                continue
            match = re.match(r"\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^]]*\]\s*)?([\w\s,]+)", line)
            if match and module:
                outputs[module].update(name.strip() for name in match.group(1).split(",") if name.strip())
    return outputs


# Net text to a plain name, keeping the source form for references
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def text_literal(name):
    return name.replace("\\", "\\\\").replace('"', '\\"')


def reference(name):
    if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)


def parse_netlist(path):
    instances = []
    assigns = {}
    for statement in read_statements(path):
        words = statement.strip()
        if not words:
            continue
        if words.startswith("assign"):
            left, right = words[len("assign"):].split("=", 1)
            assigns[net_name(left)] = net_name(right)
            continue
        if words.split()[0] in ("module", "input", "output", "wire", "endmodule", "inout"):
            continue
        match = INSTANCE.match(words)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body) if net.strip()}
        instances.append((cell, net_name(name), pins))
    return instances, assigns


def trace_chains(instances, assigns, outputs):
    driver = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                driver[net] = (cell, name, pin, pins)
    flops = {name for cell, name, pins in instances if "SCD" in pins and "SCE" in pins}
    chains = []
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        parity = 0
        members = []
        seen = set()
        while net != f"scan_in[{chain}]":
            if net in seen:
                fail(f"chain {chain} loops at net {net}")
            seen.add(net)
            if net in assigns:
                net = assigns[net]
                continue
            if net not in driver:
                fail(f"chain {chain} broken: net {net} has no cell driver and is not scan_in[{chain}]")
            cell, name, pin, pins = driver[net]
            if name in flops and pin == "Q":
                members.append((name, parity))
                net = pins["SCD"]
            elif re.match(r"sg13g2_(buf|dlygate|clkbuf)", cell):
                net = pins["A"]
            elif re.match(r"sg13g2_(inv|clkinv)", cell):
                parity ^= 1
                net = pins["A"]
            else:
                fail(f"chain {chain} broken: net {net} is driven by {cell} {name}")
        members.reverse()
        chains.append((members, parity))
    on_chains = sum(len(members) for members, parity in chains)
    return chains, flops, on_chains


def main():
    parser = argparse.ArgumentParser(description="Scan shift and capture simulation of the netlist")
    parser.add_argument("netlist")
    parser.add_argument("--simulator", required=True, help="command that takes an option file last")
    parser.add_argument("--build", required=True)
    parser.add_argument("--define", action="append", default=[], help="macro for the bench, such as VIREO_P512")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--capture-scan-mode", type=int, default=1, choices=(0, 1))
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    # Read the netlist and the cell models
    print(f"scan_shift: netlist {args.netlist}")
    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    for folder in (CELL_MODELS, MACRO_MODELS):
        if not os.path.isdir(folder):
            fail(f"no cell models in {folder}")
    outputs = output_pins(os.path.join(CELL_MODELS, "sg13g2_stdcell.v"))
    instances, assigns = parse_netlist(args.netlist)
    macros = sorted({cell for cell, name, pins in instances if cell.startswith("RM_IHPSG13")})
    for macro in macros:
        model = os.path.join(MACRO_MODELS, macro + ".v")
        if not os.path.isfile(model):
            fail(f"no model for macro {macro}")
        outputs.update(output_pins(model))
    unknown = sorted({cell for cell, name, pins in instances} - set(outputs))
    if unknown:
        fail(f"cells without a model: {' '.join(unknown)}")
    print(f"scan_shift: {len(instances)} instances, macros {' '.join(macros)}")

    # Find the chains from scan_out back to scan_in
    chains, flops, on_chains = trace_chains(instances, assigns, outputs)
    for chain, (members, parity) in enumerate(chains):
        print(f"scan_shift: chain {chain} has {len(members)} flops, {'inverting' if parity else 'not inverting'}")
    print(f"scan_shift: {on_chains} of {len(flops)} scan flops on the chains")
    if on_chains != len(flops):
        fail(f"{len(flops) - on_chains} scan flops lie on no chain")
    if any(not members for members, parity in chains):
        fail("a chain holds no flop")

    # Draw the shift streams with zero left in the synchronizer
    longest = max(len(members) for members, parity in chains)
    cycles = longest + MARGIN
    draw = random.Random(args.seed)
    streams = []
    synchronizer = []
    for members, parity in chains:
        stream = [draw.randint(0, 1) for _ in range(cycles)]
        for position, (name, out_parity) in enumerate(members):
            if name.startswith("u_reset_sync."):
                stream[cycles - 1 - position] = parity ^ out_parity
                synchronizer.append(name)
        streams.append(stream)
    print(f"scan_shift: pattern of {cycles} bits leaves 0 in {', '.join(synchronizer) or 'no synchronizer flop'}")

    # Write the chain description for the testbench
    os.makedirs(args.build, exist_ok=True)
    reset_nets = sorted({pins["RESET_B"] for cell, name, pins in instances if "RESET_B" in pins})
    header = os.path.join(args.build, "scan_chains.svh")
    with open(header, "w") as file:
        file.write("// Generated by scripts/scan_shift.py\n")
        file.write(f"localparam int CYCLES = {cycles};\n")
        file.write(f"localparam int LONGEST = {longest};\n")
        lengths = ", ".join(str(len(members)) for members, parity in chains)
        file.write(f"localparam int LENGTH [{CHAINS}] = '{{{lengths}}};\n")
        inverts = ", ".join(f"1'b{parity}" for members, parity in chains)
        file.write(f"localparam bit INVERT [{CHAINS}] = '{{{inverts}}};\n")
        file.write(f"localparam int RESET_NETS = {len(reset_nets)};\n")
        file.write(f"logic [{cycles - 1}:0] stream [{CHAINS}];\n")
        file.write(f"logic [{longest - 1}:0] captured [{CHAINS}];\n\n")
        file.write("task automatic load_streams();\n")
        for chain, stream in enumerate(streams):
            bits = "".join(str(bit) for bit in reversed(stream))
            file.write(f"  stream[{chain}] = {cycles}'b{bits};\n")
        file.write("endtask\n\n")
        file.write("task automatic sample_flops();\n")
        for chain, (members, parity) in enumerate(chains):
            for position, (name, out_parity) in enumerate(members):
                invert = " ^ 1'b1" if out_parity else ""
                file.write(f"  captured[{chain}][{position}] = dut.{reference(name)}.Q{invert};\n")
        file.write("endtask\n\n")
        file.write("task automatic report_unknown();\n")
        for chain, (members, parity) in enumerate(chains):
            for position, (name, out_parity) in enumerate(members):
                file.write(f"  if ($isunknown(captured[{chain}][{position}])) unknown_seen(\"{text_literal(name)}\");\n")
        file.write("endtask\n\n")
        file.write("task automatic check_reset_levels();\n")
        for net in reset_nets:
            file.write(f"  if (dut.{reference(net)} !== 1'b1) reset_seen(\"{net}\", dut.{reference(net)});\n")
        file.write("endtask\n\n")
        for net in reset_nets:
            file.write(f"always @(dut.{reference(net)}) if (watching && dut.{reference(net)} !== 1'b1) "
                       f"reset_seen(\"{net}\", dut.{reference(net)});\n")
    print(f"scan_shift: {len(reset_nets)} reset nets watched through capture")

    # Run the simulator
    files = os.path.abspath(os.path.join(args.build, "files.f"))
    with open(files, "w") as file:
        file.write(os.path.join(CELL_MODELS, "sg13g2_udp.v") + "\n")
        file.write(os.path.join(CELL_MODELS, "sg13g2_stdcell.v") + "\n")
        file.write(os.path.join(MACRO_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v") + "\n")
        file.write(os.path.join(MACRO_MODELS, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v") + "\n")
        for macro in macros:
            file.write(os.path.join(MACRO_MODELS, macro + ".v") + "\n")
        file.write(os.path.abspath(args.netlist) + "\n")
        file.write(f"+incdir+{os.path.abspath(args.build)}\n")
        for name in args.define:
            file.write(f"+define+{name}\n")
        file.write(os.path.join(HERE, "scan_shift_tb.sv") + "\n")
        file.write(f"+capture_scan_mode={args.capture_scan_mode}\n")
    command = shlex.split(args.simulator) + [files]
    print(f"scan_shift: simulating, capture with scan_mode {args.capture_scan_mode}")
    log_path = os.path.join(args.build, "simulation.log")
    try:
        result = subprocess.run(command, cwd=args.build, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    except OSError as error:
        fail(f"simulator did not start: {error}")
    with open(log_path, "w") as log:
        log.write(result.stdout)

    # Judge the simulation log
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith("scan:"):
            print(line)
    verdicts = [line for line in lines if line.startswith("SCAN_BENCH ")]
    if result.returncode != 0 or not verdicts or verdicts[-1] != "SCAN_BENCH PASS":
        for line in [line for line in lines if not line.startswith("scan:")][-10:]:
            print(f"  {line}")
        fail(f"simulation exit {result.returncode}, verdict {verdicts[-1] if verdicts else 'missing'} (log {log_path})")
    print("SCAN_SHIFT PASS")


if __name__ == "__main__":
    main()
