# Superseded: the release 1.2 edit script of the layouts built from the RTL before commit 3179ed8
#
# It ran as flow/eco_id.py at commits 6ab64e9 to d28ae51 (make eco-1.2 at commit 8ca5585 made the 1.2 layout
# of that RTL). It finds bit 5's read value as the third input of an AND3 gate under an OA21 gate, which the
# synthesis of the mended RTL does not give, and it is not part of the build or CI. To run it, check out
# commit 8ca5585 and run make eco-1.2 there; flow/eco_id.py now chooses the edit by function.

# ID ECO: set the version field's new bits

import itertools
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_route_nets import cell_places, fail, route_nets, run  # noqa: E402

NEW_CELL = "OR2x2_ASAP7_75t_L"
ADDRESS_BITS = range(2, 10)

# Functions of the cells met in the address decode
FUNCTIONS = {
    "INV": lambda v: not v[0],
    "BUF": lambda v: v[0],
    "AND": all,
    "NAND": lambda v: not all(v),
    "OR": any,
    "NOR": lambda v: not any(v),
}


def is_flop(inst):
    return re.match(r"(SDF|DFF)", inst.getMaster().getName()) is not None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def inputs(inst):
    return {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getNet() is not None}


def function_of(master):
    match = re.match(r"(INV|BUF|NAND|NOR|AND|OR)(\d*)x", master)
    return FUNCTIONS[match.group(1)] if match else None


def evaluate(net, values, seen):
    """The net's value from the address register outputs in values, or None outside that cone."""
    name = net.getName()
    if name in values:
        return values[name]
    if name in seen:
        return seen[name]
    source = driver(net)
    if source is None:
        return None
    function = function_of(source.getInst().getMaster().getName())
    if function is None:
        return None
    pins = inputs(source.getInst())
    levels = []
    for pin in sorted(pins):
        level = evaluate(pins[pin], values, seen)
        if level is None:
            return None
        levels.append(level)
    seen[name] = bool(function(levels))
    return seen[name]


def fan_in(net, depth):
    """Nets in the cone of a net, up to depth gates back, stopping at flip-flops."""
    found, frontier = [net], [net]
    for _ in range(depth):
        following = []
        for item in frontier:
            source = driver(item)
            if source is None or is_flop(source.getInst()):
                continue
            for pin_net in inputs(source.getInst()).values():
                if pin_net not in found:
                    found.append(pin_net)
                    following.append(pin_net)
        frontier = following
    return found


def register(registers, name):
    if name not in registers:
        fail(f"no flip-flop named {name}")
    return registers[name]


def read_value_input(registers, bit):
    """The AND3 gate of a read-data bit that takes the register value, or None for another form."""
    flop = register(registers, f"resp_rdata[{bit}]")
    merge = driver(inputs(flop)["D"]).getInst()
    if not merge.getMaster().getName().startswith("OA21"):
        return None
    read = driver(inputs(merge)["A1"]).getInst()
    return read if read.getMaster().getName().startswith("AND3") else None


def main():
    start = os.environ["ECO_START"]
    build_dir = os.environ["BUILD_DIR"]
    old_id = int(os.environ["ID_OLD"], 16)
    new_id = int(os.environ["ID_NEW"], 16)
    threads = int(os.environ.get("THREADS", "8"))
    if not os.path.isfile(start):
        fail(f"{start} is missing")
    began = time.time()

    tech = Tech()
    design = Design(tech)
    design.readDb(start)
    run(design, f"set_thread_count {threads}")
    block = design.getBlock()
    database = block.getDataBase()
    before = cell_places(block)
    turned_on = [bit for bit in range(32) if (new_id >> bit) & 1 and not (old_id >> bit) & 1]
    turned_off = [bit for bit in range(32) if (old_id >> bit) & 1 and not (new_id >> bit) & 1]
    print(f"eco: ID 0x{old_id:08X} to 0x{new_id:08X}, bits on {turned_on}, bits off {turned_off}")
    if turned_off or not turned_on:
        fail("this edit only turns version bits on")

    # Find each read-data bit's register-value input
    # The two read qualifiers (a register read in register space, and no window answer) are the
    # inputs that every bit's AND3 shares; the third input is the bit's register value.
    registers = {inst.getName().replace("\\", "").split("$")[0]: inst for inst in block.getInsts()
                 if is_flop(inst)}
    reads = {bit: read_value_input(registers, bit) for bit in range(32)}
    reads = {bit: inst for bit, inst in reads.items() if inst is not None}
    for bit in turned_on:
        if bit not in reads:
            fail(f"resp_rdata[{bit}] is not fed by an OA21 gate whose first term is an AND3 gate")
    shared = set.intersection(*(set(n.getName() for n in inputs(inst).values()) for inst in reads.values()))
    if len(shared) != 2:
        fail(f"the read terms share {len(shared)} nets, not the two qualifiers")
    value_pins = {}
    for bit, inst in reads.items():
        own = [(pin, net) for pin, net in inputs(inst).items() if net.getName() not in shared]
        if len(own) != 1:
            fail(f"resp_rdata[{bit}]'s read term has {len(own)} value inputs")
        value_pins[bit] = (inst, *own[0])
    print(f"eco: read qualifiers {', '.join(sorted(shared))}")

    # Find the decode of register number 0 in the cones of the bits that ID already sets
    # It is the net whose value over the eight address bits is 1 only at register number 0.
    address = {}
    for bit in ADDRESS_BITS:
        flop = register(registers, f"req_addr[{bit}]")
        for iterm in flop.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                address[bit] = (iterm.getNet().getName(), iterm.getMTerm().getName() == "QN")
    candidates = set()
    for bit in range(32):
        if (old_id >> bit) & 1:
            data = inputs(register(registers, f"resp_rdata[{bit}]"))["D"]
            candidates.update(fan_in(data, 8))
    decodes = []
    for net in sorted(candidates, key=lambda item: item.getName()):
        matches = True
        for levels in itertools.product((False, True), repeat=len(ADDRESS_BITS)):
            values = {name: level != inverted for (name, inverted), level in zip(address.values(), levels)}
            result = evaluate(net, values, {})
            if result is None or result != (not any(levels)):
                matches = False
                break
        if matches:
            decodes.append(net)
    if not decodes:
        fail("no net of the ID bits' cones decodes register number 0")
    decodes.sort(key=lambda net: (driver(net).getInst().getMaster().getName().startswith("BUF"), net.getName()))
    select = decodes[0]
    print(f"eco: register number 0 decoded on {', '.join(net.getName() for net in decodes)}; using {select.getName()}")

    # A metal-only edit needs a gate input on a tie net in the cone
    ties = 0
    for bit in turned_on:
        for net in fan_in(value_pins[bit][2], 6):
            source = driver(net)
            if source is not None and source.getInst().getMaster().getName().startswith("TIE"):
                ties += 1
    if ties:
        fail(f"{ties} tie nets in the changed bits' cones: a metal-only edit may serve")
    print(f"eco: no tie net in the cone of bits {turned_on}, so each takes one {NEW_CELL}")

    # Place each new gate on filler cells next to the gate that it feeds
    fill_cells = run(design, "source flow/settings.tcl; set fill_cells").split()
    master = database.findMaster(NEW_CELL)
    removed, added, nets = [], [], [select.getName()]
    fill_rows = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() in fill_cells:
            fill_rows.setdefault(inst.getLocation()[1], []).append(inst)
    for row in fill_rows.values():
        row.sort(key=lambda inst: inst.getLocation()[0])
    for bit in turned_on:
        read, pin, value = value_pins[bit]
        target = read.getBBox()
        rows = []
        for row in block.getRows():
            box = row.getBBox()
            if abs(box.yMin() - target.yMin()) > 10 * box.dy():
                continue
            fillers = [inst for inst in fill_rows.get(box.yMin(), [])
                       if inst.getName() not in removed and box.xMin() <= inst.getLocation()[0] < box.xMax()]
            # Each run of abutting fillers that can take the gate, with its left edge on a filler's
            for index, first in enumerate(fillers):
                x = first.getLocation()[0]
                end = x
                covered = []
                for inst in fillers[index:]:
                    if inst.getLocation()[0] != end:
                        break
                    covered.append(inst)
                    end += inst.getMaster().getWidth()
                    if end >= x + master.getWidth():
                        distance = abs(x + master.getWidth() // 2 - (target.xMin() + target.xMax()) // 2) + \
                            abs(box.yMin() - target.yMin())
                        rows.append((distance, x, box.yMin(), row.getOrient(), covered))
                        break
        if not rows:
            fail(f"no free sites near {read.getName()}")
        distance, x, y, orient, covered = min(rows, key=lambda item: (item[0], item[1], item[2]))
        for inst in covered:
            removed.append(inst.getName())
            odb.dbInst_destroy(inst)
        cell = odb.dbInst_create(block, master, f"eco_id_or_{bit}")
        cell.setOrient(orient)
        cell.setLocation(x, y)
        cell.setPlacementStatus("PLACED")
        net = odb.dbNet_create(block, f"eco_id_value_{bit}")
        read_pin = read.findITerm(pin)
        read_pin.disconnect()
        read_pin.connect(net)
        cell.findITerm("A").connect(value)
        cell.findITerm("B").connect(select)
        cell.findITerm("Y").connect(net)
        added.append(cell.getName())
        nets += [value.getName(), net.getName()]
        print(f"eco: bit {bit}: {cell.getName()} at ({x / 1000:.3f}, {y / 1000:.3f}) um, {distance / 1000:.2f} um from "
              f"{read.getName()}, on {len(covered)} fillers; {read.getName()}/{pin} now takes "
              f"{value.getName()} OR {select.getName()}")

    # Connect the supplies and fill the gaps left beside the new gates
    run(design, "global_connect")
    names_before = {inst.getName() for inst in block.getInsts()}
    run(design, f"filler_placement -prefix ECO_ID_FILLER_ {{{' '.join(fill_cells)}}}")
    refill = sorted({inst.getName() for inst in block.getInsts()} - names_before)
    run(design, "global_connect")
    for name in added + refill:
        for iterm in block.findInst(name).getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                fail(f"{name}/{iterm.getMTerm().getName()} has no supply")
    added += refill
    print(f"eco: removed {len(removed)} fillers ({', '.join(removed)}), added {len(added)} cells "
          f"({', '.join(added)})")

    # Route the changed nets with every other net held
    nets = route_nets(design, nets, build_dir, start, new_cells=added)

    # Check that only the listed cells differ from the start
    now = cell_places(block)
    changed = sorted(name for name in set(now) | set(before)
                     if now.get(name) != before.get(name) and name not in removed and name not in added)
    if changed or set(before) - set(now) != set(removed) or set(now) - set(before) != set(added):
        fail(f"cells other than the edit differ from the start: {changed[:5]}")
    with open(f"{build_dir}/edit.txt", "w") as handle:
        handle.write(f"# ID ECO, written by flow/eco_id.py\nid 0x{old_id:08X} 0x{new_id:08X}\n")
        handle.write(f"select {select.getName()}\n")
        for name in removed:
            handle.write(f"removed {name}\n")
        for name in added:
            handle.write(f"added {name} {block.findInst(name).getMaster().getName()}\n")
        for name in nets:
            handle.write(f"net {name}\n")
    print(f"eco: cells added {len(added)}, removed {len(removed)}, nets routed {len(nets)}")

    run(design, f"check_antennas -report_file {build_dir}/eco_antenna.rpt")
    design.writeDb(f"{build_dir}/6_final.odb")
    run(design, f"write_def {build_dir}/6_final.def")
    run(design, f"write_verilog {build_dir}/6_final.v")
    print(f"stage: wrote {build_dir}/6_final.odb")
    print(f"eco: stage took {time.time() - began:.0f} s")


if __name__ == "__main__":
    main()
