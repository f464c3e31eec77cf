"""Sources of a speed grade: grade_sources.py REVISION FOLDER PERIOD_NS.

The grade's RTL is a revision's patched copy, made as the revision's own build makes it. Its design
description takes the grade's core clock, and every testbench run gets that clock as a plusarg. The testbench
and its cases are read from the repository unchanged.
"""
import json
import subprocess
import sys

revision, folder, period = sys.argv[1], sys.argv[2], sys.argv[3]
subprocess.run(["bash", "scripts/eco_sources.sh", revision, folder], check=True)

with open("design.json") as handle:
    base = json.load(handle)
path = folder + "/design.json"
with open(path) as handle:
    design = json.load(handle)

design["bench"] = base["bench"]
design["bench"]["plusargs"] = [run + " +period_ns=" + period for run in base["bench"]["plusargs"]]
for clock in design["clocks"]:
    if clock["port"] == "clk":
        clock["period_ns"] = float(period)
        clock["target_ns"] = float(period)

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
