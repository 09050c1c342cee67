#!/usr/bin/env python3
# ============================================================================
# design_files.py : print file lists from a design JSON
# ============================================================================
import json
import sys

path, what = sys.argv[1], sys.argv[2]
with open(path) as handle:
    design = json.load(handle)

if what == "files":
    print(" ".join(design["files"]))
elif what == "bench":
    print(" ".join(design["bench"]["files"]))
elif what == "plusargs":
    print("\n".join(design["bench"]["plusargs"]))
else:
    sys.exit(f"unknown list: {what}")
