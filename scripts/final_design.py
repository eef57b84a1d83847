#!/usr/bin/env python3
"""Design description of a final-drop level, written from its base level's."""
import argparse
import json
import sys


def moved(path, tree):
    if path.startswith(("rtl/", "tb/")):
        return f"{tree}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("output")
    parser.add_argument("--tree", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--runs", required=True, help="file of bench runs to add, one plusargs line each")
    args = parser.parse_args()

    with open(args.base) as handle:
        design = json.load(handle)
    with open(args.runs) as handle:
        runs = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not runs:
        sys.exit(f"final_design: no bench run in {args.runs}")

    design["files"] = [moved(path, args.tree) for path in design["files"]]
    design["model"] = moved(design["model"], args.tree)
    bench = design["bench"]
    bench["files"] = [moved(path, args.tree) for path in bench["files"]]
    bench["plusargs"] = bench["plusargs"] + runs
    design["flow"]["config"] = f"flow/{args.level}/config.mk"

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
