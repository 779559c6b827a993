# Clock ECO: feed the axi_clk tree from the chosen tap

import os
import sys
import time

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_route_nets import fail, route_nets, run  # noqa: E402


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
    run(design, f"set_thread_count {threads}")
    block = design.getBlock()

    skip, tap_name, feed_name, last_name = read_choice(tap_file)
    feed, last = block.findNet(feed_name), block.findNet(last_name)
    if feed is None or last is None:
        fail(f"no net {feed_name} or {last_name} in {start}")
    drivers = [iterm.getInst().getName() for iterm in feed.getITerms() if iterm.isOutputSignal()]
    if drivers != [tap_name]:
        fail(f"{feed_name} is driven by {drivers}, not by {tap_name}")

    # Move the tree's roots to the tap buffer's output
    # The buffers after the tap keep their inputs, and the last one's output is left without loads.
    moved = []
    for iterm in list(last.getITerms()):
        if not iterm.isInputSignal():
            continue
        moved.append(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
        iterm.disconnect()
        iterm.connect(feed)
    if not moved:
        fail(f"{last_name} has no load to move")
    print(f"eco: moved {len(moved)} loads ({', '.join(moved)}) from {last_name} to {feed_name}, "
          f"skipping {skip} buffer{'' if skip == 1 else 's'}")

    # Route the two changed nets with every other net held
    route_nets(design, [feed_name, last_name], build_dir, start)
    if any(iterm.isInputSignal() for iterm in last.getITerms()):
        fail(f"{last_name} still has loads")
    if feed.getWire() is None:
        fail(f"{feed_name} was not routed")

    run(design, f"check_antennas -report_file {build_dir}/eco_antenna.rpt")
    design.writeDb(f"{build_dir}/6_final.odb")
    run(design, f"write_def {build_dir}/6_final.def")
    run(design, f"write_verilog {build_dir}/6_final.v")
    print(f"stage: wrote {build_dir}/6_final.odb")
    print(f"eco: stage took {time.time() - began:.0f} s")


if __name__ == "__main__":
    main()
