#!/usr/bin/env python3
"""Patched design file

usage: patched_design.py FOLDER PATCHES DESIGN_OUT [SDC]

The patches in PATCHES apply to copies in FOLDER/src, and the design file names the copies. With a
grade's functional SDC file, the design file takes its constraints and its clock periods from it.
"""
import json
import os
import re
import shutil
import subprocess
import sys


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    folder, patches, out = sys.argv[1:4]

    # Copy each file that a patch names, then apply the patches
    names = sorted(name for name in os.listdir(patches) if name.endswith(".patch"))
    if not names:
        sys.exit(f"design: FAIL no patches in {patches}")
    src = os.path.join(folder, "src")
    shutil.rmtree(src, ignore_errors=True)
    patched = []
    for name in names:
        text = open(os.path.join(patches, name)).read()
        for path in re.findall(r"^\+\+\+ b/(\S+)", text, re.M):
            if path not in patched:
                patched.append(path)
                os.makedirs(os.path.dirname(os.path.join(src, path)), exist_ok=True)
                shutil.copy(path, os.path.join(src, path))
    for name in names:
        with open(os.path.join(patches, name)) as patch:
            result = subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-d", src], stdin=patch)
        if result.returncode:
            sys.exit(f"design: FAIL {name} does not apply")

    # Point the design file at the copies
    design = json.load(open("design.json"))
    design["files"] = [os.path.join(src, f) if f in patched else f for f in design["files"]]
    design["bench"]["files"] = [os.path.join(src, f) if f in patched else f for f in design["bench"]["files"]]

    # Take the grade's periods from its constraints
    if len(sys.argv) == 5:
        sdc = open(sys.argv[4]).read()
        core = re.search(r"^create_clock -name core_clk -period (\d+(?:\.\d+)?) ", sdc, re.M)
        divider = re.search(r"^create_generated_clock -name axi_clk -source .*? -divide_by (\d+) ", sdc, re.M)
        if not core or not divider:
            sys.exit(f"design: FAIL {sys.argv[4]} gives no core_clk period or axi_clk divider")
        periods = {"core_clk": float(core.group(1)) / 1000, "axi_clk": float(core.group(1)) * int(divider.group(1)) / 1000}
        for clock in design["clocks"]:
            clock["period_ns"] = clock["target_ns"] = periods[clock["port"]]
        design["flow"]["sdc"] = [sys.argv[4]]
    json.dump(design, open(out, "w"), indent=2)
    print(f"design: {len(names)} patches on {', '.join(patched)}; wrote {out}")


main()
