#!/usr/bin/env python3
# ==============================================================================
# eco1_design.py: design description of the patched copy
# ==============================================================================
"""Run as: eco1_design.py design.json SOURCE_DIR OUTPUT.json"""

import json
import os
import sys

design_file, source, output = sys.argv[1:4]
with open(design_file) as file:
    design = json.load(file)


def moved(path):
    copy = os.path.join(source, path)
    if not os.path.exists(copy):
        sys.exit(f"eco1_design: {copy} is missing")
    return copy


design["files"] = [moved(path) for path in design["files"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["data"] = [moved(path) for path in bench["data"]]
# The patched bench reads its cases from the copy.
bench["plusargs"] = [f"{line} +cases={source}/tests/cases/" for line in bench["plusargs"]]
design["model"] = moved(design["model"])

with open(output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
