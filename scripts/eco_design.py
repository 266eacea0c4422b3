#!/usr/bin/env python3
import json
import sys

source, target = sys.argv[1:3]
with open(source) as file:
    design = json.load(file)

design["files"] = ["build/eco/" + name if name.startswith("rtl/") else name for name in design["files"]]
plusargs = design["bench"]["plusargs"]
if "+test=closed_loop" not in plusargs:
    sys.exit("eco_design.py: no +test=closed_loop run in " + source)
plusargs[plusargs.index("+test=closed_loop")] = "+test=closed_loop,field_mix"

with open(target, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
