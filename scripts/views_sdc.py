#!/usr/bin/env python3
"""Copy constraints without their set_driving_cell commands, for writing timing models."""

import argparse
import os
import sys


def commands(lines):
    """Group lines into whole commands, following backslash continuations."""
    command = []
    for line in lines:
        command.append(line)
        if not line.rstrip("\n").endswith("\\"):
            yield command
            command = []
    if command:
        yield command


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="constraints to copy")
    parser.add_argument("copy", help="file to write")
    arguments = parser.parse_args()

    with open(arguments.source) as stream:
        lines = stream.readlines()

    kept = []
    removed = []
    for command in commands(lines):
        if command[0].split()[:1] == ["set_driving_cell"]:
            removed.append(command[0].strip())
            continue
        kept.extend(command)

    # Stop when there was nothing to remove, since the copy would then carry no change
    if not removed:
        sys.exit(f"views_sdc: no set_driving_cell command in {arguments.source}")
    print(f"views_sdc: removed {removed[0]}")
    if len(removed) > 1:
        print(f"views_sdc: and {len(removed) - 1} more set_driving_cell commands")

    with open(arguments.copy, "w") as stream:
        # Name the source by its file name alone, so that the copy points at no other folder
        stream.write(f"# Generated from {os.path.basename(arguments.source)} without set_driving_cell\n")
        stream.writelines(kept)
    print(f"views_sdc: wrote {arguments.copy} ({len(removed)} command(s) removed)")


if __name__ == "__main__":
    main()
