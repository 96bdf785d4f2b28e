#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# design.py: design description of the patched sources
# ------------------------------------------------------------------------------

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design.json of the patched copy")
parser.add_argument("--root", required=True, help="project root, which sign-off paths count from")
parser.add_argument("--output", required=True)
parser.add_argument("--files", help="list of the patched RTL files, one a line")
arguments = parser.parse_args()

copy = os.path.dirname(os.path.abspath(arguments.design))
prefix = os.path.relpath(copy, os.path.abspath(arguments.root))


def moved(path):
    # Files of the copy move under it; the rest stays at the root
    if os.path.exists(os.path.join(copy, path)):
        return os.path.join(prefix, path)
    if not os.path.exists(os.path.join(arguments.root, path)):
        raise SystemExit(f"design.py: {path} is neither in the copy nor in the project")
    return path


design = json.load(open(arguments.design))
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

with open(arguments.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

if arguments.files:
    with open(arguments.files, "w") as handle:
        for path in design["files"]:
            handle.write(os.path.join(os.path.abspath(arguments.root), path) + "\n")
