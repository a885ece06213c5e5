"""Check the comparison of the release and patched syntheses."""

import argparse
import json
import pathlib
import sys

# Points where the patched synthesis may differ from the release, from the ECO 1 plan
CHANGED_POINTS = {"u_peak.u_list.u_count_gate.u_cell:input"}
NEW_REGISTERS = {"u_peak.u_list.overflow$_DFFE_PP0P_", "u_pair.held_overflow$_DFF_P_"}


def main():
    parser = argparse.ArgumentParser(description="Accept the comparison only where it differs at the planned points")
    parser.add_argument("folder", help="the comparison's folder, with exit_code and report.json")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.folder)
    faults = []
    try:
        exit_code = int((folder / "exit_code").read_text())
        report = json.loads((folder / "report.json").read_text())
        diagnosis = report["diagnosis"]
        failing = {point["golden"] for point in diagnosis["failing"]}
        unmatched = {(entry["design"], entry["register"]) for entry in diagnosis["unmatched"]}
        undecided = diagnosis["undecided"]
        still_open = diagnosis["open"]
        notes = diagnosis["notes"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"eco1 compare: the comparison's report cannot be read ({error})")

    # Hold the result to the plan
    if exit_code not in (1, 2):
        faults.append(f"the comparison ended with exit code {exit_code}, where only a difference (1 or 2) is expected")
    if failing != CHANGED_POINTS:
        faults.append(f"points that differ: {sorted(failing)}, where the plan changes {sorted(CHANGED_POINTS)}")
    if unmatched != {("candidate", name) for name in NEW_REGISTERS}:
        faults.append(f"registers without partner: {sorted(unmatched)}, where the plan adds {sorted(NEW_REGISTERS)}")
    if undecided or still_open:
        faults.append(f"{undecided} points undecided and {len(still_open)} open")

    lines = [
        "Comparison of the release synthesis with the patched synthesis",
        f"exit code {exit_code}, verdict {report.get('verdict')}",
        "points that differ: " + ", ".join(sorted(failing)),
        "registers of the patched synthesis without partner: " + ", ".join(sorted(name for _, name in unmatched)),
    ]
    lines += [f"note: {note}" for note in notes]
    lines += [f"fault: {fault}" for fault in faults]
    lines.append("COMPARE " + ("FAIL" if faults else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if faults:
        sys.exit(1)
    pathlib.Path(arguments.out).write_text(text)


if __name__ == "__main__":
    main()
