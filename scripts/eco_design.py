#!/usr/bin/env python3
"""Point the patched copy's design.json at the copy's own sources, and list its RTL."""

import argparse
import json
import os

COPIED = ("rtl/", "tb/", "tests/", "model/")


def moved(path, folder):
    return os.path.join(folder, path) if path.startswith(COPIED) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the patched copy, relative to the project root")
    arguments = parser.parse_args()
    folder = arguments.folder
    path = os.path.join(folder, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    design["files"] = [moved(name, folder) for name in design["files"]]
    design["inc"] = [moved(name, folder) for name in design["inc"]]
    design["model"] = moved(design["model"], folder)
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(name, folder) for name in bench[key]]

    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    with open(os.path.join(folder, "rtl_files.f"), "w") as handle:
        handle.write("\n".join(design["files"]) + "\n")


if __name__ == "__main__":
    main()
