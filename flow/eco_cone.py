# Boolean functions of gate cones, for choosing the edit of a functional ECO
#
# A netlist is read into gates keyed by their output net, and cut at sequential cells, macros and
# input ports. A cut is a variable named by its register (the flip-flop's name up to its '$'
# suffix), by macro instance and pin, or by port, so that the layout and a synthesis of changed RTL,
# whose register names match, are evaluated over the same variables. Values are Python integers
# used as bit vectors, one vector in each bit position.

import gzip
import json
import os
import re
import subprocess
import tempfile


class ConeError(Exception):
    pass


# The Liberty function strings of the cells read, by cell and output pin
FUNCTION_TEXTS = {}


def register_key(name):
    """A flip-flop's register name: the instance name without escapes and synthesis suffix."""
    return name.replace("\\", "").split("$")[0]


def plain(name):
    return name.replace("\\", "")


def liberty_functions(files):
    """Output functions of combinational cells and the names of sequential cells, from Liberty."""
    functions = {}
    texts = {}
    sequential = set()
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    function_pattern = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
    state_pattern = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                if cell is None:
                    continue
                if state_pattern.match(line):
                    sequential.add(cell)
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = function_pattern.match(line)
                if match and pin is not None:
                    functions.setdefault(cell, {})[pin] = compile_function(match.group(1), cell)
                    texts.setdefault(cell, {})[pin] = match.group(1)
    for cell in sequential:
        functions.pop(cell, None)
        texts.pop(cell, None)
    if not functions:
        raise ConeError(f"no cell function in {len(files)} Liberty files")
    FUNCTION_TEXTS.update(texts)
    return functions, sequential


def compile_function(text, cell):
    """A Liberty function string as (input pins, callable over a dict of pin values)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!*+^()&|']|\s+", text)
    if "".join(tokens) != text:
        raise ConeError(f"{cell}: unparsed function '{text}'")
    pins = []
    python = []
    for token in tokens:
        if token.isspace():
            continue
        if re.match(r"[A-Za-z_]", token):
            if token not in pins:
                pins.append(token)
            python.append(f"v[{token!r}]")
        elif token == "0":
            python.append("0")
        elif token == "1":
            python.append("(-1)")
        elif token == "!":
            python.append("~")
        elif token in ("*", "&"):
            python.append("&")
        elif token in ("+", "|"):
            python.append("|")
        elif token in ("^", "(", ")"):
            python.append(token)
        else:
            raise ConeError(f"{cell}: unsupported operator '{token}' in '{text}'")
    return pins, eval("lambda v: " + " ".join(python))  # noqa: S307 - built from the tokens above


class Netlist:
    """Gates by output net, cuts by net, and each flip-flop's D net by register name."""

    def __init__(self, functions):
        self.functions = functions
        self.gates = {}   # net -> (instance, cell, output pin, {input pin: net})
        self.cuts = {}    # net -> (variable, inverted)
        self.data = {}    # register -> D net
        self.constants = {}  # net -> 0 or -1
        self.texts = FUNCTION_TEXTS

    def add_gate(self, instance, cell, output, inputs, net):
        self.gates[net] = (instance, cell, output, inputs)

    def loads(self, net):
        """Gate input pins on a net, as (output net of the gate, instance, pin)."""
        if not hasattr(self, "_loads"):
            self._loads = {}
            for out, (instance, _, _, inputs) in self.gates.items():
                for pin, source in inputs.items():
                    self._loads.setdefault(source, []).append((out, instance, pin))
        return self._loads.get(net, [])

    def value(self, net, env, memo, edits=None):
        """The net's vector under env; edits maps (instance, pin) to (operation, net): the pin then
        takes the OR or AND of its net's value with that net's."""
        if net in memo:
            return memo[net]
        if net in self.constants:
            result = self.constants[net]
        elif net in self.cuts:
            variable, inverted = self.cuts[net]
            if variable not in env:
                raise KeyError(variable)
            result = ~env[variable] if inverted else env[variable]
        elif net in self.gates:
            instance, cell, output, inputs = self.gates[net]
            if cell not in self.functions or output not in self.functions[cell]:
                raise ConeError(f"{instance} ({cell}) has no function for {output}")
            pins, function = self.functions[cell][output]
            values = {}
            for pin in pins:
                if pin not in inputs:
                    raise ConeError(f"{instance} ({cell}) has no net on input {pin}")
                values[pin] = self.value(inputs[pin], env, memo, edits)
                if edits and (instance, pin) in edits:
                    operation, other = edits[(instance, pin)]
                    other_value = self.value(other, env, memo, edits)
                    values[pin] = values[pin] | other_value if operation == "OR" else values[pin] & other_value
            result = function(values)
        else:
            raise ConeError(f"net {net} has no driver")
        memo[net] = result
        return result

    def cone(self, net, depth):
        """(gate output net, distance) of the gates in a net's cone, nearest first."""
        found = {}
        frontier = [net]
        for distance in range(depth):
            following = []
            for item in frontier:
                if item in self.gates and item not in found:
                    found[item] = distance
                    following.extend(self.gates[item][3].values())
            frontier = following
        return sorted(found.items(), key=lambda item: (item[1], item[0]))


    def verilog(self, net, module, names, edits=None, data_edit=None):
        """A Verilog module of a net's cone, with one input for each variable in names (a dict that
        this fills with Verilog-safe names) and the output y. data_edit is (operation, net) applied
        to the net itself, as an edit on a flip-flop's D pin."""
        lines = []
        done = {}
        inputs = set()

        def signal(item):
            if item in done:
                return done[item]
            if item in self.constants:
                done[item] = "1'b0" if self.constants[item] == 0 else "1'b1"
                return done[item]
            wire = f"n{len(done)}"
            done[item] = wire
            if item in self.cuts:
                variable, inverted = self.cuts[item]
                port = names.setdefault(variable, f"v{len(names)}")
                inputs.add(port)
                lines.append(f"  wire {wire} = {'~' if inverted else ''}{port};")
            elif item in self.gates:
                instance, cell, output, pins = self.gates[item]
                if cell not in self.functions or output not in self.functions[cell]:
                    raise ConeError(f"{instance} ({cell}) has no function for {output}")
                function_pins, _ = self.functions[cell][output]
                values = {}
                for pin in function_pins:
                    if pin not in pins:
                        raise ConeError(f"{instance} ({cell}) has no net on input {pin}")
                    values[pin] = signal(pins[pin])
                    if edits and (instance, pin) in edits:
                        operation, other = edits[(instance, pin)]
                        values[pin] = f"({values[pin]} {'|' if operation == 'OR' else '&'} {signal(other)})"
                lines.append(f"  wire {wire} = {self.expression(cell, output, values)};")
            else:
                raise ConeError(f"net {item} has no driver")
            return wire

        out = signal(net)
        if data_edit:
            operation, other = data_edit
            out = f"({out} {'|' if operation == 'OR' else '&'} {signal(other)})"
        ports = sorted(inputs, key=lambda port: int(port[1:]))
        header = f"module {module}({', '.join(ports + ['y'])});\n"
        header += "".join(f"  input {port};\n" for port in ports) + "  output y;\n"
        return header + "\n".join(lines) + f"\n  assign y = {out};\nendmodule\n", ports

    def expression(self, cell, output, values):
        text = self.texts[cell][output]
        return "(" + re.sub(r"[A-Za-z_][A-Za-z0-9_\[\]]*", lambda match: values[match.group(0)], text)\
            .replace("!", "~").replace("*", "&").replace("+", "|") + ")"


def prove_equal(first, second, work, label, timeout=120):
    """Prove with Yosys's SAT solver that two cone modules (text, ports) give the same y for every input.
    Returns True when proved, False when a counterexample is found; an undecided proof raises."""
    (first_text, first_ports), (second_text, second_ports) = first, second
    ports = sorted(set(first_ports) | set(second_ports), key=lambda port: int(port[1:]))
    source = os.path.join(work, f"{label}.v")
    with open(source, "w") as handle:
        handle.write(first_text)
        handle.write(second_text)
        handle.write(f"module miter({', '.join(ports)}, differ);\n")
        handle.write("".join(f"  input {port};\n" for port in ports) + "  output differ;\n  wire a, b;\n")
        handle.write(f"  cone_a first({', '.join(f'.{port}({port})' for port in first_ports)}, .y(a));\n")
        handle.write(f"  cone_b second({', '.join(f'.{port}({port})' for port in second_ports)}, .y(b));\n")
        handle.write("  assign differ = a ^ b;\nendmodule\n")
    log = os.path.join(work, f"{label}.log")
    result = subprocess.run(["yosys", "-l", log, "-q", "-p",
                             f"read_verilog {source}; hierarchy -top miter; flatten; proc; opt_clean; "
                             f"sat -prove differ 0 -timeout {timeout} -verify"],
                            capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    with open(log) as handle:
        text = handle.read()
    if result.returncode == 0 and "SAT proof finished - no model found: SUCCESS!" in text:
        return True
    if "SAT proof finished - model found: FAIL!" in text:
        return False
    raise ConeError(f"the proof of {label} was not decided, see {log}")


def layout_netlist(block, functions, sequential):
    """The netlist of an OpenROAD block."""
    netlist = Netlist(functions)
    for inst in block.getInsts():
        master = inst.getMaster()
        cell = master.getName()
        name = inst.getName()
        signal = [iterm for iterm in inst.getITerms()
                  if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getNet() is not None]
        if cell in sequential:
            key = register_key(inst.getName())
            for iterm in signal:
                pin = iterm.getMTerm().getName()
                if iterm.isOutputSignal():
                    netlist.cuts[iterm.getNet().getName()] = (key, pin.endswith("N"))
                elif pin == "D":
                    netlist.data[key] = iterm.getNet().getName()
        elif master.isBlock():
            for iterm in signal:
                if iterm.isOutputSignal():
                    netlist.cuts[iterm.getNet().getName()] = (f"{plain(name)}/{iterm.getMTerm().getName()}", False)
        else:
            inputs = {iterm.getMTerm().getName(): iterm.getNet().getName()
                      for iterm in signal if iterm.isInputSignal()}
            for iterm in signal:
                if iterm.isOutputSignal():
                    netlist.add_gate(name, cell, iterm.getMTerm().getName(), inputs, iterm.getNet().getName())
    for bterm in block.getBTerms():
        if bterm.getIoType() == "INPUT" and bterm.getNet() is not None:
            netlist.cuts[bterm.getNet().getName()] = (bterm.getName(), False)
    return netlist


def synthesis_netlist(verilog, top, libraries, functions, sequential, work):
    """The netlist of a Yosys gate-level Verilog file, read through Yosys's JSON writer."""
    json_file = os.path.join(work, "reference.json")
    script = os.path.join(work, "reference.ys")
    with open(script, "w") as handle:
        for library in libraries:
            handle.write(f"read_liberty -lib -overwrite {library}\n")
        handle.write(f"read_verilog {verilog}\nhierarchy -top {top}\nwrite_json {json_file}\n")
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not os.path.isfile(json_file):
        raise ConeError(f"yosys could not read {verilog}: {result.stderr.strip()[-400:]}")
    with open(json_file) as handle:
        module = json.load(handle)["modules"][top]
    netlist = Netlist(functions)
    netlist.constants = {"0": 0, "1": -1}

    def bit_name(bit):
        return str(bit)

    for name, port in module["ports"].items():
        if port["direction"] != "input":
            continue
        for index, bit in enumerate(port["bits"]):
            label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
            netlist.cuts[bit_name(bit)] = (label, False)
    for name, cell in module["cells"].items():
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        if not directions:
            raise ConeError(f"{name} ({kind}) has no port directions")
        connections = cell["connections"]
        if kind in sequential:
            key = register_key(name)
            for pin, bits in connections.items():
                if directions[pin] == "output":
                    netlist.cuts[bit_name(bits[0])] = (key, pin.endswith("N"))
                elif pin == "D":
                    netlist.data[key] = bit_name(bits[0])
        elif kind not in functions:
            for pin, bits in connections.items():
                if directions[pin] != "output":
                    continue
                for index, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{index}]"
                    netlist.cuts[bit_name(bit)] = (f"{plain(name)}/{label}", False)
        else:
            inputs = {pin: bit_name(bits[0]) for pin, bits in connections.items() if directions[pin] == "input"}
            for pin, bits in connections.items():
                if directions[pin] == "output":
                    netlist.add_gate(plain(name), kind, pin, inputs, bit_name(bits[0]))
    return netlist


def work_folder(build_dir):
    path = os.path.join(build_dir, "eco_cone")
    os.makedirs(path, exist_ok=True)
    return tempfile.mkdtemp(dir=path)
