#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import sys

from PIL import Image, ImageDraw, ImageFont

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SUPPLY = 0.63
MAP_WIDTH = 640
LEGEND_WIDTH = 120
LEVELS = 24
SPARSE_BIN_UM = 10.0
SPARSE_COUNT = 3

# case, rail, top file, partition file, partition load factor
CASES = [
    ("eight_bank", "VDD", "ir_eight_bank_VDD.csv", "VDD.voltage.csv", 1.0),
    ("eight_bank", "VDD_SW", "ir_eight_bank_VDD_SW.csv", "VDD.voltage.csv", 1.0),
    ("eight_bank", "VSS", "ir_eight_bank_VSS.csv", "VSS.voltage.csv", 1.0),
    ("four_bank", "VDD", "ir_four_bank_VDD.csv", "VDD.voltage.csv", 2.0),
    ("four_bank", "VSS", "ir_four_bank_VSS.csv", "VSS.voltage.csv", 2.0),
]


class InputError(Exception):
    pass


def nominal_of(rail):
    return 0.0 if rail == "VSS" else SUPPLY


def read_voltages(path, nominal):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    if os.path.getsize(path) == 0:
        raise InputError(f"{path}: empty")
    nodes = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split(",")
        if header != HEADER:
            raise InputError(f"{path}: line 1 is not the voltage header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").rsplit(",", 5)
            try:
                if len(fields) != 6:
                    raise ValueError
                x, y, voltage = float(fields[3]), float(fields[4]), float(fields[5])
                if not all(math.isfinite(value) for value in (x, y, voltage)):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}: line {number} does not parse: {line.strip()[:80]}")
            nodes.append((fields[0], x, y, abs(nominal - voltage) * 1000.0))
    if not nodes:
        raise InputError(f"{path}: no nodes")
    return nodes


def worst_of(nodes):
    return max(nodes, key=lambda node: node[3])


def colour_of(level):
    # dark blue, cyan, yellow, red
    stops = [(0.0, (30, 40, 140)), (0.35, (40, 180, 220)), (0.7, (250, 220, 50)), (1.0, (210, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if level <= high:
            part = (level - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def draw_map(path, output, nominal, title):
    nodes = read_voltages(path, nominal)
    worst = worst_of(nodes)
    peak = worst[3] if worst[3] > 0 else 1e-6
    font = ImageFont.load_default(size=12)
    small = ImageFont.load_default(size=11)

    # die outline from the extent of the nodes
    xs = [node[1] for node in nodes]
    ys = [node[2] for node in nodes]
    margin = 0.03 * max(max(xs) - min(xs), max(ys) - min(ys), 1.0)
    left, right = min(xs) - margin, max(xs) + margin
    bottom, top = min(ys) - margin, max(ys) + margin
    outline = (left, bottom, right, top)
    scale = MAP_WIDTH / (right - left)
    if (top - bottom) * scale < 160:
        middle = (top + bottom) / 2
        bottom, top = middle - 80 / scale, middle + 80 / scale
    map_height = int((top - bottom) * scale)
    header = 24
    footer = 40
    image = Image.new("RGB", (MAP_WIDTH + LEGEND_WIDTH, header + map_height + footer), "white")
    draw = ImageDraw.Draw(image)

    def place(x, y):
        return (x - left) * scale, header + (top - y) * scale

    def level_of(drop):
        return min(int(drop / peak * LEVELS), LEVELS - 1)

    # dense nodes as pixels, isolated ones (partition supply nodes) as discs
    density = collections.Counter((int(x // SPARSE_BIN_UM), int(y // SPARSE_BIN_UM)) for _, x, y, _ in nodes)
    dot = max(1.0, 0.4 * scale)
    isolated = []
    for node in sorted(nodes, key=lambda node: node[3]):
        name, x, y, drop = node
        if density[(int(x // SPARSE_BIN_UM), int(y // SPARSE_BIN_UM))] < SPARSE_COUNT:
            isolated.append(node)
            continue
        px, py = place(x, y)
        draw.rectangle([px - dot, py - dot, px + dot, py + dot], fill=colour_of((level_of(drop) + 0.5) / LEVELS))
    for name, x, y, drop in isolated:
        px, py = place(x, y)
        draw.ellipse([px - 7, py - 7, px + 7, py + 7], fill=colour_of((level_of(drop) + 0.5) / LEVELS), outline=(0, 0, 0))

    # labels alternate below and above so that neighbours do not overlap
    if len(isolated) <= 16:
        for index, (name, x, y, drop) in enumerate(sorted(isolated, key=lambda node: node[1])):
            px, py = place(x, y)
            label_y = py + 17 if index % 2 == 0 else py - 45
            draw.text((px, label_y), name, fill=(0, 0, 0), font=small, anchor="ma")
            draw.text((px, label_y + 13), f"{drop:.2f} mV", fill=(0, 0, 0), font=small, anchor="ma")
    outline_left, outline_top = place(outline[0], outline[3])
    outline_right, outline_bottom = place(outline[2], outline[1])
    draw.rectangle([outline_left, outline_top, outline_right - 1, outline_bottom - 1], outline=(0, 0, 0))

    # worst node
    px, py = place(worst[1], worst[2])
    draw.ellipse([px - 11, py - 11, px + 11, py + 11], outline=(0, 0, 0), width=2)
    draw.line([px - 15, py, px + 15, py], fill=(0, 0, 0), width=1)
    draw.line([px, py - 15, px, py + 15], fill=(0, 0, 0), width=1)

    # legend bar, worst drop at the top
    bar_left = MAP_WIDTH + 14
    bar_top = header + 8
    bar_height = max(map_height - 16, 40)
    step = bar_height / LEVELS
    for level in range(LEVELS):
        y1 = bar_top + (LEVELS - 1 - level) * step
        draw.rectangle([bar_left, y1, bar_left + 18, y1 + step], fill=colour_of((level + 0.5) / LEVELS))
    draw.rectangle([bar_left, bar_top, bar_left + 18, bar_top + bar_height], outline=(0, 0, 0))
    for fraction in (0.0, 0.5, 1.0):
        drop = fraction * peak
        y = bar_top + (1.0 - fraction) * bar_height
        draw.line([bar_left + 18, y, bar_left + 22, y], fill=(0, 0, 0))
        draw.text((bar_left + 25, y - 12), f"{drop:.2f} mV", fill=(0, 0, 0), font=font)
        draw.text((bar_left + 25, y), f"{100 * drop / 1000 / SUPPLY:.3f}%", fill=(0, 0, 0), font=font)

    draw.text((4, 5), title, fill=(0, 0, 0), font=font)
    worst_text = (f"worst {worst[3]:.2f} mV ({100 * worst[3] / 1000 / SUPPLY:.3f}% of {SUPPLY} V) "
                  f"at {worst[0]} ({worst[1]:.1f}, {worst[2]:.1f}), {len(nodes)} nodes, outline is their extent")
    draw.text((4, header + map_height + 5), worst_text, fill=(0, 0, 0), font=font)
    draw.text((4, header + map_height + 21), f"drawn by scripts/ir_maps.py from {os.path.basename(path)}",
              fill=(90, 90, 90), font=font)
    image.quantize(colors=64, method=Image.Quantize.MEDIANCUT).save(output, optimize=True)
    return worst


def read_partition_load(report):
    if not os.path.isfile(report) or os.path.getsize(report) == 0:
        raise InputError(f"{report}: missing or empty")
    try:
        with open(report) as handle:
            checks = json.load(handle)["checks"]
        figures = checks["power"]["figures"]
        total = float(figures["power_mw"]["value"])
        macro = float(figures["macro_power_mw"]["value"])
        run = next(item["text"] for item in checks["power"]["items"] if item["name"] == "total")
        status = checks["ir"]["status"]
    except (ValueError, KeyError, TypeError, StopIteration):
        raise InputError(f"{report}: no power figures or ir check")
    return total, macro, run, status


def summary(top_dir, bank_dir, report, output, scale, limit):
    total, macro, run, ir_status = read_partition_load(report)
    partition = {}
    for name in {case[3] for case in CASES}:
        rail = name.split(".")[0]
        partition[name] = worst_of(read_voltages(os.path.join(bank_dir, name), nominal_of(rail)))

    rows = []
    for case, rail, top_name, partition_name, factor in CASES:
        top_worst = worst_of(read_voltages(os.path.join(top_dir, top_name), nominal_of(rail)))
        top_pct = 100 * top_worst[3] / 1000 / SUPPLY
        partition_mv = factor * partition[partition_name][3]
        partition_pct = 100 * partition_mv / 1000 / SUPPLY
        total_pct = top_pct + partition_pct
        scaled_pct = scale * total_pct
        rows.append((case, rail, top_worst[3], top_pct, top_worst[0], partition_mv, partition_pct, factor,
                     total_pct, scaled_pct, "pass" if scaled_pct <= limit else "fail"))

    lines = [
        f"top: {top_dir}, partition: {bank_dir} (ir check {ir_status})",
        f"partition load: {total:.2f} mW ({macro:.2f} mW SRAMs, {total - macro:.2f} mW logic), {run}",
        f"supply {SUPPLY} V, limit {limit}% at {scale} times the peak load",
        "VDD_SW takes the drop inside a partition from its VDD pin view",
        "four_bank takes twice the partition's drop, since no current in it more than doubles",
        "",
        f"{'case':<11} {'rail':<7} {'top_mv':>7} {'top_pct':>8} {'part_mv':>8} {'part_pct':>9} "
        f"{'sum_pct':>8} {'x' + str(scale) + '_pct':>9} {'limit':>6}  result  top worst node",
    ]
    for case, rail, top_mv, top_pct, node, part_mv, part_pct, factor, total_pct, scaled_pct, result in rows:
        lines.append(f"{case:<11} {rail:<7} {top_mv:7.2f} {top_pct:8.3f} {part_mv:8.3f} {part_pct:9.3f} "
                     f"{total_pct:8.3f} {scaled_pct:9.3f} {limit:6.1f}  {result:<6}  {node}")
    failed = [f"{row[0]} {row[1]}" for row in rows if row[-1] == "fail"]
    lines.append("")
    lines.append(f"IR RAILS FAIL: over {limit}% on {', '.join(failed)}" if failed else "IR RAILS PASS")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return not failed


def main():
    parser = argparse.ArgumentParser(prog="ir_maps.py")
    commands = parser.add_subparsers(dest="command", required=True)
    map_command = commands.add_parser("map")
    map_command.add_argument("csv")
    map_command.add_argument("png")
    map_command.add_argument("--rail", required=True)
    map_command.add_argument("--title", required=True)
    summary_command = commands.add_parser("summary")
    summary_command.add_argument("top_dir")
    summary_command.add_argument("bank_dir")
    summary_command.add_argument("report")
    summary_command.add_argument("output")
    summary_command.add_argument("--scale", type=float, default=1.25)
    summary_command.add_argument("--limit", type=float, default=3.0)
    arguments = parser.parse_args()

    try:
        if arguments.command == "map":
            name, x, y, drop = draw_map(arguments.csv, arguments.png, nominal_of(arguments.rail), arguments.title)
            print(f"{arguments.png}: worst {drop:.2f} mV at {name} ({x:.1f}, {y:.1f})")
            return 0
        return 0 if summary(arguments.top_dir, arguments.bank_dir, arguments.report, arguments.output,
                            arguments.scale, arguments.limit) else 1
    except InputError as error:
        print(f"IR RAILS FAIL: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
