#!/usr/bin/env python3
"""Design description of a patched copy: sources, bench and model move under the copy's folder, each bench run
reads the copy's cases, and the specification stays the committed one, which describes both releases."""

import json
import sys


def main():
    copy = sys.argv[1].rstrip("/")
    design = json.load(open(f"{copy}/design.json"))

    def moved(path):
        return path if path.startswith("/") else f"{copy}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = [f"{run} +cases={copy}/tests/cases" for run in bench["plusargs"]]
    if design.get("model"):
        design["model"] = moved(design["model"])
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
