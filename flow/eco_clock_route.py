"""ECO 1.1, third step: feed the axi_clk tree from the chosen tap of its delay chain, in metal only.

Run by openroad -python (flow/eco_clock.tcl drives it through ECO_STEP=route). Reads the 1.0 final
database and the tap that flow/eco_clock_tap.py chose. The loads of the chain's last buffer, the
roots of the axi_clk tree, move to the output net of the tap buffer; the buffers after the tap keep
their inputs connected, and the last one's output is left without loads. No cell is added,
removed, resized or moved.

Only the changed nets are routed again, with every other net held as it is. The detailed router
routes every regular net that it is given, so each other routed net is made special for the
routing, with a copy of its wires as special wires that the router sees as fixed metal; its own
wires are not touched. The new net is routed globally and then in detail alone. The copies are
then removed and the nets made regular again, so that their wires are bit for bit those of 1.0.

Environment: ECO_START (1.0 database), ECO_TAP (tap file), BUILD_DIR (output folder) and THREADS.
The routing layers are the flow's (flow/settings.tcl), as in flow/route.tcl.
Fails on a router violation, on a cell whose master or place changed, on a floating gate input,
and on a held net whose wires changed.
"""
import hashlib
import os
import sys
import time

import odb
from openroad import Design, Tech


def fail(message):
    print(f"eco: FAIL {message}")
    sys.exit(1)


def read_choice(path):
    choice = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "choice":
                choice = words[1:]
    if choice is None or len(choice) != 4:
        fail(f"{path} has no choice line")
    return int(choice[0]), choice[1], choice[2], choice[3]


def wire_digest(net):
    """A digest of a net's wire: its opcodes and data, in order."""
    wire = net.getWire()
    if wire is None:
        return None
    digest = hashlib.sha256()
    for index in range(wire.length()):
        digest.update(f"{wire.getOpcode(index)}:{wire.getData(index)};".encode())
    return digest.hexdigest()


def hold_as_special(net):
    """Copy a routed net's wires into special wires and make the net special. Returns the copy."""
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    count = 0
    while itr.getNextPath(path):
        while itr.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia()
                point = shape.point
                if via is not None:
                    odb.dbSBox_create(swire, via, point.x(), point.y(), "NONE")
                else:
                    odb.dbSBox_create(swire, box.getVia(), point.x(), point.y(), "NONE")
            else:
                odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            count += 1
    net.setSpecial()
    return swire, count


def supply_digest(block):
    """A digest of the special nets' own wires (the supply grid)."""
    digest = hashlib.sha256()
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    digest.update(f"{net.getName()} via {via.getName()} {box.getViaXY()};".encode())
                else:
                    digest.update(f"{net.getName()} {box.getTechLayer().getName()} {box.xMin()} {box.yMin()} "
                                  f"{box.xMax()} {box.yMax()};".encode())
    return digest.hexdigest()


def take_guides(net):
    """Remove a net's global-route guides, which the detailed router would read even for a special
    net, and return what restores them."""
    saved = []
    for guide in net.getGuides():
        box = guide.getBox()
        saved.append((guide.getLayer(), guide.getViaLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                      guide.isCongested(), guide.isConnectedToTerm(), guide.isJumper()))
    net.clearGuides()
    return saved


def restore_guides(net, saved):
    for layer, via_layer, box, congested, to_term, jumper in saved:
        guide = odb.dbGuide.create(net, layer, via_layer, odb.Rect(*box), congested)
        guide.setIsConnectedToTerm(to_term)
        guide.setIsJumper(jumper)


def main():
    start = os.environ["ECO_START"]
    tap_file = os.environ["ECO_TAP"]
    build_dir = os.environ["BUILD_DIR"]
    threads = int(os.environ.get("THREADS", "8"))
    for path in (start, tap_file):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    began = time.time()

    tech = Tech()
    design = Design(tech)
    design.readDb(start)
    design.evalTclString(f"set_thread_count {threads}")
    block = design.getBlock()

    skip, tap_name, feed_name, last_name = read_choice(tap_file)
    feed, last = block.findNet(feed_name), block.findNet(last_name)
    if feed is None or last is None:
        fail(f"no net {feed_name} or {last_name} in {start}")
    drivers = [iterm.getInst().getName() for iterm in feed.getITerms() if iterm.isOutputSignal()]
    if drivers != [tap_name]:
        fail(f"{feed_name} is driven by {drivers}, not by {tap_name}")

    # Every cell's master and place, and every other net's wire, before the edit
    cells = {inst.getName(): (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient())
             for inst in block.getInsts()}
    digests = {net.getName(): wire_digest(net) for net in block.getNets()
               if not net.isSpecial() and net.getName() not in (feed_name, last_name)}

    supplies = supply_digest(block)

    # The edit
    moved = []
    for iterm in list(last.getITerms()):
        if not iterm.isInputSignal():
            continue
        moved.append(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
        iterm.disconnect()
        iterm.connect(feed)
    if not moved:
        fail(f"{last_name} has no load to move")
    for net in (feed, last):
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        net.clearGuides()
    print(f"eco: moved {len(moved)} loads ({', '.join(moved)}) from {last_name} to {feed_name}, "
          f"skipping {skip} buffer{'' if skip == 1 else 's'}")

    # Hold every other net
    held = []
    shapes = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in (feed_name, last_name):
            continue
        guides = take_guides(net)
        if net.getWire() is None:
            net.setSpecial()
            held.append((net, None, guides, None))
            continue
        swire, count = hold_as_special(net)
        # The router deletes the wires of special nets when it writes its result: keep the net's
        # own wire aside, detached, and attach it again afterwards
        wire = net.getWire()
        wire.detach()
        held.append((net, swire, guides, wire))
        shapes += count
    print(f"eco: held {len(held)} nets as fixed metal, {shapes} shapes")

    # Route the changed net alone
    routed_at = time.time()
    design.evalTclString("source flow/platform.tcl; source flow/settings.tcl")
    low = design.evalTclString("set min_routing_layer")
    high = design.evalTclString("set max_routing_layer")
    design.evalTclString(f"set_routing_layers -signal {low}-{high} -clock M4-{high}")
    design.evalTclString(f"global_route -congestion_report_file {build_dir}/eco_overflow.rpt -verbose")
    design.evalTclString(f"detailed_route -no_pin_access -output_drc {build_dir}/eco_route_drc.rpt -verbose 1")
    answer = design.evalTclString("detailed_route_num_drvs").strip()
    if not answer.isdigit():
        fail(f"the detailed router gave no violation count: {answer}")
    violations = int(answer)
    seconds = time.time() - routed_at
    print(f"eco: routing the changed nets took {seconds:.0f} s, {violations} violations")
    if violations:
        fail(f"{violations} router violations after the ECO")

    # Release the held nets
    for net, swire, guides, wire in held:
        if swire is not None:
            odb.dbSWire_destroy(swire)
        net.clearSpecial()
        if wire is not None:
            if net.getWire() is not None:
                fail(f"the router drew a wire for the held net {net.getName()}")
            wire.attach(net)
        restore_guides(net, guides)
    if supply_digest(block) != supplies:
        fail("the supply nets' special wires changed")

    # Nothing but the changed nets' wires may differ
    changed = [name for name, digest in digests.items() if wire_digest(block.findNet(name)) != digest]
    if changed:
        first = block.findNet(changed[0])
        now_wire = first.getWire()
        fail(f"{len(changed)} held nets changed their wires, the first {changed[0]} "
             f"(now {'no wire' if now_wire is None else f'{now_wire.length()} entries'})")
    now = {inst.getName(): (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient())
           for inst in block.getInsts()}
    if now != cells:
        different = [name for name in set(now) | set(cells) if now.get(name) != cells.get(name)]
        fail(f"{len(different)} cells changed master or place, the first {different[0]}")
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is None:
                fail(f"{inst.getName()}/{iterm.getMTerm().getName()} floats")
    if any(iterm.isInputSignal() for iterm in last.getITerms()):
        fail(f"{last_name} still has loads")
    if feed.getWire() is None:
        fail(f"{feed_name} was not routed")
    print(f"eco: {len(digests)} other nets keep their wires, every cell keeps its master and place")

    design.evalTclString(f"check_antennas -report_file {build_dir}/eco_antenna.rpt")
    design.writeDb(f"{build_dir}/6_final.odb")
    design.evalTclString(f"write_def {build_dir}/6_final.def")
    design.evalTclString(f"write_verilog {build_dir}/6_final.v")
    print(f"stage: wrote {build_dir}/6_final.odb")
    print(f"eco: stage took {time.time() - began:.0f} s")


if __name__ == "__main__":
    main()
