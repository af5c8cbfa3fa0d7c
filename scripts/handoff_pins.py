import re
import sys
from collections import defaultdict

EDGES = ("north", "east", "south", "west")


def read_lef(path):
    macro = None
    size = None
    pins = {}
    name = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and macro is None:
                macro = words[1]
            elif words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"use": "SIGNAL", "direction": "", "shapes": []}
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "DIRECTION":
                pins[name]["direction"] = words[1]
            elif name and words[0] == "USE":
                pins[name]["use"] = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                box = [float(value) for value in words[1:5]]
                pins[name]["shapes"].append((layer, box))
    if macro is None or size is None:
        sys.exit(f"{path}: no macro with a size")
    if not pins:
        sys.exit(f"{path}: no pins")
    return macro, size, pins


def edge_of(box, size):
    width, height = size
    x0, y0, x1, y1 = box
    distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    return min(distances, key=distances.get)


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def ranges(indices):
    indices = sorted(indices)
    spans = []
    start = previous = indices[0]
    for index in indices[1:]:
        if index != previous + 1:
            spans.append((start, previous))
            start = index
        previous = index
    spans.append((start, previous))
    return ", ".join(f"[{high}:{low}]" if high != low else f"[{low}]" for low, high in spans)


def table(rows, headings):
    widths = [max(len(str(row[column])) for row in rows + [headings]) for column in range(len(headings))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: handoff_pins.py LEF")
    macro, size, pins = read_lef(sys.argv[1])

    # signal pins by edge, layer and bus
    groups = defaultdict(lambda: {"indices": [], "along": []})
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            sys.exit(f"{sys.argv[1]}: pin {name} has no shape")
        layer, box = pin["shapes"][0]
        edge = edge_of(box, size)
        base, index = split_name(name)
        group = groups[(edge, layer, base, pin["direction"].lower())]
        if index is not None:
            group["indices"].append(index)
        along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
        group["along"].append(along)

    rows = []
    for (edge, layer, base, direction), group in groups.items():
        label = base + (ranges(group["indices"]) if group["indices"] else "")
        rows.append((EDGES.index(edge), min(group["along"]), edge, layer, label, direction,
                     len(group["along"]), f"{min(group['along']):.1f}", f"{max(group['along']):.1f}"))
    rows.sort()
    print(f"{macro}, {size[0]:.3f} x {size[1]:.3f} um, {sum(row[6] for row in rows)} signal pins")
    print()
    print(table([row[2:] for row in rows], ("Edge", "Layer", "Port", "Direction", "Pins", "From (um)", "To (um)")))

    # supply pins
    supply_rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for layer, box in pin["shapes"]:
            by_layer[layer].append(box)
        for layer, boxes in sorted(by_layer.items()):
            vertical = sum(1 for box in boxes if box[3] - box[1] > box[2] - box[0])
            kind = "vertical" if vertical * 2 >= len(boxes) else "horizontal"
            widths = sorted({round(min(box[2] - box[0], box[3] - box[1]), 3) for box in boxes})
            supply_rows.append((name, layer, len(boxes), kind, "/".join(f"{width:g}" for width in widths)))
    if supply_rows:
        print()
        print(table(supply_rows, ("Supply", "Layer", "Shapes", "Direction", "Width (um)")))


main()
