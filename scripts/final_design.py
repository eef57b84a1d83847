#!/usr/bin/env python3
"""Design description of a final-drop level, written from its base level's."""
import argparse
import json
import sys


def moved(path, tree):
    if path.startswith(("rtl/", "tb/")):
        return f"{tree}/{path}"
    return path


def tests(runs):
    names = []
    for run in runs:
        for argument in run.split():
            if argument.startswith("+test="):
                names += argument[len("+test="):].split(",")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("output")
    parser.add_argument("--tree", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--runs", required=True, help="file of the final bench runs, one plusargs line each")
    args = parser.parse_args()

    with open(args.base) as handle:
        design = json.load(handle)
    with open(args.runs) as handle:
        runs = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not runs:
        sys.exit(f"final_design: no bench run in {args.runs}")

    base_runs = design["bench"]["plusargs"]
    design["files"] = [moved(path, args.tree) for path in design["files"]]
    design["model"] = moved(design["model"], args.tree)
    bench = design["bench"]
    bench["files"] = [moved(path, args.tree) for path in bench["files"]]
    bench["plusargs"] = runs
    design["flow"]["config"] = f"flow/{args.level}/config.mk"
    missing = sorted(set(tests(base_runs)) - set(tests(runs)))
    if missing:
        sys.exit(f"final_design: the final runs leave out base tests: {', '.join(missing)}")

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
