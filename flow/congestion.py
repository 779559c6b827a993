#!/usr/bin/env python3
# Congestion map from global route guides

import collections
import sys

import numpy as np
from PIL import Image

guide_file, region_file, table_file, picture_file = sys.argv[1:5]

# Read the regions, the die first
regions = []
with open(region_file) as handle:
    for line in handle:
        name, *box = line.split()
        regions.append((name, [float(value) for value in box]))
if not regions or regions[0][0] != "die":
    sys.exit(f"congestion: {region_file} does not begin with the die")
width_um, height_um = regions.pop(0)[1][2:]

# Take the gcell size from the guides, as the commonest guide width
sizes = collections.Counter()
with open(guide_file) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 5:
            sizes[int(fields[2]) - int(fields[0])] += 1
        if sum(sizes.values()) > 100000:
            break
gcell_um = sizes.most_common(1)[0][0] / 1000.0
print(f"congestion: die {width_um} x {height_um} um, gcell {gcell_um} um")

# Supply per gcell on each layer
# Supply is the tracks that cross a gcell, less the global route's 25% adjustment, and on M7
# less the top's every third track.
pitches = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
supply = {layer: gcell_um / pitch * 0.75 for layer, pitch in pitches.items()}
supply["M7"] *= 2 / 3
columns = int(round(width_um / gcell_um)) + 1
rows = int(round(height_um / gcell_um)) + 1
demand = {layer: np.zeros((rows, columns)) for layer in pitches}

# Count the nets whose guides cover each gcell, layer by layer
print(f"congestion: reading {guide_file}")
nets = 0
with open(guide_file) as handle:
    covered = collections.defaultdict(set)
    for line in handle:
        fields = line.split()
        if len(fields) == 1 and fields[0] == ")":
            for layer, cells in covered.items():
                for row, column in cells:
                    demand[layer][row, column] += 1
            covered.clear()
            nets += 1
            continue
        if len(fields) != 5 or fields[4] not in demand:
            continue
        x1, y1, x2, y2 = (int(value) / 1000.0 for value in fields[:4])
        for row in range(int(y1 / gcell_um + 0.01), max(int(y2 / gcell_um - 0.01), int(y1 / gcell_um + 0.01)) + 1):
            for column in range(int(x1 / gcell_um + 0.01), max(int(x2 / gcell_um - 0.01), int(x1 / gcell_um + 0.01)) + 1):
                covered[fields[4]].add((min(row, rows - 1), min(column, columns - 1)))
if nets == 0:
    sys.exit("congestion: no net in the guide file")
print(f"congestion: {nets} nets")

# Average demand over tiles of 4 x 4 gcells
# A guide covers whole gcells around each pin, so single gcells overstate the wires in them.
tile = 4
rows, columns = rows // tile, columns // tile
for layer in pitches:
    demand[layer] = demand[layer][:rows * tile, :columns * tile].reshape(rows, tile, columns, tile).mean(axis=(1, 3))
gcell_um *= tile

# Congestion of a tile: the worst layer's demand over supply, in percent
ratio = np.max(np.stack([demand[layer] / supply[layer] for layer in pitches]), axis=0) * 100

# Summarize each region
lines = ["region x1_um y1_um x2_um y2_um tiles mean_pct p95_pct max_pct tiles_over_80_pct worst_layer"]
for name, box in regions:
        x1, y1, x2, y2 = box
        rows_in = slice(max(int(y1 / gcell_um), 0), min(int(y2 / gcell_um) + 1, rows))
        columns_in = slice(max(int(x1 / gcell_um), 0), min(int(x2 / gcell_um) + 1, columns))
        values = ratio[rows_in, columns_in]
        if values.size == 0:
            sys.exit(f"congestion: region {name} holds no gcell")
        layer_means = {layer: float(np.mean(demand[layer][rows_in, columns_in] / supply[layer])) for layer in pitches}
        worst_layer = max(layer_means, key=layer_means.get)
        lines.append(f"{name} {x1:.1f} {y1:.1f} {x2:.1f} {y2:.1f} {values.size} {values.mean():.1f} "
                     f"{np.percentile(values, 95):.1f} {values.max():.1f} {int((values > 80).sum())} {worst_layer}")
lines.append(f"whole_die 0 0 {width_um:.1f} {height_um:.1f} {ratio.size} {ratio.mean():.1f} "
             f"{np.percentile(ratio, 95):.1f} {ratio.max():.1f} {int((ratio > 80).sum())} -")
with open(table_file, "w") as handle:
    handle.write("\n".join(lines) + "\n")
for line in lines:
    print(f"congestion: {line}")

# Draw the map, north up, dark blue to red at 100% and over, with the regions outlined in white
scale = np.clip(ratio / 100.0, 0, 1)[::-1]
image = np.zeros(scale.shape + (3,), dtype=np.uint8)
image[..., 0] = (255 * scale).astype(np.uint8)
image[..., 1] = (255 * (1 - np.abs(scale - 0.5) * 2) * 0.8).astype(np.uint8)
image[..., 2] = (255 * (1 - scale)).astype(np.uint8)
for name, box in regions:
        x1, y1, x2, y2 = box
        c1, c2 = int(x1 / gcell_um), min(int(x2 / gcell_um), columns - 1)
        r1, r2 = rows - 1 - min(int(y2 / gcell_um), rows - 1), rows - 1 - max(int(y1 / gcell_um), 0)
        image[r1:r2 + 1, [c1, c2]] = 255
        image[[r1, r2], c1:c2 + 1] = 255
Image.fromarray(image).resize((columns * 6, rows * 6), Image.NEAREST).save(picture_file)
print(f"congestion: wrote {picture_file}")
