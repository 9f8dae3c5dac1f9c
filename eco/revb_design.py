#!/usr/bin/env python3
"""Revision B design description"""

# Write a level's revision B design description from revision A's: the same
# design with its RTL taken from the patched copy, and every bench run told
# to expect revision B
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("rtl_dir")
parser.add_argument("output")
args = parser.parse_args()

with open(args.source) as handle:
    design = json.load(handle)

def patched(path):
    if path.startswith("rtl/"):
        return args.rtl_dir + "/" + path[len("rtl/"):]
    return path

design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["bench"]["plusargs"] = [runs + " +revision=B" for runs in design["bench"]["plusargs"]]
with open(args.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"revb_design: {args.output}, {len(design['files'])} RTL files, {len(design['bench']['plusargs'])} runs")
