#!/usr/bin/env python3
# ============================================================================
# relocate_design.py
# Design description of the patched copy
# ============================================================================

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="folder of the patched sources, relative to the project root")
    parser.add_argument("--cases", default="tests/cases", help="case set in the copy that the runs read")
    args = parser.parse_args()

    path = os.path.join(args.copy, "design.json")
    design = json.load(open(path))

    # Sign-off reads every path from the project root, so the copy's own
    # files get its folder in front, and shared ones such as the
    # constraints stay as they are.
    def moved(name):
        return os.path.join(args.copy, name) if os.path.exists(os.path.join(args.copy, name)) else name

    design["files"] = [moved(name) for name in design["files"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["data"] = [moved(name) for name in bench["data"]]
    cases = os.path.join(args.copy, args.cases) + "/"
    if not os.path.isdir(cases):
        sys.exit(f"relocate_design: no cases in {cases}")
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]

    missing = [name for name in design["files"] + bench["files"] if not os.path.exists(name)]
    if missing:
        sys.exit(f"relocate_design: missing {missing}")
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
