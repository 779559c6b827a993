#!/usr/bin/env python3
# Registers behind the reset synchronizers

import argparse
import gzip
import json
import re
import sys
from collections import defaultdict, deque

# One-bit registers that close a port at the first edge after reset assertion
PORT_CLOSING = re.compile(r"^(s_tready|s_axis_\w+_tready|coef_valid|tail_valid|s_axi_awready|s_axi_wready|s_axi_arready)$")

COARSE_FLOPS = {
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
    "$aldff", "$aldffe", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff",
}
FINE_FLOP_PREFIXES = ("$_DFF_", "$_DFFE_", "$_SDFF_", "$_SDFFE_", "$_SDFFCE_", "$_DFFSR_", "$_DFFSRE_",
                      "$_ALDFF_", "$_ALDFFE_", "$_DLATCH_", "$_DLATCHSR_", "$_SR_", "$_FF_")
MEMORIES = {"$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2"}
SINKS_ONLY = {"$meminit", "$meminit_v2", "$scopeinfo", "$print", "$check", "$assert", "$assume", "$cover",
              "$live", "$fair"}
BITWISE = {"$buf", "$not", "$pos", "$and", "$or", "$xor", "$xnor", "$_NOT_", "$_BUF_"}
# Pins of the generic flops that act without a clock edge, or are the clock
ASYNC_PINS = {"ARST", "SET", "CLR", "AD", "ALOAD", "R", "S"}
CLOCK_PINS = {"CLK", "C"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr"}


class CheckError(Exception):
    pass


def strip_groups(text):
    while True:
        shorter = re.sub(r"\{[^{}]*\}", "", text)
        if shorter == text:
            return text
        text = shorter


# Find the sequential cells of the libraries, with their clock and asynchronous pins
def read_libraries(paths, wanted):
    cells = {}
    header = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt", errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read library {path}: {error}")
        matches = list(header.finditer(text))
        if not matches:
            raise CheckError(f"no cell in library {path}")
        for number, match in enumerate(matches):
            name = match.group(1)
            if name not in wanted:
                cells.setdefault(name, None)
                continue
            end = matches[number + 1].start() if number + 1 < len(matches) else len(text)
            body = text[match.end():end]
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body
            clocks = set()
            asynchronous = set()
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                depth = 1
                index = pin.end()
                while depth and index < len(body):
                    depth += {"{": 1, "}": -1}.get(body[index], 0)
                    index += 1
                if re.search(r"\bclock\s*:\s*true", strip_groups(body[pin.end():index - 1])):
                    clocks.add(pin.group(1))
            for group in re.finditer(r"\b(?:ff|latch)\s*\([^)]*\)\s*\{([^{}]*)\}", body):
                for key, value in re.findall(r"\b(clocked_on|enable|clear|preset)\s*:\s*\"([^\"]*)\"", group.group(1)):
                    names = set(re.findall(r"[A-Za-z_]\w*", value))
                    (clocks if key in ("clocked_on", "enable") else asynchronous).update(names)
            cells[name] = {"sequential": sequential, "clocks": clocks, "async": asynchronous}
    return cells


class Netlist:
    def __init__(self, path, top, libraries):
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError(f"cannot read {path}: {error}")
        if top not in design.get("modules", {}):
            raise CheckError(f"module {top} is not in {path}")
        module = design["modules"][top]
        self.cells = module.get("cells", {})
        if not self.cells:
            raise CheckError(f"module {top} has no cells")
        used = {cell["type"] for cell in self.cells.values() if not cell["type"].startswith("$")}
        self.library = read_libraries(libraries, used)

        # Name every bit and output port
        self.names = defaultdict(list)
        for name, net in module.get("netnames", {}).items():
            if net.get("hide_name"):
                continue
            offset = net.get("offset", 0)
            width = len(net["bits"])
            for position, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    index = offset + (width - 1 - position if net.get("upto") else position)
                    self.names[bit].append((name, index if width > 1 else None))
        self.output_bits = {}
        for name, port in module.get("ports", {}).items():
            if port["direction"] in ("output", "inout"):
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        self.output_bits[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"

        # Index the drivers and loads of every bit
        self.loads = defaultdict(list)
        self.driver = {}
        for name, cell in self.cells.items():
            kind = self.kind(name)
            directions = cell.get("port_directions")
            if directions is None:
                raise CheckError(f"cell {name} of type {cell['type']} has no port directions")
            for port, bits in cell["connections"].items():
                direction = directions.get(port)
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "input":
                        self.loads[bit].append((name, port, index))
                    elif direction == "output":
                        self.driver[bit] = (name, port, index)
                    elif kind != "ignore":
                        raise CheckError(f"pin {port} of cell {name} ({cell['type']}) is not an input or an output")

        # A load without a driver is a connection lost on the way to the JSON netlist
        inputs = {bit for port in module.get("ports", {}).values() if port["direction"] in ("input", "inout")
                  for bit in port["bits"]}
        undriven = sorted(bit for bit in self.loads if bit not in self.driver and bit not in inputs)
        if undriven:
            listed = ", ".join(self.bit_name(bit) for bit in undriven[:5])
            raise CheckError(f"{len(undriven)} loaded nets have no driver ({listed})")

    def kind(self, name):
        cell_type = self.cells[name]["type"]
        if cell_type in COARSE_FLOPS or cell_type.startswith(FINE_FLOP_PREFIXES):
            return "flop"
        if cell_type in MEMORIES:
            return "memory"
        if cell_type in SINKS_ONLY:
            return "ignore"
        if cell_type.startswith("$"):
            return "logic"
        if cell_type not in self.library:
            raise CheckError(f"cell {name} is of type {cell_type}, which no library defines")
        entry = self.library[cell_type]
        return "cell" if entry and entry["sequential"] else "logic"

    def bit_name(self, bit):
        names = self.names.get(bit)
        if not names:
            return f"net {bit}"
        name, index = min(names, key=lambda item: (item[0].count("."), len(item[0]), item[0]))
        return name if index is None else f"{name}[{index}]"

    # Name one register bit for the report
    def register(self, name, bit):
        cell = self.cells[name]
        if self.kind(name) != "flop":
            return re.sub(r"\$_[A-Z]+_[A-Z0-9]+_$", "", name)
        base = name[len("$driver$"):] if name.startswith("$driver$") else None
        if base is None:
            return self.bit_name(bit)
        if len(cell["connections"]["Q"]) == 1 and all(index is None for _, index in self.names.get(bit, [])):
            return base
        for candidate, index in self.names.get(bit, []):
            if candidate == base:
                return base if index is None else f"{base}[{index}]"
        return f"{base}[{cell['connections']['Q'].index(bit)}]"

    def pin_role(self, name, port):
        cell = self.cells[name]
        if self.kind(name) == "flop":
            if port in CLOCK_PINS or (port == "EN" and cell["type"] in LATCHES) or \
                    (port == "E" and cell["type"].startswith(("$_DLATCH", "$_SR_"))):
                return "clock"
            return "async" if port in ASYNC_PINS else "data"
        entry = self.library.get(cell["type"])
        if entry:
            if port in entry["clocks"]:
                return "clock"
            if port in entry["async"]:
                return "async"
        return "data"

    # List the register bits that one input bit of a sequential cell reaches
    def state_bits(self, name, port, index):
        cell = self.cells[name]
        if self.kind(name) == "flop":
            outputs = cell["connections"]["Q"]
            if port in ("D", "AD") and len(cell["connections"][port]) == len(outputs):
                return [outputs[index]]
            return list(outputs)
        return [None]

    # List the output bits of a logic cell that one of its input bits can change
    def forward(self, name, port, index):
        cell = self.cells[name]
        cell_type = cell["type"]
        connections = cell["connections"]
        outputs = [bit for out_port, direction in cell["port_directions"].items() if direction == "output"
                   for bit in connections.get(out_port, [])]
        if not cell_type.startswith("$"):
            return outputs
        output = connections.get("Y", [])
        width = len(output)
        if cell_type in BITWISE and all(len(connections[pin]) == width for pin in connections if pin != "Y"):
            return [output[index]]
        if cell_type in ("$mux", "$_MUX_", "$bwmux") and port in ("A", "B"):
            return [output[index]]
        if cell_type == "$bwmux":
            return [output[index]]
        if cell_type == "$pmux" and port in ("A", "B"):
            return [output[index % width]]
        if cell_type == "$bmux" and port == "A":
            return [output[index % width]]
        if cell_type == "$demux" and port == "A":
            size = len(connections["A"])
            return output[index::size]
        return outputs

    # Collect the register outputs and inputs that feed the given bits through logic
    def cone_leaves(self, bits):
        leaves = set()
        seen = set()
        queue = deque(bit for bit in bits if isinstance(bit, int))
        while queue:
            bit = queue.popleft()
            if bit in seen:
                continue
            seen.add(bit)
            driver = self.driver.get(bit)
            if driver is None or self.kind(driver[0]) != "logic":
                leaves.add(bit)
                continue
            cell = self.cells[driver[0]]
            for port, direction in cell["port_directions"].items():
                if direction == "input":
                    queue.extend(bit for bit in cell["connections"].get(port, []) if isinstance(bit, int))
        return leaves

    # Follow a clock net back through buffers and inverters
    def clock_root(self, bit):
        seen = set()
        while isinstance(bit, int) and bit not in seen:
            seen.add(bit)
            driver = self.driver.get(bit)
            if driver is None or self.kind(driver[0]) != "logic":
                return bit
            cell = self.cells[driver[0]]
            inputs = [input_bit for port, direction in cell["port_directions"].items() if direction == "input"
                      for input_bit in cell["connections"].get(port, []) if isinstance(input_bit, int)]
            if len(inputs) != 1:
                return bit
            bit = inputs[0]
        return bit

    def clock_of(self, name):
        cell = self.cells[name]
        for port in cell["connections"]:
            if self.pin_role(name, port) == "clock" and cell["port_directions"].get(port) == "input":
                bits = cell["connections"][port]
                if len(bits) == 1:
                    return self.clock_root(bits[0])
        return None


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# Find the synchronizer flip-flops, with their outputs, data inputs and clocks
def find_synchronizers(netlist, pattern):
    stages = {}
    for name, cell in netlist.cells.items():
        if netlist.kind(name) != "cell" or not re.match(pattern, cell["type"]):
            continue
        outputs = [bit for port, direction in cell["port_directions"].items() if direction == "output"
                   for bit in cell["connections"].get(port, []) if isinstance(bit, int)]
        data = [bit for port, bits in cell["connections"].items()
                if netlist.pin_role(name, port) == "data" and cell["port_directions"].get(port) == "input"
                for bit in bits]
        stages[name] = {"outputs": outputs, "data": data, "clock": netlist.clock_of(name)}
    return stages


def check(netlist, pattern, view):
    stages = find_synchronizers(netlist, pattern)
    if not stages:
        raise CheckError(f"no synchronizer cell ({pattern}) in the {view}")
    source_of = {}
    for name, stage in stages.items():
        for bit in stage["outputs"]:
            source_of[bit] = name
    last_stages = [name for name, stage in stages.items()
                   if any(netlist.driver.get(bit, ("",))[0] in stages for bit in stage["data"])]
    if not last_stages:
        raise CheckError(f"no two-stage synchronizer in the {view}: no synchronizer cell samples another")
    for name in sorted(last_stages):
        nets = ", ".join(netlist.bit_name(bit) for bit in stages[name]["outputs"])
        print(f"reset-fanout: {view} synchronizer output {nets} from {name}")

    # Walk forward from every synchronizer cell through logic to the sequential cells
    reached = defaultdict(set)
    ports = defaultdict(set)
    for source_bit, source in source_of.items():
        seen = set()
        queue = deque([source_bit])
        count = 0
        while queue:
            bit = queue.popleft()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in netlist.output_bits:
                ports[netlist.output_bits[bit]].add(source_bit)
            for name, port, index in netlist.loads.get(bit, []):
                kind = netlist.kind(name)
                if kind == "logic":
                    queue.extend(netlist.forward(name, port, index))
                elif kind != "ignore":
                    role = "memory" if kind == "memory" else netlist.pin_role(name, port)
                    for state in netlist.state_bits(name, port, index):
                        reached[(name, state)].add((port, role, source_bit))
                        count += 1
        if count == 0:
            raise CheckError(f"the {view} traversal from {netlist.bit_name(source_bit)} ({source}) reached no register")

    # Sort what was reached
    # A register is a further synchronizer stage when its data cone holds one synchronizer
    # output alone and it shares that synchronizer's clock (the registered reset, for one).
    synchronizer = []
    closing = []
    failures = []
    for (name, state), hits in sorted(reached.items(), key=lambda item: natural(netlist.register(*item[0]))):
        register = netlist.register(name, state)
        pins = ",".join(sorted({port for port, _, _ in hits}))
        sources = sorted({source for _, _, source in hits})
        source_names = ", ".join(netlist.bit_name(bit) for bit in sources)
        roles = {role for _, role, _ in hits}
        line = f"{register} ({pins}) from {source_names}"
        if roles == {"data"} and len(sources) == 1:
            cell = netlist.cells[name]
            data = [bit for port, bits in cell["connections"].items()
                    if netlist.pin_role(name, port) == "data" and cell["port_directions"].get(port) == "input"
                    for bit in bits]
            if netlist.kind(name) == "flop" and len(cell["connections"]["D"]) == len(cell["connections"]["Q"]):
                data = [cell["connections"]["D"][cell["connections"]["Q"].index(state)]] + \
                    [bit for port, bits in cell["connections"].items()
                     if port not in ("D", "Q") and netlist.pin_role(name, port) == "data" for bit in bits]
            leaves = netlist.cone_leaves(data)
            clock = stages[source_of[sources[0]]]["clock"]
            if leaves == set(sources) and clock is not None and netlist.clock_of(name) == clock:
                synchronizer.append(line)
                continue
        leaf = register.rsplit(".", 1)[-1]
        if roles == {"data"} and PORT_CLOSING.match(leaf):
            closing.append(line)
        else:
            reason = "" if roles == {"data"} else f" on its {'/'.join(sorted(roles - {'data'}))} pin"
            failures.append(line + reason)
    for port, sources in sorted(ports.items()):
        failures.append(f"output {port} without a register, from "
                        + ", ".join(netlist.bit_name(bit) for bit in sorted(sources)))

    # Print the findings
    for line in synchronizer:
        print(f"reset-fanout: {view} synchronizer stage  {line}")
    for line in closing:
        print(f"reset-fanout: {view} port-closing        {line}")
    for line in failures:
        print(f"reset-fanout: {view} FAIL {line}")
    counts = f"{plural(len(closing), 'port-closing register')}, {plural(len(synchronizer), 'synchronizer stage')}"
    if failures:
        print(f"reset-fanout: FAIL {view}, {plural(len(failures), 'register')} other than one-bit port-closing "
              f"registers follow a synchronizer output ({counts})")
        return False
    if not closing:
        print(f"reset-fanout: FAIL {view}, no port-closing register follows a synchronizer output ({counts})")
        return False
    print(f"reset-fanout: PASS {view}, {counts}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--view", default="rtl")
    parser.add_argument("--synchronizer", default=r"DFFASRHQN")
    parser.add_argument("--lib", action="append", default=[])
    arguments = parser.parse_args()
    try:
        netlist = Netlist(arguments.netlist, arguments.top, arguments.lib)
        passed = check(netlist, arguments.synchronizer, arguments.view)
    except CheckError as error:
        print(f"reset-fanout: FAIL {arguments.view}, {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
