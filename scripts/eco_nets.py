"""Check the functions of the existing nets that an ECO patch reads."""

import argparse
import re
import sys

import numpy as np

# Functions that ECO 1 reads from the release netlist
# Each net expression, over nets of the routed netlist, must equal its function of the registers, written as the RTL
# computes it. The peak test exists only in parts: three terms whose AND, with the complement of the OR-AND cell's
# other input, is the test without room.
FUNCTIONS = [
    ("peak test", "peak_test_a & peak_test_b & peak_test_c & ~_01849_", "is_peak"),
    ("count gate enable", "~((_01848_ | _01849_) & list_clear_n)", "clear | (is_peak & room)"),
    ("list clear, inverted", "list_clear_n", "~clear"),
    ("count bits 1 and 0 both zero", "count_low_zero", "~(count1 | count0)"),
    ("count bit 2", "count_2", "count2"),
    ("forward record held for the sweep", "have_forward", "have_forward"),
    ("no target left to emit", "next_found_n", "~next_found"),
    ("status bit 46 of a target word", "word_46_target", "next_found & peak_info11"),
    ("status bit 47 of a target word", "word_47_target", "next_found & peak_info12"),
]
SAMPLES = 8192
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")


def read_liberty(path):
    functions = {}
    for block in re.split(r"\n\s*cell \(", open(path).read())[1:]:
        name = block[:block.index(")")]
        outputs = {}
        for pin in re.split(r"\n\s*pin \(", block)[1:]:
            pin_name = pin[:pin.index(")")]
            match = re.search(r'function : "([^"]+)"', pin[:400])
            if match and "output" in pin[:200]:
                outputs[pin_name] = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
        functions[name] = outputs
    return functions


def read_netlist(path):
    text = open(path).read()
    cells = []
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        cells.append((match.group(1), match.group(2).lstrip("\\"), pins))
    return cells


def read_patch_nets(path):
    text = open(path).read()
    match = re.search(r"set existing \{(.*?)\n\}", text, re.S)
    if not match:
        sys.exit(f"eco_nets: no 'set existing' block in {path}")
    words = match.group(1).split()
    return dict(zip(words[0::2], words[1::2]))


def simulate(cells, functions, registers_of, ties):
    generator = np.random.default_rng(1)
    values = {"1'b0": np.zeros(SAMPLES, bool), "1'b1": np.ones(SAMPLES, bool)}
    logic = {}
    for master, name, pins in cells:
        sequential = master.startswith("RM_") or "df" in master or "dl" in master or "slgcp" in master
        for pin, net in pins.items():
            if sequential and (pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT"))):
                values[net] = generator.integers(0, 2, SAMPLES).astype(bool)
        if not sequential:
            for pin in functions.get(master, {}):
                if pin in pins:
                    logic[pins[pin]] = (master, pins)

    # Tie some register pairs equal in half the samples, so that equality compares are seen both ways
    for first, second in ties:
        values[registers_of[first]][: SAMPLES // 2] = values[registers_of[second]][: SAMPLES // 2]

    def evaluate(net):
        if net in values:
            return values[net]
        if net not in logic:
            values[net] = np.zeros(SAMPLES, bool) if net.startswith("scan_en") else generator.integers(0, 2, SAMPLES).astype(bool)
            return values[net]
        master, pins = logic[net]
        inputs = {pin: evaluate(other) for pin, other in pins.items() if pin not in functions[master]}
        for pin, expression in functions[master].items():
            if pin in pins:
                values[pins[pin]] = eval(expression, {}, inputs)
        return values[net]

    sys.setrecursionlimit(200000)
    for net in list(logic):
        evaluate(net)
    return values


def main():
    parser = argparse.ArgumentParser(description="Match the nets an ECO patch reads with their functions by simulation")
    parser.add_argument("netlist", help="routed netlist of the release")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--patch", required=True, help="the patch script, whose 'set existing' block names the nets")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = read_netlist(arguments.netlist)
    functions = read_liberty(arguments.liberty)
    roles = read_patch_nets(arguments.patch)
    print(f"eco_nets: {len(cells)} cells, {len(roles)} existing nets named by the patch")

    # Map register names to their output nets
    # A register that resets to 1 is kept inverted by synthesis, so its net holds the complement.
    registers_of = {}
    inverted = set()
    for master, name, pins in cells:
        if "df" not in master or "$" not in name:
            continue
        register, kind = name.split("$", 1)
        registers_of[register] = pins["Q"]
        if "PP1" in kind and pins["Q"] != register:
            inverted.add(register)
    ties = [(f"u_pair.held_sweep[{bit}]", f"u_peak.peak_info[{bit + 5}]") for bit in range(16)]
    values = simulate(cells, functions, registers_of, ties)
    print(f"eco_nets: {len(values)} nets simulated over {SAMPLES} random register states")

    def bit(name):
        if name not in registers_of:
            sys.exit(f"eco_nets: register {name} is not in the netlist")
        value = values[registers_of[name]].astype(np.int64)
        return 1 - value if name in inverted else value

    def word(name, width, low=0):
        return sum(bit(f"{name}[{index}]") << (index - low) for index in range(low, low + width))

    # Register functions, as the RTL computes them
    centre = word("u_peak.power_centre", 28)
    count = word("u_peak.u_list.count", 3)
    matched = [bit(f"u_pair.matched[{index}]") == 1 for index in range(4)]
    emit_index = word("u_pair.emit_index", 3)
    state = {
        "is_peak": (bit("u_peak.arrive_valid") == 1) & (bit("u_peak.arrive_neighbor") == 0)
        & (word("u_peak.arrive_bin", 7) > 1) & (centre > word("u_peak.power_left", 28))
        & (centre >= word("u_power.read_data_q", 28)) & (centre > word("u_config.u_registers.threshold", 28)),
        "clear": (bit("u_power.spectrum_ready") == 1) & (word("u_peak.state", 3) == 0),
        "room": ~((count > 3) & (word("u_peak.u_list.entry_power", 28, 84) >= centre)),
        "count0": bit("u_peak.u_list.count[0]") == 1,
        "count1": bit("u_peak.u_list.count[1]") == 1,
        "count2": bit("u_peak.u_list.count[2]") == 1,
        "have_forward": (bit("u_pair.held_valid") == 1) & (word("u_pair.held_sweep", 16) == word("u_peak.peak_info", 16, 5)),
        "next_found": np.logical_or.reduce([matched[index] & (index >= emit_index) for index in range(4)]),
        "peak_info11": bit("u_peak.peak_info[11]") == 1,
        "peak_info12": bit("u_peak.peak_info[12]") == 1,
    }

    # Compare each function
    nets = {role: values.get(net) for role, net in roles.items()}
    missing = [net for role, net in roles.items() if nets[role] is None]
    if missing:
        sys.exit(f"eco_nets: nets not in the netlist: {', '.join(missing)}")
    scope = dict(nets)
    lines = ["Existing nets read by the patch, matched by simulation of the release's routed netlist",
             f"{SAMPLES} random register states, held_sweep tied to peak_info in half of them", ""]
    failures = 0
    for label, net_expression, function in FUNCTIONS:
        names = re.findall(r"\b(_\d+_|net\d+)\b", net_expression)
        for name in names:
            if name not in values:
                sys.exit(f"eco_nets: net {name} is not in the netlist")
            scope[name] = values[name]
        measured = eval(net_expression, {}, scope)
        expected = eval(function, {}, state)
        agree = int(np.count_nonzero(measured == expected))
        ones = int(np.count_nonzero(expected))
        ok = agree == SAMPLES and 0 < ones < SAMPLES
        failures += not ok
        shown = re.sub(r"\b(\w+)\b", lambda match: roles.get(match.group(1), match.group(1)), net_expression)
        lines.append(f"{'ok  ' if ok else 'MISS'}  {label}: {shown} = {function} ({agree} of {SAMPLES} agree, {ones} true)")
    lines.append("")
    lines.append("NETS " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if failures:
        sys.exit(1)
    open(arguments.out, "w").write(text)


if __name__ == "__main__":
    main()
