#!/usr/bin/env python3
# usage: route_violation_map.py DRC_REPORT INSTANCES_CSV OUT_PNG OUT_SUMMARY [TITLE]
# INSTANCES_CSV: name,master,xmin,ymin,xmax,ymax in database units, one instance a line
import collections
import re
import sys

from PIL import Image, ImageDraw

DBU = 1000
BIN_UM = 4.0


def read_violations(path):
    pattern = re.compile(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\w+)")
    with open(path) as handle:
        text = handle.read()
    found = []
    for kind, sources, x1, y1, x2, y2, layer in pattern.findall(text):
        found.append((kind, sources, (float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2, layer))
    if not found and "violation type" in text:
        sys.exit("route_violation_map: report lines not parsed")
    return found


def read_instances(path):
    cells = []
    with open(path) as handle:
        for line in handle:
            name, master, x1, y1, x2, y2 = line.rstrip("\n").rsplit(",", 5)
            cells.append((master, int(x1) / DBU, int(y1) / DBU, int(x2) / DBU, int(y2) / DBU))
    return cells


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: route_violation_map.py DRC_REPORT INSTANCES_CSV OUT_PNG OUT_SUMMARY [TITLE]")
    violations = read_violations(sys.argv[1])
    cells = read_instances(sys.argv[2])
    title = sys.argv[5] if len(sys.argv) > 5 else sys.argv[1]

    # cell lookup by 1 um bins
    grid = collections.defaultdict(list)
    macros = []
    for cell in cells:
        master, x1, y1, x2, y2 = cell
        if x2 - x1 > 20:
            macros.append(cell)
            continue
        for bx in range(int(x1), int(x2) + 1):
            for by in range(int(y1), int(y2) + 1):
                grid[(bx, by)].append(cell)

    by_layer = collections.Counter()
    by_kind = collections.Counter()
    by_master = collections.Counter()
    heat = collections.Counter()
    for kind, sources, x, y, layer in violations:
        by_layer[layer] += 1
        by_kind[(kind, layer)] += 1
        heat[(int(x // BIN_UM), int(y // BIN_UM))] += 1
        under = [c for c in grid[(int(x), int(y))] if c[1] <= x <= c[3] and c[2] <= y <= c[4]]
        by_master[under[0][0] if under else "(no cell)"] += 1

    # master counts against the masters' share of cells
    placed = collections.Counter(c[0] for c in cells)
    total = len(violations)
    with open(sys.argv[4], "w") as out:
        out.write(f"{title}: {total} violations\n\nby layer\n")
        for layer, count in sorted(by_layer.items()):
            out.write(f"  {layer:4s} {count:7d}\n")
        out.write("\nby type and layer (top 15)\n")
        for (kind, layer), count in by_kind.most_common(15):
            out.write(f"  {kind:28s} {layer:4s} {count:7d}\n")
        out.write("\nby cell master under the marker (top 20): violations, placed cells, violations per 100 cells\n")
        for master, count in by_master.most_common(20):
            cells_placed = placed.get(master, 0)
            rate = 100.0 * count / cells_placed if cells_placed else 0.0
            out.write(f"  {master:28s} {count:7d} {cells_placed:7d} {rate:7.1f}\n")

    # picture: die outline, macros, and violations per 4 um bin
    xmax = max(c[3] for c in cells)
    ymax = max(c[4] for c in cells)
    scale = 1600.0 / xmax
    width = int(xmax * scale) + 1
    height = int(ymax * scale) + 1
    image = Image.new("RGB", (width, height + 40), "white")
    draw = ImageDraw.Draw(image)
    for master, x1, y1, x2, y2 in macros:
        draw.rectangle([x1 * scale, height - y2 * scale, x2 * scale, height - y1 * scale], outline=(120, 120, 120), fill=(235, 235, 235))
    peak = max(heat.values()) if heat else 1
    for (bx, by), count in heat.items():
        level = count / peak
        colour = (255, int(230 * (1 - level)), int(80 * (1 - level)))
        x1 = bx * BIN_UM * scale
        y1 = height - (by + 1) * BIN_UM * scale
        draw.rectangle([x1, y1, x1 + BIN_UM * scale, y1 + BIN_UM * scale], fill=colour)
    draw.rectangle([0, 0, width - 1, height - 1], outline=(0, 0, 0))
    draw.text((8, height + 8), f"{title}: {total} violations, 4 um bins, peak {peak} a bin (scripts/route_violation_map.py)", fill=(0, 0, 0))
    image.save(sys.argv[3])


if __name__ == "__main__":
    main()
