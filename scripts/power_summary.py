#!/usr/bin/env python3
"""Table of the power script's runs.

usage: power_summary.py NAME=FOLDER...

Each FOLDER holds power/power.txt of one run of tools/lp_power.sh. Exit 1 if a figure is missing or unreadable.
Sign-off holds release 1.4's workload to the goal; these runs are the ones that it does not measure.
"""

import sys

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
    if len(sys.argv) < 2 or not all("=" in argument for argument in sys.argv[1:]):
        sys.exit(__doc__)
    runs = dict(argument.split("=", 1) for argument in sys.argv[1:])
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
    print(f"pass power_runs: {len(names)} runs with every figure")
    return 0


if __name__ == "__main__":
    sys.exit(main())
