# ECO routing of listed nets

import hashlib
import os
import subprocess
import sys
import time

import odb


def fail(message):
    print(f"eco: FAIL {message}")
    sys.exit(1)


def run(design, command):
    """Run a Tcl command, failing on a Tcl error, which evalTclString only returns."""
    answer = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{string cat {{TCL ERROR: }} $message}} "
                                  "else {set message}")
    if answer.startswith("TCL ERROR: "):
        fail(f"{command.split()[0]}: {answer[11:]}")
    return answer


def wire_digest(net):
    wire = net.getWire()
    if wire is None:
        return None
    digest = hashlib.sha256()
    for index in range(wire.length()):
        digest.update(f"{wire.getOpcode(index)}:{wire.getData(index)};".encode())
    return digest.hexdigest()


def supply_digest(block):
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


def cell_places(block):
    return {inst.getName(): (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient())
            for inst in block.getInsts()}


def hold_as_special(net):
    """Copy a routed net's wire into special wires, which the router takes as fixed metal."""
    swire = odb.dbSWire_create(net, "ROUTED")
    itr = odb.dbWirePathItr()
    itr.begin(net.getWire())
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


def take_guides(net):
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


def share_access(block, cell):
    """Copy pin access from placed cells of the same master, orientation and M1 track offset.

    The router runs without pin access, which crashed with the held nets, and stops on a pin
    without access points. Running pin_access on the whole block left untouched pins without
    any (DRT-1231). The router groups cells by master, orientation and offset to the M1 tracks,
    so a cell of the same group has the same access points."""
    pitch = block.getTech().findLayer("M1").getPitch()
    x = cell.getLocation()[0]
    peers = [inst for inst in block.getInsts()
             if inst.getMaster() == cell.getMaster() and inst.getOrient() == cell.getOrient() and inst != cell
             and (inst.getLocation()[0] - x) % pitch == 0]
    groups = {peer.getPinAccessIdx() for peer in peers}
    if len(groups) != 1:
        fail(f"{cell.getName()}: {len(peers)} placed cells of its kind in {len(groups)} pin access groups")
    peer = peers[0]
    cell.setPinAccessIdx(peer.getPinAccessIdx())
    for iterm in cell.getITerms():
        source = peer.findITerm(iterm.getMTerm().getName())
        for point in source.getPrefAccessPoints():
            iterm.setAccessPoint(point.getMPin(), point)
    print(f"eco: {cell.getName()} takes pin access group {peer.getPinAccessIdx()} of {len(peers)} cells such as "
          f"{peer.getName()}")


def route_once(design, names, build_dir):
    """Route the named nets with every other net held as special metal, then release the others."""
    block = design.getBlock()
    listed = set(names)

    # Clear the listed nets' wires and guides
    for name in names:
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        net.clearGuides()

    # Hold every other net as special metal
    # The router deletes the wires of special nets when it writes its result, so each net's own
    # wire is kept aside, detached, and attached again afterwards. Guides are taken off because
    # the router reads them even for a special net (DRT-0218).
    held = []
    shapes = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in listed:
            continue
        guides = take_guides(net)
        if net.getWire() is None:
            net.setSpecial()
            held.append((net, None, guides, None))
            continue
        swire, count = hold_as_special(net)
        wire = net.getWire()
        wire.detach()
        held.append((net, swire, guides, wire))
        shapes += count
    print(f"eco: held {len(held)} nets as fixed metal, {shapes} shapes")

    # Route the listed nets alone
    # Pin access is not run again: with the held nets it crashed in updateDbAccessPoints.
    routed_at = time.time()
    run(design, "source flow/platform.tcl; source flow/settings.tcl")
    low = run(design, "set min_routing_layer")
    # An edit that must keep the upper layers names its top routing layer in ECO_ROUTE_TOP
    # The full range is set again after routing, because the database keeps the range and the rule
    # check would reject the held nets' guides above it (DRT-0155).
    full = run(design, "set max_routing_layer")
    high = os.environ.get("ECO_ROUTE_TOP") or full
    tech = design.getBlock().getDataBase().getTech()
    clock_low = "M4" if tech.findLayer(high).getRoutingLevel() > tech.findLayer("M4").getRoutingLevel() else low
    run(design, f"set_routing_layers -signal {low}-{high} -clock {clock_low}-{high}")
    run(design, f"global_route -congestion_report_file {build_dir}/eco_overflow.rpt -verbose")
    run(design, f"detailed_route -no_pin_access -output_drc {build_dir}/eco_route_drc.rpt -verbose 1")
    answer = run(design, "detailed_route_num_drvs").strip()
    if not answer.isdigit():
        fail(f"the detailed router gave no violation count: {answer}")
    violations = int(answer)
    print(f"eco: routing {len(names)} nets took {time.time() - routed_at:.0f} s, {violations} violations")
    if violations:
        fail(f"{violations} router violations after the ECO")
    run(design, f"set_routing_layers -signal {low}-{full} -clock M4-{full}")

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


def rule_check(database, box, report):
    """The router's rule check of a database in a box, in a session of its own, as (rule, nets, where)."""
    script = f"{report}.tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\n"
                     f"drt::check_drc -box {{{' '.join(str(value) for value in box)}}} -output_file {report}\n")
    if os.path.exists(report):
        os.remove(report)
    result = subprocess.run(["openroad", "-no_init", "-exit", script], text=True, capture_output=True)
    if result.returncode != 0 or not os.path.isfile(report):
        fail(f"the rule check of {database} did not run: {result.stdout[-300:]} {result.stderr[-300:]}")
    found = []
    rule = nets = None
    with open(report) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("violation type:"):
                rule = line.split(":", 1)[1].strip()
            elif line.startswith("srcs:"):
                nets = tuple(sorted(word[4:] for word in line.split()[1:] if word.startswith("net:")))
            elif line.startswith("bbox ="):
                if rule is None or nets is None:
                    fail(f"{report}: a violation without its type or sources")
                found.append((rule, nets, line[6:].strip()))
                rule = nets = None
            elif line:
                fail(f"{report}: line not understood: {line}")
    return found


def wire_box(block, names):
    box = None
    for name in names:
        wire = block.findNet(name).getWire()
        if wire is None:
            continue
        itr = odb.dbWirePathItr()
        itr.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while itr.getNextPath(path):
            while itr.getNextShape(shape):
                rect = shape.shape
                edges = [rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()]
                box = edges if box is None else [min(box[0], edges[0]), min(box[1], edges[1]),
                                                 max(box[2], edges[2]), max(box[3], edges[3])]
    return box


def route_nets(design, names, build_dir, start, new_cells=(), rounds=3):
    """Route the named nets again, every other net held as it is, and return the nets routed.

    start is the database before the edit, against which a violation near the routed nets that
    names none of them is judged."""
    block = design.getBlock()
    missing = [name for name in names if block.findNet(name) is None]
    if missing:
        fail(f"no net {', '.join(missing)}")
    extra = os.environ.get("ECO_ROUTE_EXTRA", "").split()
    round_number = int(os.environ.get("ECO_ROUTE_ROUND", "1"))
    names = list(names) + [name for name in extra if name not in names]
    if extra:
        print(f"eco: round {round_number}: routing {', '.join(extra)} as well")

    # Record every cell's master and place, every net's wire and the supply grid
    cells = cell_places(block)
    digests = {net.getName(): wire_digest(net) for net in block.getNets() if not net.isSpecial()}
    supplies = supply_digest(block)

    # Give added cells the access points of placed cells of their kind
    for name in new_cells:
        share_access(block, block.findInst(name))

    # Route, check the area, and take in the held nets that a violation names
    # The router checks its wires against the held nets' metal, but it missed a corner spacing to
    # it, so the area is checked again in a copy with every net regular. A violation that names
    # none of the routed nets must be in the start, before the edit, as well. A second
    # detailed_route in one session stops (DRT-0053), so the next round runs the whole script
    # again in a new session, with the nets that join in ECO_ROUTE_EXTRA.
    margin = block.getDbUnitsPerMicron()
    route_once(design, names, build_dir)
    box = wire_box(block, names)
    if box is not None:
        box = [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]
        copy = f"{build_dir}/eco_check.odb"
        design.writeDb(copy)
        violations = rule_check(copy, box, f"{build_dir}/eco_check_drc.rpt")
        os.remove(copy)
        area = ", ".join(f"{value / margin:.2f}" for value in box)
        ours = [item for item in violations if set(item[1]) & set(names)]
        others = [item for item in violations if not set(item[1]) & set(names)]
        if others:
            before = rule_check(start, box, f"{build_dir}/eco_start_drc.rpt")
            new = [item for item in others if item not in before]
            if new:
                fail(f"{len(new)} new violations near the routed nets name none of them, the first {new[0]}")
        print(f"eco: round {round_number}: rule check of ({area}) um: {len(ours)} violations of the routed nets, "
              f"{len(others)} others, all in the start as well")
        if ours:
            for rule, pair, where in ours:
                print(f"eco: round {round_number}: {rule} between {' and '.join(pair)} at {where}")
            joining = sorted({net for _, pair, _ in ours for net in pair
                              if net not in names and block.findNet(net) is not None
                              and not block.findNet(net).isSpecial()})
            if not joining or round_number == rounds:
                fail(f"{len(ours)} rule violations of the routed nets after {round_number} rounds")
            print(f"eco: round {round_number}: routing {', '.join(joining)} again as well, in a new session")
            os.environ["ECO_ROUTE_EXTRA"] = " ".join(extra + joining)
            os.environ["ECO_ROUTE_ROUND"] = str(round_number + 1)
            sys.stdout.flush()
            script = os.path.abspath(sys.modules["__main__"].__file__)
            os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit", script])
    if supply_digest(block) != supplies:
        fail("the supply nets' special wires changed")

    # Check that only the routed nets' wires changed
    listed = set(names)
    changed = [name for name, digest in digests.items()
               if name not in listed and wire_digest(block.findNet(name)) != digest]
    if changed:
        first = block.findNet(changed[0])
        now_wire = first.getWire()
        fail(f"{len(changed)} held nets changed their wires, the first {changed[0]} "
             f"(now {'no wire' if now_wire is None else f'{now_wire.length()} entries'})")
    now = cell_places(block)
    if now != cells:
        different = [name for name in set(now) | set(cells) if now.get(name) != cells.get(name)]
        fail(f"{len(different)} cells changed master or place while routing, the first {different[0]}")
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is None:
                fail(f"{inst.getName()}/{iterm.getMTerm().getName()} floats")
    for name in names:
        net = block.findNet(name)
        pins = list(net.getITerms()) + list(net.getBTerms())
        if len(pins) > 1 and net.getWire() is None:
            fail(f"{name} has {len(pins)} pins and was not routed")
    held = len(digests) - len(listed & set(digests))
    print(f"eco: routed {len(names)} nets; {held} other nets keep their wires, every cell keeps its master and place")
    return names


def main():
    source = os.environ["ECO_INPUT"]
    net_file = os.environ["ECO_NETS"]
    output = os.environ["ECO_OUTPUT"]
    build_dir = os.path.dirname(output) or "."
    for path in (source, net_file):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    with open(net_file) as handle:
        names = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    if not names:
        fail(f"{net_file} lists no net")

    from openroad import Design, Tech
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    run(design, f"set_thread_count {int(os.environ.get('THREADS', '8'))}")
    route_nets(design, names, build_dir, source)
    run(design, f"check_antennas -report_file {build_dir}/eco_antenna.rpt")
    design.writeDb(output)
    print(f"stage: wrote {output}")


if __name__ == "__main__":
    main()
