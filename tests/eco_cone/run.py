#!/usr/bin/env python3
# The ECO cone prover must prove equal cones equal and find the difference in unequal ones
#
# Usage: tests/eco_cone/run.py WORK_FOLDER
# Cones are built from the kit's own Liberty functions; each case states what the prover must say.

import glob
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from eco_cone import ConeError, Netlist, compile_function, liberty_functions, prove_equal  # noqa: E402

work = sys.argv[1] if len(sys.argv) > 1 else "build/checks/eco_cone"
os.makedirs(work, exist_ok=True)
libraries = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM",
                                          "asap7sc7p5t_*_LVT_SS_nldm_*.lib*")))
libraries = [path for path in libraries if any(group in path for group in ("SIMPLE", "INVBUF", "AO_", "OA_", "SEQ"))]
if len(libraries) < 5:
    print(f"test: FAIL found {len(libraries)} of the five LVT SS Liberty groups")
    sys.exit(1)
functions, sequential = liberty_functions(libraries)
missed = 0


def cone(gates, cuts):
    """A netlist from (output net, cell, {pin: net}) gates and (net, variable, inverted) cuts."""
    netlist = Netlist(functions)
    for number, (net, cell, inputs) in enumerate(gates):
        pin = next(iter(functions[cell]))
        netlist.add_gate(f"g{number}", cell, pin, inputs, net)
    for net, variable, inverted in cuts:
        netlist.cuts[net] = (variable, inverted)
    return netlist


def expect(label, first, second, equal, edits=None):
    global missed
    names = {}
    try:
        proved = prove_equal(first.verilog("y", "cone_a", names, edits=edits), second.verilog("y", "cone_b", names),
                             work, label)
    except ConeError as error:
        print(f"test: {label} stopped: {error}")
        missed += 1
        return
    # The vectors must agree with the proof
    generator = random.Random(3)
    env = {variable: generator.getrandbits(256) for variable in names}
    mask = (1 << 256) - 1
    same = first.value("y", env, {}, edits) & mask == second.value("y", env, {}) & mask
    if proved != equal:
        print(f"test: {label}: the prover says {'equal' if proved else 'different'}, which is wrong")
        missed += 1
    elif equal and not same:
        print(f"test: {label}: proved equal, but the vectors differ")
        missed += 1
    else:
        print(f"test: {label}: {'proved equal' if proved else 'a counterexample found'}, as it should be")


inputs = [("a", "a", False), ("b", "b", False), ("c", "c", False)]
nand = cone([("y", "NAND2xp33_ASAP7_75t_L", {"A": "a", "B": "b"})], inputs)
de_morgan = cone([("na", "INVx1_ASAP7_75t_L", {"A": "a"}), ("nb", "INVx1_ASAP7_75t_L", {"A": "b"}),
                  ("y", "OR2x2_ASAP7_75t_L", {"A": "na", "B": "nb"})], inputs)
conjunction = cone([("y", "AND2x2_ASAP7_75t_L", {"A": "a", "B": "b"})], inputs)
inverted_cut = cone([("y", "NOR2xp33_ASAP7_75t_L", {"A": "na", "B": "nb"})],
                    [("na", "a", True), ("nb", "b", True)])
expect("nand_de_morgan", nand, de_morgan, True)
expect("nand_and", nand, conjunction, False)
expect("inverted_cuts", inverted_cut, conjunction, True)

# An edit on a pin: an OR2 whose A pin takes a AND c is AO21(a, c, b)
disjunction = cone([("y", "OR2x2_ASAP7_75t_L", {"A": "a", "B": "b"})], inputs)
and_or = cone([("y", "AO21x1_ASAP7_75t_L", {"A1": "a", "A2": "c", "B": "b"})], inputs)
expect("edit_and_on_pin", disjunction, and_or, True, edits={("g0", "A"): ("AND", "c")})
expect("edit_or_on_pin", disjunction, and_or, False, edits={("g0", "A"): ("OR", "c")})

# A function string that the reader does not know must stop it
try:
    compile_function("A % B", "BAD")
    print("test: an unknown operator was read without an error")
    missed += 1
except ConeError as error:
    print(f"test: an unknown operator stops the reader: {error}")

if missed:
    print(f"test: FAILED, {missed} wrong answers")
    sys.exit(1)
print("test: PASSED")
