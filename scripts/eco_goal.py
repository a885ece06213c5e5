"""ECO rerouted-net goal."""

import argparse
import pathlib
import sys
import tomllib


def goal_of(path):
    config = tomllib.loads(pathlib.Path(path).read_text())
    limits = [goal.get("max") for goal in config.get("goal", []) if goal.get("figure") == "nets_rerouted"]
    if len(limits) != 1 or not isinstance(limits[0], int):
        sys.exit(f"eco_goal: {path} must give nets_rerouted one integer max, found {limits}")
    return limits[0]


def main():
    parser = argparse.ArgumentParser(description="Hold an ECO's edited nets to the nets_rerouted goal of its configurations")
    parser.add_argument("--nets", required=True, help="edited nets, one a line, as the patch stage writes them")
    parser.add_argument("configs", nargs="+", help="sign-off configurations of the ECO")
    arguments = parser.parse_args()

    path = pathlib.Path(arguments.nets)
    if not path.is_file():
        sys.exit(f"eco_goal: {path} is missing")
    nets = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    if not nets:
        sys.exit(f"eco_goal: {path} lists no net")
    print(f"eco_goal: the edit changes {len(nets)} nets: {' '.join(nets)}")

    status = 0
    for config in arguments.configs:
        goal = goal_of(config)
        verdict = "PASS" if goal == len(nets) else "FAIL"
        print(f"eco_goal: {config} sets nets_rerouted at most {goal}: {verdict}")
        if goal != len(nets):
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
