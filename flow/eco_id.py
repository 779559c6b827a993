# ID ECO: set the version field's new bits

import os
import random
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cone import (ConeError, layout_netlist, liberty_functions, prove_equal, register_key,  # noqa: E402
                      synthesis_netlist, work_folder)
from eco_route_nets import cell_places, fail, route_nets, run  # noqa: E402


VECTORS = 8192
EDITS = {"OR": "OR2x2_ASAP7_75t_L", "AND": "AND2x2_ASAP7_75t_L"}


def register(registers, name):
    if name not in registers:
        fail(f"no flip-flop named {name}")
    return registers[name]


def wire_level(net):
    """The highest routing level of a net's wire, 0 for a net without one."""
    level = 0
    wire = net.getWire()
    if wire is None:
        return level
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                via = shape.shape.getTechVia() or shape.shape.getVia()
                layer = via.getTopLayer()
            else:
                layer = shape.shape.getTechLayer()
            level = max(level, layer.getRoutingLevel())
    return level


def popcount(value):
    return bin(value).count("1")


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

    # Read the layout and the synthesis of the changed RTL as functions of their registers
    # Register names match between the two; gate and net names do not. The reference is the
    # patched RTL synthesized with the layout's own script.
    reference_file = os.environ["ID_REFERENCE"]
    if not os.path.isfile(reference_file):
        fail(f"{reference_file} is missing")
    libraries = run(design, "source flow/platform.tcl; concat [corner_libs SS] $macro_libs").split()
    try:
        functions, sequential = liberty_functions(libraries)
        layout = layout_netlist(block, functions, sequential)
        reference = synthesis_netlist(reference_file, "dpd", libraries, functions, sequential, work_folder(build_dir))
    except ConeError as error:
        fail(str(error))
    print(f"eco: read {len(layout.gates)} gates of the layout and {len(reference.gates)} of {reference_file}")
    registers = {register_key(inst.getName()): inst for inst in block.getInsts()
                 if inst.getMaster().getName() in sequential}
    read_data = [f"resp_rdata[{bit}]" for bit in range(32)]
    for name in read_data:
        if name not in layout.data or name not in reference.data:
            fail(f"{name} has no D input in the layout or the reference")

    # Random vectors over every register, port and macro output
    # Half of them address register number 0 and a quarter one of registers 0 to 15, where the block's
    # registers lie. The address register is the request's, req_addr[11:2]; the other terms of a
    # register read are random. The vectors only sort the candidate edits: each edit taken is proved.
    mask = (1 << VECTORS) - 1
    generator = random.Random(1)
    address_names = [f"req_addr[{bit}]" for bit in range(2, 12)]
    for name in address_names:
        register(registers, name)
    address_zero = generator.getrandbits(VECTORS)
    address_low = generator.getrandbits(VECTORS) & ~address_zero & mask
    variables = sorted({variable for variable, _ in layout.cuts.values()} |
                       {variable for variable, _ in reference.cuts.values()})
    env = {}
    for name in variables:
        env[name] = generator.getrandbits(VECTORS)
        if name in address_names:
            env[name] &= ~address_zero & mask
            if int(name[9:-1]) >= 6:
                env[name] &= ~address_low & mask

    def function_of(netlist, name, edits=None):
        try:
            return netlist.value(netlist.data[name], env, {}, edits) & mask
        except (ConeError, KeyError) as error:
            fail(f"{name}: cannot evaluate its D input: {error}")

    # The bits that stay must already match the reference: that checks the vectors and the names
    targets = {}
    for bit, name in enumerate(read_data):
        target = function_of(reference, name)
        now = function_of(layout, name)
        if bit in turned_on:
            on = popcount(target & ~now & mask)
            if not on or target & ~now & mask != target ^ now:
                fail(f"{name}: the reference differs from the layout on {popcount(target ^ now)} vectors, "
                     f"{on} of them turning the bit on")
            targets[bit] = target
            print(f"eco: {name}: the reference turns the bit on in {on} of {VECTORS} vectors")
        elif target != now:
            fail(f"{name}: the layout differs from the reference on {popcount(target ^ now)} vectors, "
                 "though the edit leaves the bit")
    print(f"eco: the {32 - len(turned_on)} read-data bits that stay match the reference on {VECTORS} vectors")

    # Nets that may select the new value
    # They lie in the cones of the bits that ID sets and of the changed bits, and are 1 (for an OR2)
    # or 0 (for an AND2) on every vector on which the reference turns a changed bit on. Each is
    # routed again with the edit, as is the net that the edited pin leaves, so both must be
    # routed on the layers that the edit may use.
    top = os.environ.get("ECO_ROUTE_TOP", "")
    top_level = database.getTech().findLayer(top).getRoutingLevel() if top else 99
    turning_on = 0
    for bit in turned_on:
        turning_on |= targets[bit] & ~function_of(layout, read_data[bit]) & mask
    pool = set()
    for bit in range(32):
        if (old_id >> bit) & 1 or bit in turned_on:
            pool.update(net for net, _ in layout.cone(layout.data[read_data[bit]], 10))
    selects = {"OR": [], "AND": []}
    values = {}
    for net in sorted(pool):
        try:
            value = layout.value(net, env, {}) & mask
        except (ConeError, KeyError) as error:
            fail(f"{net}: cannot evaluate: {error}")
        values[net] = value
        if wire_level(block.findNet(net)) > top_level:
            continue
        if value & turning_on == turning_on:
            selects["OR"].append(net)
        if not value & turning_on:
            selects["AND"].append(net)
    print(f"eco: {len(pool)} nets in the cones, {len(selects['OR'])} may select an OR2 and "
          f"{len(selects['AND'])} an AND2 within {top or 'every layer'}")

    # Choose each bit's edit by function
    # An edit is one new gate on one input pin in the bit's cone, the flip-flop's D pin included:
    # an OR2 or an AND2 of the pin's net with a select net. The edit chosen gives the flip-flop's D
    # input the reference's function on every vector, and is the one whose new gate lies nearest to
    # the select net's driver, then nearest to the flip-flop. The proof of the whole netlist is the
    # sign-off's equivalence check.
    def place_of(instance):
        box = block.findInst(instance).getBBox()
        return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2

    choices = {}
    cones = {}
    names = {}
    work = work_folder(build_dir)
    for bit in turned_on:
        name = read_data[bit]
        flop = registers[name]
        pins = [(0, flop.getName(), "D", layout.data[name])]
        for out_net, distance in layout.cone(layout.data[name], 10):
            instance, _, _, inputs = layout.gates[out_net]
            pins += [(distance + 1, instance, pin, inputs[pin]) for pin in sorted(inputs)]
        tried = 0
        passing = []
        for distance, instance, pin, value_net in pins:
            if wire_level(block.findNet(value_net)) > top_level:
                continue
            for kind in ("OR", "AND"):
                for select_net in selects[kind]:
                    if select_net == value_net:
                        continue
                    if select_net not in cones:
                        cones[select_net] = {layout.gates[item][0] for item, _ in layout.cone(select_net, 64)}
                    if instance in cones[select_net]:
                        continue
                    tried += 1
                    if instance == flop.getName():
                        value = function_of(layout, name)
                        result = (value | values[select_net] if kind == "OR" else value & values[select_net]) & mask
                    else:
                        result = function_of(layout, name, {(instance, pin): (kind, select_net)})
                    if result == targets[bit]:
                        x, y = place_of(instance)
                        sx, sy = place_of(layout.gates[select_net][0])
                        passing.append((abs(x - sx) + abs(y - sy), distance, instance, pin, kind, select_net, value_net))
        if not passing:
            fail(f"{name}: none of {tried} single-gate edits in its cone gives the reference's function")
        passing.sort()
        print(f"eco: {name}: {len(passing)} of {tried} edits give the reference's function on the vectors")
        # Prove the candidates in order with Yosys's SAT solver, and take the first that is proved
        reference_cone = reference.verilog(reference.data[name], "cone_b", names)
        for number, candidate in enumerate(passing):
            span, distance, instance, pin, kind, select_net, value_net = candidate
            if instance == flop.getName():
                edited = layout.verilog(layout.data[name], "cone_a", names, data_edit=(kind, select_net))
            else:
                edited = layout.verilog(layout.data[name], "cone_a", names, edits={(instance, pin): (kind, select_net)})
            try:
                proved = prove_equal(edited, reference_cone, work, f"{name}_{number}")
            except ConeError as error:
                fail(str(error))
            print(f"eco:   {EDITS[kind]} of {value_net} and {select_net} on {instance}/{pin}, {span / 1000:.2f} um from "
                  f"the select's driver: {'proved equal' if proved else 'a counterexample differs'}")
            if proved:
                choices[bit] = candidate[1:]
                break
        if bit not in choices:
            fail(f"{name}: no candidate edit is proved equal to the reference")
        print(f"eco: {name}: using {EDITS[kind]} of {value_net} and {select_net} on {instance}/{pin}, {distance} gates "
              f"from the flip-flop")

    # A metal-only edit needs a gate input on a tie net in the cone
    ties = 0
    for bit in turned_on:
        for net, _ in layout.cone(choices[bit][5], 6):
            if layout.gates[net][1].startswith("TIE"):
                ties += 1
    if ties:
        fail(f"{ties} tie nets in the changed bits' cones: a metal-only edit may serve")
    print(f"eco: no tie net in the cone of bits {turned_on}, so each takes one new gate")

    # Place each new gate on filler cells next to the gate that it feeds
    fill_cells = run(design, "source flow/settings.tcl; set fill_cells").split()
    removed, added, nets = [], [], []
    fill_rows = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() in fill_cells:
            fill_rows.setdefault(inst.getLocation()[1], []).append(inst)
    for row in fill_rows.values():
        row.sort(key=lambda inst: inst.getLocation()[0])
    for bit in turned_on:
        _, instance, pin, kind, select_name, value_name = choices[bit]
        read = block.findInst(instance)
        value = block.findNet(value_name)
        select = block.findNet(select_name)
        master = database.findMaster(EDITS[kind])
        if read is None or value is None or select is None or master is None:
            fail(f"bit {bit}: {instance}, {value_name}, {select_name} or {EDITS[kind]} is not in the database")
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
        cell = odb.dbInst_create(block, master, f"eco_id_{kind.lower()}_{bit}")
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
        nets += [name for name in (select.getName(), value.getName(), net.getName()) if name not in nets]
        print(f"eco: bit {bit}: {cell.getName()} at ({x / 1000:.3f}, {y / 1000:.3f}) um, {distance / 1000:.2f} um from "
              f"{read.getName()}, on {len(covered)} fillers; {read.getName()}/{pin} now takes "
              f"{value.getName()} {kind} {select.getName()}")

    # The edited netlist must give every read-data bit the reference's function: proved bit by bit
    edited = layout_netlist(block, functions, sequential)
    for bit, name in enumerate(read_data):
        try:
            proved = prove_equal(edited.verilog(edited.data[name], "cone_a", names),
                                 reference.verilog(reference.data[name], "cone_b", names), work, f"final_{bit}")
        except ConeError as error:
            fail(str(error))
        if not proved:
            fail(f"{name}: the edited layout differs from the reference")
    print("eco: the edited layout's 32 read-data inputs are proved equal to the reference's")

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
    nets = route_nets(design, nets, build_dir, start, new_cells=added, rounds=5)

    # Check that only the listed cells differ from the start
    now = cell_places(block)
    changed = sorted(name for name in set(now) | set(before)
                     if now.get(name) != before.get(name) and name not in removed and name not in added)
    if changed or set(before) - set(now) != set(removed) or set(now) - set(before) != set(added):
        fail(f"cells other than the edit differ from the start: {changed[:5]}")
    with open(f"{build_dir}/edit.txt", "w") as handle:
        handle.write(f"# ID ECO, written by flow/eco_id.py\nid 0x{old_id:08X} 0x{new_id:08X}\n")
        for bit, (_, instance, pin, kind, select_name, value_name) in sorted(choices.items()):
            handle.write(f"edit {bit} {EDITS[kind]} {value_name} {select_name} {instance}/{pin}\n")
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
