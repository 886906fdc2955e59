#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_design.py   design description of a patched copy
# ----------------------------------------------------------------------------
"""Writes the design.json of a patched copy of the design.

Every path that names a file or folder of the copy is prefixed with the
copy's folder, so that the result is read from the project's root. Paths
outside the copy (the specification and the layout scripts of the frozen
design) stay as they are. Further bench runs are appended.
"""

import glob
import json
import os
import sys


def in_copy(source, path):
    return bool(glob.glob(os.path.join(source, path)))


def relocate(source, value):
    if isinstance(value, str):
        return os.path.join(source, value) if in_copy(source, value) else value
    if isinstance(value, list):
        return [relocate(source, item) for item in value]
    return value


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: eco_design.py SOURCE_DIR OUTPUT [+test=NAME ...]")
    source, output, runs = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(os.path.join(source, "design.json")) as handle:
        design = json.load(handle)

    for key in ("files", "inc", "spec", "model"):
        design[key] = relocate(source, design[key])
    for key in ("files", "inc", "data"):
        design["bench"][key] = relocate(source, design["bench"][key])
    for key in ("config", "sdc"):
        design["flow"][key] = relocate(source, design["flow"][key])

    plusargs = design["bench"]["plusargs"]
    for run in runs:
        if run in plusargs:
            sys.exit("eco_design.py: %s is already a run of the bench" % run)
        plusargs.append(run)
    if len(plusargs) > 12:
        sys.exit("eco_design.py: %d bench runs, at most 12" % len(plusargs))

    # Every named path must exist from the root
    missing = [path for path in design["files"] + design["bench"]["files"] + design["bench"]["data"]
               if not glob.glob(path)]
    if missing:
        sys.exit("eco_design.py: missing %s" % ", ".join(missing))

    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
