#!/usr/bin/env python3
"""usage: bump_sources.py DEF TOML"""

import re
import sys

# 16 um bumps on a 25 um checkerboard, so 50 um apart for each rail; a bump
# feeds every strap of its own net under its pad, at five points on each
BUMP_PITCH = 25.0
PAD = 16.0
POINTS = (-6.0, -3.0, 0.0, 3.0, 6.0)
LAYER = "M9"


def read_straps(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no SPECIALNETS section")

    straps = {}
    for net in re.split(r"^\s*- ", section.group(0), flags=re.M)[1:]:
        name = net.split()[0]
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
                net):
            if layer != LAYER:
                continue
            x2 = x1 if x2 == "*" else x2
            if x1 != x2:
                sys.exit(f"{path}: {LAYER} strap of {name} is not vertical")
            low, high = sorted((float(y1) / units, float(y2) / units))
            straps.setdefault(name, []).append((float(x1) / units, low, high))
    return die, straps


def bump_points(die, straps):
    x0, y0, x1, y1 = die
    columns = int((x1 - x0) // BUMP_PITCH)
    rows = int((y1 - y0) // BUMP_PITCH)
    left = x0 + (x1 - x0 - (columns - 1) * BUMP_PITCH) / 2
    bottom = y0 + (y1 - y0 - (rows - 1) * BUMP_PITCH) / 2

    points = {"VDD": [], "VSS": []}
    for column in range(columns):
        for row in range(rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            x = left + column * BUMP_PITCH
            y = bottom + row * BUMP_PITCH
            under = [s for s in straps.get(net, [])
                     if abs(s[0] - x) <= PAD / 2 and s[1] <= y - PAD / 2 and y + PAD / 2 <= s[2]]
            if not under:
                sys.exit(f"no {net} strap under the bump at ({x:.2f}, {y:.2f})")
            for strap_x, _, _ in under:
                for offset in POINTS:
                    points[net].append((strap_x, y + offset))
    return points


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    die, straps = read_straps(sys.argv[1])
    points = bump_points(die, straps)

    lines = open(sys.argv[2]).read().split("\n")
    for net, feed in points.items():
        key = f"sources.{net} = "
        index = [i for i, line in enumerate(lines) if line.startswith(key)]
        if len(index) != 1:
            sys.exit(f"{sys.argv[2]}: expected one line starting '{key}'")
        lines[index[0]] = key + "[" + ", ".join(
            f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in feed) + "]"
        print(f"{net}: {len(feed)} points")
    open(sys.argv[2], "w").write("\n".join(lines))


main()
