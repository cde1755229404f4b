#!/usr/bin/env python3
"""usage: top_congestion.py BUILD [IMAGE]

Reads the top's routed DEF, global route guides and congestion report from a
build folder and prints where global routing overflows, which groups of nets
pass there, how the routed wire divides by group and layer, and where each
unit's registers are placed. With IMAGE it also draws the channel beside the
stack as a PNG."""

import collections
import glob
import os
import re
import struct
import sys
import zlib

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEFS = [
    f"{FLOW_HOME}/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{FLOW_HOME}/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{FLOW_HOME}/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{FLOW_HOME}/platforms/asap7/lef/fakeregfile_64x64.lef",
    f"{FLOW_HOME}/platforms/asap7/lef/fakeregfile_128x64.lef",
]
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
HORIZONTAL = {"M2", "M4", "M6"}
BUFFERS = re.compile(r"^(BUF|INV|HB)")


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            outputs = set(re.findall(r"PIN (\S+)\s+DIRECTION OUTPUT", macro.group(2)))
            masters[macro.group(1)] = (float(size.group(1)), float(size.group(2)), outputs)
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        components[unescape(name)] = (master, int(x) / units, int(y) / units, orient)

    ports = {}
    section = re.search(r"^PINS.*?^END PINS", text, re.S | re.M).group(0)
    for name, direction, x, y in re.findall(
            r"^\s*- (\S+) \+ NET \S+.*?DIRECTION (\S+).*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.S | re.M):
        ports[unescape(name)] = (direction, int(x) / units, int(y) / units)

    nets = {}
    section = re.search(r"^NETS.*?^END NETS", text, re.S | re.M).group(0)
    for body in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        head, _, routing = body.partition("+ ROUTED")
        name = unescape(head.split()[0])
        pins = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
        segments = []
        for layer, x1, y1, x2, y2 in re.findall(
                r"(M\d) \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", routing):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            segments.append((layer, int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units))
        nets[name] = (pins, segments)
    return die, components, ports, nets


def read_guides(path, units=1000.0):
    guides = collections.defaultdict(list)
    name = None
    for line in open(path):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            name = unescape(words[0])
        elif len(words) == 5:
            guides[name].append((words[4], *(int(v) / units for v in words[:4])))
    return guides


def read_congestion(path):
    edges = []
    entry = {}
    for line in open(path):
        line = line.strip()
        if line.startswith("violation type:"):
            entry = {"direction": line.split(":")[1].split()[0]}
        elif line.startswith("srcs:"):
            entry["nets"] = [unescape(word[4:]) for word in line.split()[1:]]
        elif line.startswith("comment:"):
            entry["overflow"] = int(re.search(r"congestion:(\d+)", line).group(1))
        elif line.startswith("bbox"):
            entry["box"] = tuple(float(v) for v in re.findall(r"-?[\d.]+", line)[:4])
            edges.append(entry)
    return edges


# groups of nets
def unit_of(instance):
    name = re.sub(r"\$.*$", "", instance)
    name = re.sub(r"\[\d+\]$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return name


class Netlist:
    def __init__(self, components, ports, nets, masters):
        self.components = components
        self.masters = masters
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.net_of_output = {}
        self.nets_of_input = collections.defaultdict(list)
        for net, (pins, _) in nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    if ports.get(pin, ("OUTPUT",))[0] == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                master = components.get(instance, ("",))[0]
                if pin in masters.get(master, (0, 0, set()))[2]:
                    self.driver[net] = (instance, pin)
                    self.net_of_output[instance] = net
                else:
                    self.loads[net].append((instance, pin))
                    self.nets_of_input[instance].append(net)

    def is_buffer(self, instance):
        return instance != "PIN" and BUFFERS.match(self.components.get(instance, ("",))[0])

    def label(self, instance, pin):
        if instance == "PIN":
            return "port " + re.sub(r"\[\d+\]$", "", pin)
        master = self.components.get(instance, ("",))[0]
        if master == "helenium_port":
            return instance + "/" + pin.split("[")[0]
        if master.startswith("fakeregfile"):
            return instance.replace(".u_macro", "") + "/" + pin.split("[")[0]
        if instance.startswith("_") or re.match(r"^(net|hold|load_slew|rebuffer|max_length|remap|split|wire|clone)", instance):
            return "logic"
        return unit_of(instance)

    def source(self, net):
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            instance, pin = self.driver[net]
            if not self.is_buffer(instance):
                return self.label(instance, pin)
            inputs = self.nets_of_input.get(instance, [])
            if not inputs:
                break
            net = inputs[0]
        return "logic"

    def sinks(self, net, depth=0):
        found = set()
        for instance, pin in self.loads.get(net, []):
            if self.is_buffer(instance) and depth < 40 and instance in self.net_of_output:
                found |= self.sinks(self.net_of_output[instance], depth + 1)
            else:
                found.add(self.label(instance, pin))
        return found


    def cone(self, net, forward, depth=4, limit=400):
        found = set()
        frontier = [net]
        seen = {net}
        for _ in range(depth):
            following = []
            for current in frontier:
                if forward:
                    pins = self.loads.get(current, [])
                else:
                    pins = [self.driver[current]] if current in self.driver else []
                for instance, pin in pins:
                    label = self.label(instance, pin)
                    if label != "logic":
                        found.add(label)
                        continue
                    nexts = [self.net_of_output.get(instance)] if forward else self.nets_of_input.get(instance, [])
                    for other in nexts:
                        if other and other not in seen and len(seen) < limit:
                            seen.add(other)
                            following.append(other)
            frontier = following
        return found


def group_of(netlist, net):
    source = netlist.source(net)
    sinks = netlist.sinks(net)
    if net.startswith("clknet") or "clk" in source and source.startswith("port"):
        return "clock"
    for partition in ("u_port0", "u_port1", "u_port2", "u_port3"):
        if source.startswith(partition + "/dat_data"):
            return f"data bus of {partition}"
        if source.startswith(partition + "/"):
            return f"from {partition} ({source.split('/')[1]})"
    if source == "logic":
        sources = netlist.cone(net, False)
        reached = netlist.cone(net, True)
        if any("/dat_data" in name for name in sources) and "u_databuf.beat_data" in reached | sinks:
            return "data bus mux"
        if "logic" in sinks or not sinks:
            sinks = sinks | reached
        source = " ".join(sorted(sources)) or "logic"
    for sink in sorted(sinks):
        if sink.startswith("u_port") and "/scan" not in sink:
            return f"to {sink.split('/')[0]} ({sink.split('/')[1]})"
    if source.startswith("u_databuf.u_ram") or any(s.startswith("u_databuf.u_ram") for s in sinks):
        return "data buffer macros"
    if "g_scoreboard" in source or any(s.startswith("g_scoreboard") for s in sinks):
        index = re.search(r"g_scoreboard\[(\d)\]", source + " ".join(sorted(sinks)))
        return f"scoreboard {index.group(1)}"
    named = source.split() + sorted(sinks)
    for name in named:
        if name != "logic" and not name.startswith("port"):
            return name.split(".")[0].split("/")[0]
    for name in named:
        if name.startswith("port"):
            return name
    return "logic"


# places
def regions(components):
    partitions = sorted((c[1], c[2]) for c in components.values() if c[0] == "helenium_port")
    west = min(x for x, _ in partitions)
    scoreboards = [c for name, c in components.items() if name.startswith("g_scoreboard") and c[0].startswith("fakeregfile")]
    column = max(x for _, x, _, _ in scoreboards)
    return west, column + 8.36, sorted(y for _, y in partitions)


def where(x, y, west, column_east, bottoms, size=71.28):
    if x >= west:
        across = "over the stack"
    elif x >= column_east:
        across = "channel"
    elif x >= column_east - 8.36:
        across = "scoreboard column"
    else:
        across = "strip"
    # partitions from the top; a gap wider than a channel is the band
    tops = list(reversed(bottoms))
    beside = "below the stack" if y < tops[-1] else "above the stack"
    for index, bottom in enumerate(tops):
        if bottom <= y < bottom + size:
            beside = f"u_port{index}"
        elif index + 1 < len(tops) and tops[index + 1] + size <= y < bottom:
            wide = bottom - tops[index + 1] - size > 20.0
            beside = "the band" if wide else f"between u_port{index} and u_port{index + 1}"
    return across, beside


def length(segment):
    _, x1, y1, x2, y2 = segment
    return abs(x2 - x1) + abs(y2 - y1)


def table(title, rows, header):
    print(f"\n{title}")
    print("  " + "  ".join(f"{h:>10s}" if i else f"{h:34s}" for i, h in enumerate(header)))
    for row in rows:
        print("  " + "  ".join(f"{v:>10}" if i else f"{v:34s}" for i, v in enumerate(row)))


# picture
def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def draw(path, components, masters, bus_wires, edges, window, scale):
    left, bottom, right, top = window
    width = int((right - left) * scale)
    height = int((top - bottom) * scale)
    pixels = bytearray([255] * width * height * 3)

    def spot(x, y):
        column = int((x - left) * scale)
        row = int((top - y) * scale)
        if 0 <= column < width and 0 <= row < height:
            return (row * width + column) * 3
        return None

    def paint(x1, y1, x2, y2, colour, blend=1.0):
        for row in range(max(0, int((top - y2) * scale)), min(height, int((top - y1) * scale) + 1)):
            for column in range(max(0, int((x1 - left) * scale)), min(width, int((x2 - left) * scale) + 1)):
                at = (row * width + column) * 3
                for channel in range(3):
                    pixels[at + channel] = int(pixels[at + channel] * (1 - blend) + colour[channel] * blend)

    # placement density over bins of one micron, grey
    area = collections.Counter()
    for master, x, y, _ in components.values():
        if master in masters and not master.startswith(("fakeregfile", "helenium_port", "TAP", "FILLER", "DECAP")):
            area[(int(x + masters[master][0] / 2), int(y + masters[master][1] / 2))] += masters[master][0] * masters[master][1]
    for (x, y), value in area.items():
        shade = 255 - min(170, int(170 * value))
        paint(x, y, x + 1 - 1 / scale, y + 1 - 1 / scale, (shade, shade, shade))

    # partitions and macros
    for master, x, y, _ in components.values():
        if master == "helenium_port":
            paint(x, y, x + 71.28, y + 71.28, (200, 215, 235), 0.6)
        elif master.startswith("fakeregfile"):
            paint(x, y, x + masters[master][0], y + masters[master][1], (120, 140, 190), 0.7)

    # routed wire of the data buses, blue by density
    density = collections.Counter()
    for segment in bus_wires:
        layer, x1, y1, x2, y2 = segment
        steps = max(1, int(length(segment) * scale))
        for step in range(steps + 1):
            at = spot(x1 + (x2 - x1) * step / steps, y1 + (y2 - y1) * step / steps)
            if at is not None:
                density[at] += 1.0 / scale
    for at, value in density.items():
        blend = min(1.0, value / 12.0)
        pixels[at] = int(pixels[at] * (1 - blend) + 30 * blend)
        pixels[at + 1] = int(pixels[at + 1] * (1 - blend) + 90 * blend)
        pixels[at + 2] = int(pixels[at + 2] * (1 - blend) + 220 * blend)

    # overflowing gcells, red
    for edge in edges:
        x1, y1, x2, y2 = edge["box"]
        pad = 1.0
        paint(x1 - pad, y1 - pad, x2 + pad, y2 + pad, (220, 20, 20), min(1.0, 0.5 + 0.25 * edge["overflow"]))

    write_png(path, width, height, pixels)


def main():
    build = sys.argv[1]
    image = sys.argv[2] if len(sys.argv) > 2 else None
    masters = read_lefs(LEFS + [f"{build}/helenium_port/helenium_port.lef"])
    # TOP_DEF names another DEF of the same run, such as one of the global routes
    die, components, ports, nets = read_def(os.environ.get("TOP_DEF", f"{build}/helenium/final.def"))
    guides = read_guides(glob.glob(f"{build}/helenium/results/*/helenium/base/route.guide")[0])
    edges = read_congestion(glob.glob(f"{build}/helenium/reports/*/helenium/base/congestion_post_repair_timing.rpt")[0])
    netlist = Netlist(components, ports, nets, masters)
    west, column_east, bottoms = regions(components)
    print(f"build {build}")
    print(f"stack west edge x = {west:.2f} um, scoreboard column east edge x = {column_east:.2f} um")

    groups = {net: group_of(netlist, net) for net in nets}

    # overflow by place and direction
    overflow = collections.Counter()
    for edge in edges:
        x1, y1, x2, y2 = edge["box"]
        across, beside = where((x1 + x2) / 2, (y1 + y2) / 2, west, column_east, bottoms)
        overflow[(across, beside, edge["direction"])] += edge["overflow"]
    rows = [(f"{a}, beside {b}", d, v) for (a, b, d), v in sorted(overflow.items(), key=lambda item: -item[1])]
    rows.append(("total", f"{len(edges)} gcells", sum(e["overflow"] for e in edges)))
    table("global route overflow after timing repair, tracks", rows, ["place", "direction", "tracks"])

    # guides of the nets that the report names at each overflowing gcell, by layer
    by_layer = collections.Counter()
    crossing = collections.Counter()
    for edge in edges:
        x1, y1, x2, y2 = edge["box"]
        centre = ((x1 + x2) / 2, (y1 + y2) / 2)
        wanted = HORIZONTAL if edge["direction"] == "Horizontal" else set(LAYERS) - HORIZONTAL
        for net in edge["nets"]:
            crossing[groups.get(net, "unknown")] += 1
            for layer, gx1, gy1, gx2, gy2 in guides.get(net, []):
                if layer in wanted and gx1 <= centre[0] <= gx2 and gy1 <= centre[1] <= gy2 \
                        and (gx2 - gx1 > 0.6 or gy2 - gy1 > 0.6):
                    by_layer[layer] += 1
    table("guides through the overflowing gcells, by layer (net crossings)",
          [(layer, by_layer[layer]) for layer in LAYERS], ["layer", "crossings"])
    total = sum(crossing.values())
    table("nets named at the overflowing gcells, by group (net crossings)",
          [(group, count, f"{100.0 * count / total:.1f}%") for group, count in crossing.most_common(16)],
          ["group", "crossings", "share"])

    # routed wire by group and layer, and in the channel
    # the channel beside u_port1 to u_port3, where the overflow lies
    low, high = bottoms[0], bottoms[2] + 71.28
    wire = collections.defaultdict(collections.Counter)
    channel = collections.Counter()
    for net, (_, segments) in nets.items():
        group = groups[net]
        for segment in segments:
            wire[group][segment[0]] += length(segment)
            _, x1, y1, x2, y2 = segment
            if column_east <= min(x1, x2) and max(x1, x2) <= west and low <= min(y1, y2) and max(y1, y2) <= high:
                channel[group] += length(segment)
    totals = collections.Counter({group: sum(layers.values()) for group, layers in wire.items()})
    rows = []
    for group, value in sorted(totals.items(), key=lambda item: -item[1]):
        if value < 2000 and channel[group] < 1000:
            continue
        rows.append((group, f"{value / 1000:.1f}", *(f"{wire[group][layer] / 1000:.1f}" for layer in LAYERS),
                     f"{channel[group] / 1000:.1f}"))
    rows.append(("all", f"{sum(totals.values()) / 1000:.1f}",
                 *(f"{sum(w[layer] for w in wire.values()) / 1000:.1f}" for layer in LAYERS),
                 f"{sum(channel.values()) / 1000:.1f}"))
    table(f"routed wire by group, mm (channel: x {column_east:.1f} to {west:.1f} um, y {low:.1f} to {high:.1f} um)",
          rows, ["group", "total", *LAYERS, "channel"])

    # cells on the link ports' nets that the placer put west of the stack
    rows = []
    for port in range(4):
        for bus in ("tx_data", "rx_data"):
            cells = [components[instance] for net, (pins, _) in nets.items() if net.startswith(f"p{port}_{bus}[")
                     for instance, _ in pins if instance != "PIN"]
            wire_length = sum(length(segment) for net, (_, segments) in nets.items()
                              if net.startswith(f"p{port}_{bus}[") for segment in segments)
            rows.append((f"p{port}_{bus}", len(cells), sum(1 for cell in cells if cell[1] < west),
                         f"{wire_length / 1000:.1f}"))
    table("cells on the link port nets", rows, ["port", "cells", "west", "wire, mm"])

    # registers of each unit
    places = collections.defaultdict(list)
    for name, (master, x, y, _) in components.items():
        if "$_" in name and not name.startswith("_"):
            unit = unit_of(name).split(".")[0]
            if name.startswith("u_databuf.beat_data"):
                unit = "u_databuf.beat_data"
            places[unit].append((x, y))
    rows = []
    for unit, points in sorted(places.items()):
        if len(points) < 8:
            continue
        xs = sorted(x for x, _ in points)
        ys = sorted(y for _, y in points)
        rows.append((unit, len(points), f"{sum(xs) / len(xs):.1f}", f"{sum(ys) / len(ys):.1f}",
                     f"{xs[len(xs) // 10]:.0f}-{xs[9 * len(xs) // 10]:.0f}",
                     f"{ys[len(ys) // 10]:.0f}-{ys[9 * len(ys) // 10]:.0f}"))
    table("registers by unit, um (x and y span from the 10th to the 90th percentile)",
          rows, ["unit", "registers", "mean x", "mean y", "x span", "y span"])

    if image:
        bus_wires = [segment for net, (_, segments) in nets.items()
                     if groups[net] in ("data bus of u_port0", "data bus of u_port1", "data bus of u_port2", "data bus mux")
                     for segment in segments]
        low, high = (float(v) for v in os.environ.get("IMAGE_Y", "40 300").split())
        draw(image, components, masters, bus_wires, edges, (0.0, low, die[2], high), 2.0)


if __name__ == "__main__":
    main()
