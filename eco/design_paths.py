#!/usr/bin/env python3
"""Write the design file of the patched copy: its RTL and bench files taken from the copy, the rest as for 1.0."""

import json
import os
import sys


def main():
    source, copy, out = sys.argv[1:4]
    with open(source) as handle:
        design = json.load(handle)

    def moved(path):
        if path.startswith(("rtl/", "tb/")):
            path = os.path.join(copy, path)
            if not os.path.isfile(path):
                sys.exit(f"design_paths: {path} is missing")
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
