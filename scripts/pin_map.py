#!/usr/bin/env python3
"""usage: pin_map.py LEF [MACRO]"""

import re
import sys
from collections import defaultdict

EDGES = ("west", "north", "east", "south")


def read_macro(path, wanted):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if not macros:
        sys.exit(f"{path}: no MACRO")
    if wanted:
        macros = [m for m in macros if m[0] == wanted]
        if not macros:
            sys.exit(f"{path}: no MACRO {wanted}")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        sys.exit(f"{path}: {name} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = []
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        use = re.search(r"USE (\S+) ;", pin_body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        if not direction:
            sys.exit(f"{path}: pin {pin} has no DIRECTION")
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    sys.exit(f"{path}: pin {pin} has a RECT before its LAYER")
                shapes.append((layer, *map(float, words[1:5])))
        if not shapes:
            sys.exit(f"{path}: pin {pin} has no shape")
        pins.append((pin, direction.group(1).lower(), shapes))
    if not pins:
        sys.exit(f"{path}: {name} has no signal pin")
    return name, width, height, pins


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    edge = min(EDGES, key=lambda side: distances[side])
    if distances[edge] > 1.0:
        sys.exit(f"pin shape at ({x:.3f}, {y:.3f}) lies {distances[edge]:.3f} um inside the {edge} edge")
    position = y if edge in ("west", "east") else x
    return edge, position


def group(pins, width, height):
    ports = defaultdict(lambda: {"bits": 0, "edges": set(), "layers": set(), "positions": []})
    for pin, direction, shapes in pins:
        base = re.sub(r"\[\d+\]$", "", pin)
        port = ports[(base, direction)]
        port["bits"] += 1
        for shape in shapes:
            edge, position = edge_of(shape, width, height)
            port["edges"].add(edge)
            port["layers"].add(shape[0])
            port["positions"].append(position)
    rows = []
    for (base, direction), port in ports.items():
        if len(port["edges"]) != 1:
            sys.exit(f"{base} has pins on the {' and '.join(sorted(port['edges']))} edges")
        edge = port["edges"].pop()
        rows.append((EDGES.index(edge), -min(port["positions"]) if edge in ("west", "east") else min(port["positions"]),
                     edge, base, direction, port["bits"], " ".join(sorted(port["layers"])),
                     min(port["positions"]), max(port["positions"])))
    rows.sort()
    return rows


def table(rows):
    header = ("Edge", "Port", "Dir", "Width", "Layer", "From, um", "To, um")
    cells = [(edge, f"``{base}``", {"input": "in", "output": "out"}.get(direction, direction), str(bits), layers,
              f"{low:.3f}", f"{high:.3f}")
             for _, _, edge, base, direction, bits, layers, low, high in rows]
    widths = [max(len(row[i]) for row in cells + [header]) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in cells]
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    name, width, height, pins = read_macro(sys.argv[1], sys.argv[2] if len(sys.argv) == 3 else None)
    rows = group(pins, width, height)
    print(f"{name}: {width:.3f} x {height:.3f} um, {len(pins)} signal pins")
    print()
    print(table(rows))


main()
