#!/usr/bin/env python3
# ============================================================================
# relocate_design.py : design file of a patched copy of the sources
# ============================================================================

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description="point a design file at a patched copy")
    parser.add_argument("--design", required=True, help="design file inside the copy")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    copy = pathlib.Path(arguments.design).parent
    design = json.loads(pathlib.Path(arguments.design).read_text())

    def moved(path):
        target = copy / path
        if not target.exists():
            sys.exit(f"relocate: {target} does not exist")
        return str(target)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]

    pathlib.Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
