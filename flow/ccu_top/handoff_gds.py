import re

import pya

layout = pya.Layout()
layout.read(gds)
failures = 0


def summary(item, reference, value, result):
    global failures
    if result == "fail":
        failures += 1
    line = f'readback view=gds item={item} reference="{reference}" view_value="{value}" result={result}'
    print(line)
    with open(f"{output}/summary_gds.txt", "a") as file:
        file.write(line + "\n")


def judge(item, reference, value):
    summary(item, reference, value, "pass" if reference == value else "fail")


def die(design):
    text = open(reference).read()
    found = re.search(r"set reference\(%s,die\) \{([^}]*)\}" % design, text)
    return [float(value) for value in found.group(1).split()]


def box(cell):
    bbox = cell.dbbox()
    return f"{bbox.left:.3f} {bbox.bottom:.3f} {bbox.right:.3f} {bbox.top:.3f}"


tops = [cell.name for cell in layout.top_cells()]
judge("top_cells", "ccu_top", " ".join(tops))
top = layout.cell("ccu_top")
if top is None:
    raise SystemExit(1)

# outline against the routed database's die
# The implant layers of the bottom row's cells reach 9 nm below the die, so each edge may differ by 10 nm.
x0, y0, x1, y1 = die("ccu_top")
edges = [top.dbbox().left, top.dbbox().bottom, top.dbbox().right, top.dbbox().top]
offset = max(abs(edge - expected) for edge, expected in zip(edges, [x0, y0, x1, y1]))
summary("bounding_box", f"{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}", f"{box(top)} (edge off by {offset:.3f} um)",
        "pass" if offset <= 0.010 else "fail")

# partitions
bank = layout.cell("ccu_bank")
judge("ccu_bank_cell", "present", "present" if bank is not None else "missing")
if bank is not None:
    instances = [instance for instance in top.each_inst() if instance.cell.name == "ccu_bank"]
    judge("ccu_bank_instances", "8", str(len(instances)))
    bx0, by0, bx1, by1 = die("ccu_bank")
    judge("ccu_bank_bounding_box", f"{bx0:.3f} {by0:.3f} {bx1:.3f} {by1:.3f}", box(bank))
    judge("ccu_bank_layout", "shapes", "shapes" if not bank.is_empty() and bank.bbox().area() > 0 else "empty")
    rams = [instance for instance in bank.each_inst() if instance.cell.name == "fakeram_256x64"]
    judge("fakeram_256x64_instances_per_bank", "4", str(len(rams)))

summary("cells", "-", str(layout.cells()), "info")
if failures:
    raise SystemExit(1)
