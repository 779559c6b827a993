#!/usr/bin/env python3
"""Compare two clock net slew lists by net

usage: compare_slews.py ESTIMATE EXTRACTED [FLOOR_PS]
"""
import sys


def read(path):
    slews = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"slews: FAIL {path}:{number} is not 'net slew'")
        slews[fields[0]] = float(fields[1])
    if not slews:
        sys.exit(f"slews: FAIL {path} lists no net")
    return slews


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    estimate = read(sys.argv[1])
    extracted = read(sys.argv[2])
    floor = float(sys.argv[3]) if len(sys.argv) == 4 else 40.0
    common = [net for net in estimate if net in extracted and estimate[net] >= floor]
    if not common:
        sys.exit("slews: FAIL no net in both lists at or over the floor")
    rises = sorted(((extracted[net] - estimate[net], net) for net in common), reverse=True)
    print(f"slews: {len(common)} nets in both lists with an estimate of {floor:g} ps or more")
    print(f"slews: mean difference {sum(rise for rise, _ in rises) / len(rises):+.1f} ps, largest rise {rises[0][0]:+.1f} ps")
    for rise, net in rises[:5]:
        print(f"slews: {net} {estimate[net]:.1f} ps estimated, {extracted[net]:.1f} ps extracted ({rise:+.1f} ps)")


main()
