#!/usr/bin/env python3
# Abstract obstructions

import sys

lef_file, output_file, open_layer = sys.argv[1:4]

# Collapse each metal and cut layer's obstructions but the open one into a single rectangle over the
# block, and drop the implant layers. The open layer keeps its own shapes, so that the top sees the
# tracks that the block leaves free.
width = height = None
layers = {}
order = []
kept = 0
head, tail = [], []
section = head
layer = None
with open(lef_file) as handle:
    for line in handle:
        words = line.split()
        if words[:1] == ["SIZE"]:
            width, height = words[1], words[3]
        if section is head and words == ["OBS"]:
            head.append(line)
            section = layers
            continue
        if section is layers:
            if words == ["END"]:
                section = tail
                tail.append(line)
                continue
            if words[:1] == ["LAYER"]:
                layer = words[1]
                if layer[:1] not in "MV" or not layer[1:].isdigit():
                    layer = None
                elif layer not in layers:
                    layers[layer] = []
                    order.append(layer)
                continue
            if layer == open_layer and words[:1] == ["RECT"]:
                layers[layer].append(line)
                kept += 1
            continue
        section.append(line)
if width is None or not order:
    sys.exit(f"abstract: no SIZE or no OBS in {lef_file}")
if open_layer not in order:
    print(f"abstract: the block draws nothing on {open_layer}")

with open(output_file, "w") as handle:
    handle.writelines(head)
    for layer in order:
        handle.write(f"      LAYER {layer} ;\n")
        if layer == open_layer:
            handle.writelines(layers[layer])
        else:
            handle.write(f"        RECT 0 0 {width} {height} ;\n")
    handle.writelines(tail)
print(f"abstract: {len(order) - 1} layers blocked whole, {kept} shapes kept on {open_layer}")
