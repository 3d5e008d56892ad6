#!/usr/bin/env python3
"""Write a level's design description for the patched sources of the ECO."""

import json
import sys

source, output, folder = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    if path.startswith(("rtl/", "constraints/", "doc/")):
        return f"{folder}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["spec"] = moved(design["spec"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
with open(output, "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")
