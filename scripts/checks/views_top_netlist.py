#!/usr/bin/env python3
# Top netlist around one dpd

import re
import sys
from pathlib import Path

netlist, design, output_dir = sys.argv[1], sys.argv[2], Path(sys.argv[3])

# Read the port declarations of the routed netlist
text = Path(netlist).read_text()
module = re.search(rf"^module\s+{re.escape(design)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
if not module:
    print(f"top: FAIL module {design} not found in {netlist}")
    sys.exit(1)
order = [name.strip() for name in module.group(1).split(",")]
declared = {}
for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module.group(2), re.M):
    direction, msb, lsb, name = match.groups()
    declared[name] = (direction, None if msb is None else (int(msb), int(lsb)))
missing = [name for name in order if name not in declared]
if missing or not order:
    print(f"top: FAIL {netlist} declares no direction for {' '.join(missing) or 'any port'}")
    sys.exit(1)

# Write the top and the bit-level port list
lines = [f"module {design}_top ({', '.join(order)});"]
for name in order:
    direction, bits = declared[name]
    width = "" if bits is None else f"[{bits[0]}:{bits[1]}] "
    lines.append(f"  {direction} {width}{name};")
connections = ",\n".join(f"    .{name}({name})" for name in order)
lines += [f"  {design} u_{design} (\n{connections}\n  );", "endmodule", ""]
output_dir.mkdir(parents=True, exist_ok=True)
(output_dir / f"{design}_top.v").write_text("\n".join(lines))
count = 0
with open(output_dir / "ports.txt", "w") as handle:
    for name in order:
        direction, bits = declared[name]
        if bits is None:
            handle.write(f"{name} {direction}\n")
            count += 1
            continue
        step = -1 if bits[0] > bits[1] else 1
        for index in range(bits[0], bits[1] + step, step):
            handle.write(f"{name}[{index}] {direction}\n")
            count += 1
print(f"top: wrote {output_dir / f'{design}_top.v'} with {len(order)} ports, {count} bits, of {netlist}")
