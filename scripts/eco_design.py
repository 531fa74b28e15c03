#!/usr/bin/env python3
"""Write a level's design description for the patched copy of the design.

Every RTL and testbench file of the level is taken from the patched copy;
the specification, the cases and the flow stay where they are.
"""
import argparse
import json
import os
import sys


def moved(path, source):
    if path.startswith(("rtl/", "tb/")):
        return os.path.join(source, path)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="the level's design description")
    parser.add_argument("source", help="the patched copy, relative to the project's root")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, args.source) for path in design["files"]]
    design["model"] = moved(design["model"], args.source)
    bench = design["bench"]
    bench["files"] = [moved(path, args.source) for path in bench["files"]]

    missing = [path for path in design["files"] + bench["files"] + [design["model"]] if not os.path.isfile(path)]
    if missing:
        sys.exit("eco_design: missing in the patched copy: %s" % " ".join(missing))

    os.makedirs(os.path.dirname(args.output), exist_ok=True)
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
