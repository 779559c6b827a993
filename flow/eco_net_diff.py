#!/usr/bin/env python3
# Net-by-net wiring difference of two DEF files

import re
import sys

ROUTE = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b")
LAYER = re.compile(r"(?:\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW)\s+(\S+)")
VIA_NAME = re.compile(r"\)\s+([A-Za-z]\S*)")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    sections = {}
    for section in ("COMPONENTS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
        if match is None:
            if section == "SPECIALNETS":
                sections[section] = {}
                continue
            sys.exit(f"eco: {path} has no {section} section")
        items = {}
        for chunk in re.split(r"^\s*-\s+", match.group(1), flags=re.M)[1:]:
            chunk = chunk.strip()
            if not chunk.endswith(";"):
                sys.exit(f"eco: {path}: {section} entry not closed: {chunk[:80]}")
            name = chunk.split()[0]
            body = " ".join(chunk[:-1].split()[1:])
            items[name] = body
        sections[section] = items
    return sections


def split_net(body):
    match = ROUTE.search(body)
    if match is None:
        return body, ""
    return body[:match.start()].strip(), body[match.start():]


def layers(routing):
    """Metal layers of a routing statement, and the cut layers of its vias (the kit's VIAnm is Vn)."""
    found = set(LAYER.findall(routing))
    for via in VIA_NAME.findall(routing):
        if via.startswith(("NEW", "RECT", "MASK", "VIRTUAL", "TAPER", "STYLE", "SHAPE")):
            continue
        match = re.fullmatch(r"VIA(\d)\d", via)
        found.add(f"V{match.group(1)}" if match else f"via {via}")
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_net_diff.py BEFORE.def AFTER.def REPORT")
    before, after = read_def(sys.argv[1]), read_def(sys.argv[2])
    lines = [f"# Net-by-net wiring difference, written by flow/eco_net_diff.py",
             f"# before {sys.argv[1]}", f"# after  {sys.argv[2]}"]
    total_changed = 0
    touched = set()
    for section in ("NETS", "SPECIALNETS"):
        old, new = before[section], after[section]
        only_old = sorted(set(old) - set(new))
        only_new = sorted(set(new) - set(old))
        changed = []
        for name in sorted(set(old) & set(new)):
            if old[name] == new[name]:
                continue
            old_conn, old_route = split_net(old[name])
            new_conn, new_route = split_net(new[name])
            kinds = []
            if old_conn != new_conn:
                kinds.append("connections")
            if old_route != new_route:
                kinds.append("routing")
                touched |= layers(old_route) | layers(new_route)
            changed.append((name, kinds, sorted(layers(old_route)), sorted(layers(new_route))))
        total_changed += len(changed) + len(only_old) + len(only_new)
        lines.append(f"{section}: {len(old)} before, {len(new)} after, {len(changed)} changed, "
                     f"{len(only_old)} removed, {len(only_new)} added")
        for name, kinds, old_layers, new_layers in changed:
            lines.append(f"  changed {name}: {' and '.join(kinds)}; layers before {' '.join(old_layers) or '-'}, "
                         f"after {' '.join(new_layers) or '-'}")
        for name in only_old:
            lines.append(f"  removed {name}")
        for name in only_new:
            lines.append(f"  added {name}")
    old_c, new_c = before["COMPONENTS"], after["COMPONENTS"]
    comp_diff = sorted(n for n in set(old_c) | set(new_c) if old_c.get(n) != new_c.get(n))
    lines.append(f"COMPONENTS: {len(old_c)} before, {len(new_c)} after, {len(comp_diff)} differ")
    for name in comp_diff:
        lines.append(f"  component {name}: {old_c.get(name, '-')} -> {new_c.get(name, '-')}")
    lines.append(f"nets changed: {total_changed}")
    lines.append(f"layers in the changed nets' old and new routing: {' '.join(sorted(touched)) or '-'}")
    with open(sys.argv[3], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[3:]:
        if not line.startswith("  "):
            print("eco: " + line)


if __name__ == "__main__":
    main()
