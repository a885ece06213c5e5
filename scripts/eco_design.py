"""Design description of a patched copy."""

import argparse
import json
import pathlib
import sys

COPIED = ("rtl/", "tb/", "model/", "tests/cases")


def relocate(path, source):
    if path.startswith(COPIED):
        return f"{source}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(
        description="Write design.json for the patched copy of the RTL, model, bench and cases")
    parser.add_argument("design", help="the release design.json")
    parser.add_argument("source", help="folder of the patched copy, relative to the project root")
    parser.add_argument("--case", action="append", default=[],
                        help="a case folder that the copy must hold though no run names it, such as a follow-on")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.loads(pathlib.Path(arguments.design).read_text())
    source = arguments.source.rstrip("/")
    bench = design["bench"]

    # check that the copy holds every file and folder that moves to it
    missing = [name for name in design["files"] + bench["files"] + [design["model"]]
               if name.startswith(COPIED) and not (pathlib.Path(source) / name).is_file()]
    missing += [name for name in bench["data"]
                if name.startswith(COPIED) and not (pathlib.Path(source) / name).is_dir()]
    for name in missing:
        print(f"eco_design: {name} is missing from {source}")
    if missing:
        sys.exit(1)

    # check that every case that a run names or plays after its own has a folder in the copy
    for data in bench["data"]:
        cases = [word.split("=", 1)[1] for run in bench["plusargs"] for word in run.split()
                 if word.startswith("+case=")] + arguments.case
        absent = [name for name in cases if not (pathlib.Path(source) / data / name).is_dir()]
        if absent:
            sys.exit(f"eco_design: no case folder {' '.join(absent)} in {source}/{data}")

    # move the design, bench, model and cases to the copy
    design["files"] = [relocate(name, source) for name in design["files"]]
    bench["files"] = [relocate(name, source) for name in bench["files"]]
    bench["data"] = [relocate(name, source) for name in bench["data"]]
    design["model"] = relocate(design["model"], source)
    pathlib.Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: {len(design['files'])} design files, {len(bench['files'])} bench files and "
          f"{len(bench['data'])} case folders under {source}")


if __name__ == "__main__":
    main()
