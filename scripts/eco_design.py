#!/usr/bin/env python3
"""Write the design description of a functional ECO.

It is the project's design.json with every RTL and bench file taken from the patched copy of
rtl/ and tb/ that make builds under the ECO's source folder. Usage:

    eco_design.py design.json SOURCE_DIR OUT
"""
import json
import sys


def moved(path, source):
    for folder in ("rtl/", "tb/"):
        if path.startswith(folder):
            return f"{source}/{path}"
    return path


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    design_path, source, out = sys.argv[1:]
    design = json.load(open(design_path))
    design["files"] = [moved(p, source) for p in design["files"]]
    design["bench"]["files"] = [moved(p, source) for p in design["bench"]["files"]]
    design["model"] = moved(design["model"], source)
    unmoved = [p for p in design["files"] + design["bench"]["files"] if p.startswith(("rtl/", "tb/"))]
    if unmoved:
        sys.exit(f"eco_design: not moved: {unmoved}")
    with open(out, "w") as f:
        json.dump(design, f, indent=2)
        f.write("\n")


if __name__ == "__main__":
    main()
