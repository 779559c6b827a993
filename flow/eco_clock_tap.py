#!/usr/bin/env python3
# Tap of the axi_clk delay chain

import sys


def read_chain(path):
    chain, hold, insertion = [], {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "buffer" and len(words) == 5:
                chain.append((words[1], words[2], float(words[3]), float(words[4])))
            elif words[0] == "hold" and len(words) == 4:
                hold[(words[1], words[2])] = float(words[3])
            elif words[0] == "insertion" and len(words) == 3:
                insertion[words[1]] = float(words[2])
            else:
                sys.exit(f"eco: {path}:{number}: line not understood: {line.rstrip()}")
    if len(chain) < 2:
        sys.exit(f"eco: {path} lists {len(chain)} chain buffers")
    for key in (("core_clk", "axi_clk"), ("axi_clk", "core_clk")):
        if key not in hold:
            sys.exit(f"eco: {path} has no hold slack from {key[0]} to {key[1]}")
    for clock in ("core_clk", "axi_clk"):
        if clock not in insertion:
            sys.exit(f"eco: {path} has no mean insertion of {clock}")
    return chain, hold, insertion


def main():
    if len(sys.argv) not in (4, 6):
        sys.exit("usage: eco_clock_tap.py CHAIN_SS CHAIN_FF OUT [MIN_PS MATCH_PS]")
    chains = {"SS": read_chain(sys.argv[1]), "FF": read_chain(sys.argv[2])}
    out_path = sys.argv[3]
    min_ps = float(sys.argv[4]) if len(sys.argv) == 6 else 15.0
    match_ps = float(sys.argv[5]) if len(sys.argv) == 6 else 30.0
    names = {corner: [b[0] for b in chains[corner][0]] for corner in chains}
    if names["SS"] != names["FF"]:
        sys.exit("eco: the chain differs between the corners")
    count = len(names["SS"])

    lines = ["# Taps of the axi_clk delay chain, written by flow/eco_clock_tap.py",
             f"# allowed: every tolerance >= {min_ps:g} ps and |insertion difference| <= {match_ps:g} ps at SS and FF",
             "# skip tap_buffer D_SS D_FF late_SS early_SS late_FF early_FF insertion_SS insertion_FF allowed"]
    # Judge each tap
    # Feeding the tree k buffers earlier hands the last stage's delay to the tap buffer, so the
    # roots see the clock earlier by D_k, the arrival at the last buffer's input less that at the
    # tap's. To first order the late tolerance and the insertion difference grow by D_k and the
    # early tolerance shrinks by it. Of the allowed taps the one with the most even FF tolerances
    # is chosen.
    rows = []
    for skip in range(count):
        tap = count - 1 - skip
        figures = {}
        for corner, (chain, hold, insertion) in chains.items():
            delay = chain[-1][2] - chain[tap][2]
            figures[corner] = (delay,
                               hold[("core_clk", "axi_clk")] + delay,
                               hold[("axi_clk", "core_clk")] - delay,
                               insertion["core_clk"] - insertion["axi_clk"] + delay)
        smallest = min(min(f[1], f[2]) for f in figures.values())
        worst_match = max(abs(f[3]) for f in figures.values())
        allowed = smallest >= min_ps and worst_match <= match_ps
        rows.append((skip, tap, figures, smallest, allowed))
        ss, ff = figures["SS"], figures["FF"]
        lines.append(f"tap {skip} {names['SS'][tap]} {ss[0]:.1f} {ff[0]:.1f} {ss[1]:.1f} {ss[2]:.1f} "
                     f"{ff[1]:.1f} {ff[2]:.1f} {ss[3]:.1f} {ff[3]:.1f} {'yes' if allowed else 'no'}")
    allowed = [row for row in rows if row[4]]
    if not allowed:
        print("\n".join(lines))
        sys.exit("eco: no tap gives every tolerance its minimum within the insertion match")
    best = min(allowed, key=lambda row: (abs(row[2]["FF"][1] - row[2]["FF"][2]), -row[3]))
    skip, tap, figures, smallest, _ = best
    chain = chains["SS"][0]
    lines.append(f"choice {skip} {chain[tap][0]} {chain[tap][1]} {chain[-1][1]}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[2:]:
        print("eco: " + line)
    print(f"eco: feed the tree from {chain[tap][1]} ({chain[tap][0]}), skipping {skip} buffer{'' if skip == 1 else 's'}; "
          f"FF late {figures['FF'][1]:.1f} ps, early {figures['FF'][2]:.1f} ps")


if __name__ == "__main__":
    main()
