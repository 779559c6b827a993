#!/usr/bin/env python3
"""Consistency of the hand-off views of the routed block.

Usage: check_views.py VIEWS_DIR [DESIGN] [CONFIG] [--extra MODEL ...]

Reads the abstract (DESIGN.lef), the routed netlist (DESIGN.v), the pin order (DESIGN.pins) and the
SS and FF timing models (DESIGN_ss.lib, DESIGN_ff.lib), and fails unless
- the four name the same signal pins with the same directions,
- every input other than the clocks has a setup arc, every output a clock-to-output arc, both
  related to one of the block's clocks, in both models; the sign-off configuration (CONFIG, by
  default signoff/dpd.toml) exempts its constant outputs and unread inputs ([[allow]]) and the
  inputs that the functional mode holds constant ([[inserted]] hold),
- each model has the clock-tree insertion of both clocks, and
- each FF clock-to-output delay, and each FF insertion, is below its SS twin: a fast model that
  carries the slow corner's delays hides hold misses at the top.
Each extra model (tt, shift_ss, shift_tt, shift_ff, as DESIGN_MODEL.lib) must exist, name the same pins,
carry both clocks' insertion, and order its delays by corner within its mode: FF below TT below SS.
Each finding is printed as 'views: FAIL ...'; the last line is 'views: PASS' or 'views: FAIL'.
"""

import re
import sys
import tomllib
from pathlib import Path

CLOCKS = {"core_clk", "axi_clk"}

findings = []


def fail(text):
    findings.append(text)
    print(f"views: FAIL {text}")


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb > lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def exemptions(path):
    """Pins without timing arcs by design: constant outputs, unread inputs, inputs held in func."""
    try:
        config = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
        return set()
    exempt = set()
    for allow in config.get("allow", []):
        if allow.get("what") in ("constant_output", "unread_input"):
            exempt.update(allow.get("names", []))
    for inserted in config.get("inserted", []):
        exempt.update(inserted.get("hold", {}).keys())
    return exempt


def lef_pins(path, supplies):
    pins = {}
    text = path.read_text()
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"\bUSE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        if not direction:
            fail(f"LEF pin {name} has no direction")
            continue
        pins[name.replace("\\", "")] = direction.group(1).lower()
    if not pins:
        fail(f"no signal pin read from {path}")
    return pins


def netlist_ports(path, design):
    text = path.read_text()
    module = re.search(rf"^module\s+{re.escape(design)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        fail(f"module {design} not found in {path}")
        return {}
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$\\\[\].]+)\s*;", module.group(2), re.M):
        direction, msb, lsb, name = match.groups()
        for bit in expand(name, int(msb) if msb else None, int(lsb) if lsb else None):
            ports[bit] = direction
    if not ports:
        fail(f"no port read from {path}")
    return ports


def pin_order(path):
    pins = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["edge", "offset_um", "pin", "direction", "layer"]:
        fail(f"{path} does not start with its header line")
        return pins
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 5:
            fail(f"{path}:{number} is not 'edge offset pin direction layer'")
            continue
        pins[fields[2]] = fields[3]
    return pins


def liberty_groups(text):
    """Parse Liberty into nested (kind, argument, attributes, children) tuples."""
    token = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)
    position = 0
    tokens = []
    while position < len(text):
        match = token.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise ValueError(f"cannot read Liberty at character {position}")
        position = match.end()
        if match.group(1):
            continue
        tokens.append(match.group(2) or match.group(3) or match.group(4))
    index = 0

    def group(kind, argument):
        nonlocal index
        attributes, children = {}, []
        while index < len(tokens):
            word = tokens[index]
            if word == "}":
                index += 1
                return (kind, argument, attributes, children)
            name = word
            index += 1
            if tokens[index] == ":":
                value = tokens[index + 1]
                index += 2
                if tokens[index] == ";":
                    index += 1
                attributes[name] = value.strip('"')
            elif tokens[index] == "(":
                index += 1
                args = []
                while tokens[index] != ")":
                    if tokens[index] != ",":
                        args.append(tokens[index].strip('"'))
                    index += 1
                index += 1
                if index < len(tokens) and tokens[index] == "{":
                    index += 1
                    children.append(group(name, args))
                else:
                    if index < len(tokens) and tokens[index] == ";":
                        index += 1
                    attributes.setdefault(name, args)
            else:
                raise ValueError(f"unexpected '{tokens[index]}' after '{name}'")
        raise ValueError("Liberty ends inside a group")

    top = tokens[0]
    if top != "library" or tokens[1] != "(":
        raise ValueError("not a Liberty library")
    index = 2
    while tokens[index] != ")":
        index += 1
    index += 2
    return group("library", [])


def table_max(group):
    values = []
    for child in group[3]:
        if child[0] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
            for row in child[2].get("values", []):
                values.extend(float(v) for v in row.replace(",", " ").split())
    return max(values) if values else None


def liberty_model(path, design, supplies):
    try:
        library = liberty_groups(path.read_text())
    except (ValueError, IndexError) as error:
        fail(f"{path}: {error}")
        return {}, {}
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == [design]]
    if len(cells) != 1:
        fail(f"{path} has no cell {design}")
        return {}, {}
    widths = {}
    for child in library[3]:
        if child[0] == "type":
            widths[child[1][0]] = (int(child[2]["bit_from"]), int(child[2]["bit_to"]))
    pins, arcs = {}, {}

    def read_pin(name, group):
        if name in supplies:
            return
        pins[name] = group[2].get("direction", "")
        for timing in (child for child in group[3] if child[0] == "timing"):
            key = (name, timing[2].get("related_pin", ""), timing[2].get("timing_type", ""))
            arcs[key] = table_max(timing)

    for child in cells[0][3]:
        if child[0] == "pin":
            read_pin(child[1][0], child)
        elif child[0] == "bus":
            bus_type = child[2].get("bus_type", "")
            if bus_type not in widths:
                fail(f"{path}: bus {child[1][0]} has an unknown type {bus_type}")
                continue
            msb, lsb = widths[bus_type]
            bits = expand(child[1][0], msb, lsb)
            for pin in (g for g in child[3] if g[0] == "pin"):
                for bit in expand_pin_list(pin[1][0], child[1][0], bits):
                    read_pin(bit, pin)
            if not any(g[0] == "pin" for g in child[3]):
                for bit in bits:
                    pins[bit] = child[2].get("direction", "")
    if not pins:
        fail(f"no pin read from {path}")
    return pins, arcs


def expand_pin_list(text, bus, bits):
    match = re.fullmatch(rf"{re.escape(bus)}\[(\d+)(?::(\d+))?\]", text)
    if not match:
        return [text]
    first = int(match.group(1))
    last = int(match.group(2)) if match.group(2) else first
    return expand(bus, first, last) if first != last else [f"{bus}[{first}]"]


def compare_delays(slow_name, slow, fast_name, fast):
    compared = 0
    for key, value in sorted(slow.items()):
        name, related, kind = key
        if kind not in ("rising_edge", "max_clock_tree_path", "min_clock_tree_path"):
            continue
        source = related or "its own port"
        if key not in fast or value is None or fast[key] is None:
            fail(f"{fast_name} model has no {kind} arc of {name} from {source}")
            continue
        compared += 1
        if not fast[key] < value:
            fail(f"{fast_name} {kind} of {name} from {source} is {fast[key]:.1f} ps, not below {slow_name}'s {value:.1f} ps")
    return compared


def check_extra(views, design, supplies, reference, extra, func):
    modes = {"func": dict(func)} if "tt" in extra else {}
    for model in extra:
        path = views / f"{design}_{model}.lib"
        if not path.is_file():
            fail(f"{path} is missing")
            continue
        pins, arcs = liberty_model(path, design, supplies)
        for pin in sorted(set(reference) ^ set(pins)):
            fail(f"{pin} is in only one of the netlist and the {model} model")
        for clock in sorted(CLOCKS):
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if arcs.get((clock, "", kind)) is None:
                    fail(f"{model} model: {clock} has no {kind}")
        mode, _, corner = model.rpartition("_")
        modes.setdefault(mode or "func", {})[corner.upper()] = arcs
    compared = 0
    for mode, corners in modes.items():
        order = [corner for corner in ("SS", "TT", "FF") if corner in corners]
        for slow, fast in zip(order, order[1:]):
            compared += compare_delays(f"{mode} {slow}", corners[slow], f"{mode} {fast}", corners[fast])
    return compared


def main():
    arguments = sys.argv[1:]
    extra = []
    if "--extra" in arguments:
        extra = arguments[arguments.index("--extra") + 1:]
        arguments = arguments[:arguments.index("--extra")]
        if not extra:
            print(__doc__)
            return 2
    if len(arguments) not in (1, 2, 3):
        print(__doc__)
        return 2
    views = Path(arguments[0])
    design = arguments[1] if len(arguments) >= 2 else "dpd"
    exempt = exemptions(Path(arguments[2] if len(arguments) == 3 else "signoff/dpd.toml"))
    files = {name: views / name for name in (f"{design}.lef", f"{design}.v", f"{design}.pins", f"{design}_ss.lib", f"{design}_ff.lib")}
    missing = [str(path) for path in files.values() if not path.is_file()]
    if missing:
        for path in missing:
            fail(f"{path} is missing")
        print("views: FAIL")
        return 1

    supplies = set()
    sources = {
        "LEF": lef_pins(files[f"{design}.lef"], supplies),
        "netlist": netlist_ports(files[f"{design}.v"], design),
        "pin order": pin_order(files[f"{design}.pins"]),
    }
    if not supplies:
        fail("the LEF has no supply pin")
    models = {corner: liberty_model(files[f"{design}_{corner.lower()}.lib"], design, supplies)
              for corner in ("SS", "FF")}
    for corner, (pins, _) in models.items():
        sources[f"{corner} model"] = pins

    reference_name, reference = "netlist", sources["netlist"]
    for name, pins in sources.items():
        if name == reference_name:
            continue
        for pin in sorted(set(reference) - set(pins)):
            fail(f"{pin} is in the {reference_name} but not in the {name}")
        for pin in sorted(set(pins) - set(reference)):
            fail(f"{pin} is in the {name} but not in the {reference_name}")
        for pin in sorted(set(pins) & set(reference)):
            if pins[pin] != reference[pin]:
                fail(f"{pin} is {pins[pin]} in the {name} and {reference[pin]} in the {reference_name}")

    for corner, (pins, arcs) in models.items():
        for pin, direction in sorted(pins.items()):
            if pin in CLOCKS or pin in exempt:
                continue
            kinds = {(related, kind) for (name, related, kind) in arcs if name == pin}
            wanted = "setup_rising" if direction == "input" else "rising_edge"
            if not any(kind == wanted and related in CLOCKS for related, kind in kinds):
                fail(f"{corner} model: {direction} {pin} has no {wanted} arc from a clock")
        for clock in sorted(CLOCKS):
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if arcs.get((clock, "", kind)) is None:
                    fail(f"{corner} model: {clock} has no {kind}")

    slow, fast = models["SS"][1], models["FF"][1]
    compared = 0
    for key, value in sorted(slow.items()):
        name, related, kind = key
        if kind not in ("rising_edge", "max_clock_tree_path", "min_clock_tree_path"):
            continue
        if key not in fast or value is None or fast[key] is None:
            fail(f"FF model has no {kind} arc of {name} from {related or 'its own port'}")
            continue
        compared += 1
        source = related or "its own port"
        if not fast[key] < value:
            fail(f"FF {kind} of {name} from {source} is {fast[key]:.1f} ps, not below SS's {value:.1f} ps")
    print(f"views: {len(reference)} signal pins in the netlist, LEF, pin order and both models; "
          f"{len(exempt)} pins exempt from arcs; {compared} delay arcs compared between FF and SS")
    if extra:
        compared = check_extra(views, design, supplies, reference, extra, {"SS": slow, "FF": fast})
        print(f"views: extra models {', '.join(extra)}; {compared} delay arcs compared between corners")
    print("views: FAIL" if findings else "views: PASS")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
