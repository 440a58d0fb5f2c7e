#!/usr/bin/env python3
"""Point the design descriptions of a patched source copy at its own files.

Sign-off and the bench read every path of a description from the project's
root, so each path that the copy holds is given the copy's folder in front.
Paths outside the copy (the flow's settings) stay as they are.
"""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("copy", help="the copy's folder, relative to the project's root")
parser.add_argument("descriptions", nargs="+", help="descriptions inside the copy, relative to it")
args = parser.parse_args()


def relocate(path):
    if not isinstance(path, str) or os.path.isabs(path):
        return path
    if os.path.exists(os.path.join(args.copy, path)):
        return os.path.join(args.copy, path)
    return path


def relocate_list(items):
    return [relocate(item) for item in items] if isinstance(items, list) else items


moved = 0
for name in args.descriptions:
    file_name = os.path.join(args.copy, name)
    with open(file_name) as stream:
        design = json.load(stream)
    before = json.dumps(design, sort_keys=True)

    for key in ("files", "inc", "verilog"):
        if key in design:
            design[key] = relocate_list(design[key])
    for key in ("spec", "model"):
        if key in design:
            design[key] = relocate(design[key])
    bench = design.get("bench")
    if isinstance(bench, dict):
        for key in ("files", "inc", "data"):
            if key in bench:
                bench[key] = relocate_list(bench[key])
    flow = design.get("flow")
    if isinstance(flow, dict) and "sdc" in flow:
        flow["sdc"] = relocate_list(flow["sdc"])

    # every RTL and bench file must now come from the copy
    missing = [path for path in design.get("files", []) + (bench or {}).get("files", [])
               if not path.startswith(args.copy + "/")]
    if missing:
        sys.exit(f"relocate: {name}: not in the copy: {' '.join(missing)}")

    with open(file_name, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    moved += before != json.dumps(design, sort_keys=True)

print(f"relocate: {moved} of {len(args.descriptions)} descriptions point into {args.copy}")
