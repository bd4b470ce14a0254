#!/usr/bin/env python3
# ------------------------------------------------------------------
# tree_design.py  Design description of the patched copy
# ------------------------------------------------------------------
"""Writes the copy's design.json with every path led by the copy's folder, for sign-off from the project root."""

import json
import sys

tree, out = sys.argv[1], sys.argv[2]
with open(f"{tree}/design.json") as text:
    design = json.load(text)


def inside(path):
    return f"{tree}/{path}"


for key in ("files", "inc"):
    design[key] = [inside(path) for path in design.get(key, [])]
for key in ("files", "inc", "data"):
    design["bench"][key] = [inside(path) for path in design["bench"].get(key, [])]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = inside(design[key])
design["flow"]["config"] = inside(design["flow"]["config"])
design["flow"]["sdc"] = [inside(path) for path in design["flow"]["sdc"]]

with open(out, "w") as text:
    json.dump(design, text, indent=2)
    text.write("\n")
