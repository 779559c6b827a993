#!/usr/bin/env python3
# Port slack through the views against the flat run

import sys

flat_file, top_file, corner = sys.argv[1:4]

# The top may be optimistic by at most the specification's hold uncertainty, because a view that
# is off by more than the margin the top keeps for hold can hide a hold miss. The model's scalar
# check arcs ignore the slew of the port driver, which moves an input by several ps.
TOLERANCE_PS = 8.0

findings = 0


def fail(text):
    global findings
    findings += 1
    print(f"top: FAIL {corner} {text}")


def read_table(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 7:
                fail(f"{path}:{number} is not 'port direction class setup hold far_setup far_hold'")
                continue
            port, direction, kind, setup, hold = fields[:5]
            try:
                setup = None if setup == "-" else float(setup)
                hold = None if hold == "-" else float(hold)
            except ValueError:
                fail(f"{path}:{number} has a slack that is no number")
                continue
            rows[port] = (direction, kind, setup, hold, fields[5], fields[6])
    if not rows:
        fail(f"no port read from {path}")
    return rows


def figure(value):
    return "none" if value is None else f"{value:.1f} ps"


flat = read_table(flat_file)
top = read_table(top_file)
for port in sorted(set(flat) ^ set(top)):
    fail(f"port {port} is in only one of the two runs")

# Compare how each port is bounded
listed = {}
for port in sorted(set(flat) & set(top)):
    flat_kind, top_kind = flat[port][1], top[port][1]
    if flat_kind != top_kind:
        fail(f"port {port} is {flat_kind} in the flat run and {top_kind} at the top")
    elif flat_kind != "timed":
        listed.setdefault(flat_kind, []).append(port)

# List the ports that are not compared
reasons = {
    "clock": "clock ports, whose tree is inside every other port's slack",
    "constant_0": "held at 0 by case analysis",
    "constant_1": "held at 1 by case analysis",
    "unconstrained": "unconstrained in both runs",
}
for kind in sorted(listed):
    if kind == "excepted":
        continue
    print(f"top: {corner} not compared, {reasons.get(kind, kind)}: {' '.join(listed[kind])}")

# Report the excepted ports without comparing them
# Their set_max_delay -ignore_clock_latency ends at a register in the flat run and at the
# model's check arc at the top, which already holds the clock insertion, so the figures differ by it.
for port in listed.get("excepted", []):
    print(f"top: {corner} not compared, excepted port {port}: setup or bound {figure(flat[port][2])} flat, "
          f"{figure(top[port][2])} at the top; hold {figure(flat[port][3])} flat, {figure(top[port][3])} at the top")

# Compare the worst slack of each timed port
# Only an optimistic view fails, because it hides a miss at the top, while a pessimistic one costs the
# top margin and hides nothing.
differences = {"setup": [], "hold": []}
optimistic = set()
pessimistic = {"setup": [], "hold": []}
for port in sorted(set(flat) & set(top)):
    if flat[port][1] != "timed" or top[port][1] != "timed":
        continue
    for index, check in ((2, "setup"), (3, "hold")):
        difference = top[port][index] - flat[port][index]
        differences[check].append((difference, port))
        if difference > TOLERANCE_PS:
            optimistic.add(port)
            far = flat[port][index + 2]
            fail(f"{port} {check} slack {top[port][index]:.1f} ps at the top, {flat[port][index]:.1f} ps flat "
                 f"(at {far}), optimistic by {difference:+.1f} ps")
        elif difference < -TOLERANCE_PS:
            pessimistic[check].append((difference, port))

# Print the worst differences both ways
for check, values in differences.items():
    if not values:
        fail(f"no timed port to compare for {check}")
        continue
    high = sorted(values, key=lambda item: -item[0])[:5]
    low = sorted(values)[:5]
    print(f"top: {corner} {check} top minus flat from {low[0][0]:+.1f} to {high[0][0]:+.1f} ps")
    print(f"top: {corner} {check} most optimistic: {', '.join(f'{port} {value:+.1f}' for value, port in high)}")
    print(f"top: {corner} {check} most pessimistic: {', '.join(f'{port} {value:+.1f}' for value, port in low)}")

# List the pessimistic ports
for check, values in pessimistic.items():
    if values:
        values.sort()
        ports = "port is" if len(values) == 1 else "ports are"
        print(f"top: NOTE {corner} {len(values)} {ports} pessimistic in {check} by more than {TOLERANCE_PS:.0f} ps, "
              f"worst {values[0][1]} {values[0][0]:+.1f} ps: {' '.join(port for _, port in values)}")
timed = len(differences["setup"])
print(f"top: {corner} {timed} timed ports compared, {len(optimistic)} optimistic by more than {TOLERANCE_PS:.0f} ps, "
      f"{len({port for values in pessimistic.values() for _, port in values})} pessimistic by more, "
      f"{sum(len(ports) for ports in listed.values())} listed")
print(f"top: {corner} FAIL" if findings else f"top: {corner} PASS")
sys.exit(1 if findings else 0)
