"""Design description of a patched copy."""

import argparse
import json
import pathlib
import sys

COPIED = ("rtl/", "tb/", "model/")


def relocate(path, source):
    if path.startswith(COPIED):
        return f"{source}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description="Write design.json for the patched copy of the RTL, model and bench")
    parser.add_argument("design", help="the release design.json")
    parser.add_argument("source", help="folder of the patched copy, relative to the project root")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.loads(pathlib.Path(arguments.design).read_text())
    source = arguments.source.rstrip("/")
    for name in design["files"] + design["bench"]["files"] + [design["model"]]:
        if not (pathlib.Path(source) / name).is_file():
            sys.exit(f"eco_design: {name} is missing from {source}")
    design["files"] = [relocate(name, source) for name in design["files"]]
    design["bench"]["files"] = [relocate(name, source) for name in design["bench"]["files"]]
    design["model"] = relocate(design["model"], source)
    pathlib.Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: {len(design['files'])} design files and {len(design['bench']['files'])} bench files under {source}")


if __name__ == "__main__":
    main()
