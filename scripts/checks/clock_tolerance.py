#!/usr/bin/env python3
# Skew tolerances from the layout figures

import re
import sys

# The late tolerance is the hold slack from core_clk to axi_clk, the early one that from axi_clk to core_clk
LINE = re.compile(r"^figures: (SS|FF) (core_clk|axi_clk) to (core_clk|axi_clk) setup ([-+0-9.]+) ps, hold ([-+0-9.]+) ps$")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: clock_tolerance.py FIGURES_SS.log FIGURES_FF.log MIN_PS")
    minimum = float(sys.argv[3])
    failed = 0
    figures = {}
    for corner, path in (("SS", sys.argv[1]), ("FF", sys.argv[2])):
        try:
            text = open(path).read().splitlines()
        except OSError as error:
            print(f"tolerance: FAIL cannot read {path}: {error}")
            return 1
        for line in text:
            match = LINE.match(line.strip())
            if match and match.group(1) == corner:
                figures[(corner, match.group(2), match.group(3))] = float(match.group(5))
    for corner in ("SS", "FF"):
        for launch, capture, name in (("core_clk", "axi_clk", "late"), ("axi_clk", "core_clk", "early")):
            key = (corner, launch, capture)
            if key not in figures:
                print(f"tolerance: FAIL no {corner} hold slack from {launch} to {capture} in the figures")
                failed += 1
                continue
            value = figures[key]
            verdict = "ok" if value >= minimum else "FAIL"
            print(f"tolerance: {verdict} {corner} axi_clk may reach its pin {value:.1f} ps {name} against core_clk "
                  f"({launch} to {capture} hold), minimum {minimum:g} ps")
            if value < minimum:
                failed += 1
    if failed:
        print(f"tolerance: FAIL {failed} of the four tolerances are missing or under {minimum:g} ps")
        return 1
    print("tolerance: every tolerance is at least %g ps" % minimum)
    return 0


if __name__ == "__main__":
    sys.exit(main())
