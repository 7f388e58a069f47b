#!/usr/bin/env python3
"""Table of the power script's runs, and the workload's figure against the configuration's goal.

usage: power_summary.py LIMITS GOAL_RUN NAME=FOLDER...

Each FOLDER holds power/power.txt of one run of tools/lp_power.sh. GOAL_RUN names the run that is held to the goal
on power_mw in LIMITS. Exit 1 if a figure is missing or unreadable, or if that run is over the goal.
"""

import sys
import tomllib

FIGURES = ["power_mw", "internal_mw", "switching_mw", "leakage_mw", "macro_mw", "macro_fixed_mw", "sequential_mw",
           "combinational_mw", "clock_mw", "run_ns"]


def read_figures(folder):
    figures = {}
    with open(f"{folder}/power/power.txt") as handle:
        for line in handle:
            fields = line.split("\t")
            if len(fields) == 2 and fields[0] in FIGURES:
                figures[fields[0]] = float(fields[1])
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise ValueError(f"{folder}/power/power.txt has no {', '.join(missing)}")
    return figures


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    limits, goal_run = sys.argv[1], sys.argv[2]
    runs = dict(argument.split("=", 1) for argument in sys.argv[3:])
    goal = None
    with open(limits, "rb") as handle:
        for entry in tomllib.load(handle).get("goal", []):
            if entry.get("figure") == "power_mw" and "max" in entry:
                goal = float(entry["max"])
    if goal is None or goal_run not in runs:
        sys.exit(f"power_summary: no goal on power_mw in {limits}, or no run {goal_run}")
    try:
        table = {name: read_figures(folder) for name, folder in runs.items()}
    except (OSError, ValueError) as error:
        sys.exit(f"power_summary: {error}")

    names = list(runs)
    print("figure".ljust(18) + "".join(name.rjust(22) for name in names))
    for figure in FIGURES:
        print(figure.ljust(18) + "".join(f"{table[name][figure]:22.2f}" for name in names))
    for name in names:
        print(f"power {name}: {table[name]['power_mw']:.2f} mW over {table[name]['run_ns'] / 1000:.2f} us")
    power = table[goal_run]["power_mw"]
    if power <= goal:
        print(f"pass power_goal: {goal_run} {power:.2f} mW, at most {goal:.1f} mW")
        return 0
    print(f"FAIL power_goal: {goal_run} {power:.2f} mW, over {goal:.1f} mW")
    return 1


if __name__ == "__main__":
    sys.exit(main())
