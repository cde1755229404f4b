#!/usr/bin/env python3
"""Figures of a top layout run for the floorplan trial table.

usage: layout_figures.py LEVEL_DIR [NAME]

LEVEL_DIR is a level's make build folder (build/helenium). Reads its stage
logs, stage reports, placed DEF and clock report, and prints one line of
name=value pairs. A figure whose source is missing fails the script.
"""
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"layout_figures: {message}")


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text(errors="replace")


def last(pattern, text, what):
    found = re.findall(pattern, text, re.M)
    if not found:
        fail(f"no {what}")
    return found[-1]


level = Path(sys.argv[1])
name = sys.argv[2] if len(sys.argv) > 2 else level.name
logs = level / "logs/asap7" / level.name / "base"
figures = {"run": name}

# global routing: overflow of the first routes and after the repair, wire
grt = read(logs / "5_1_grt.log")
first = grt[:grt.index("GRT-0018")] if "GRT-0018" in grt else fail("no global route wire in 5_1_grt.log")
figures["overflow_first"] = int(last(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)", first, "congestion total"))
after = grt[grt.index("GRT-0018"):]
if "GRT-9010" in after:
    figures["overflow_repaired"] = int(last(r"GRT-9010\] \d+ gcell edges exceed the adjusted capacity by (\d+) tracks", after, "overflow after repair"))
elif re.search(r"GRT-0752|Incremental", after):
    fail("no overflow line after the repair's incremental routing")
else:
    figures["overflow_repaired"] = figures["overflow_first"]
figures["grt_wire_mm"] = round(int(last(r"GRT-0018\] Total wirelength: (\d+) um", grt, "global route wire")) / 1000, 1)

# placed wire
dp = read(logs / "3_5_place_dp.log")
figures["placed_hpwl_mm"] = round(float(last(r"DPL-0022\] HPWL after\s+([\d.]+) u", dp, "placed HPWL")) / 1000, 1)

# routed wire, where the run was routed
route_log = logs / "5_2_route.log"
if route_log.is_file():
    route = route_log.read_text(errors="replace")
    total = re.findall(r"^Total wire length = ([\d.]+) um", route, re.M)
    if not total:
        fail("no routed wire length in 5_2_route.log")
    figures["routed_wire_mm"] = round(float(total[-1]) / 1000, 1)

# timing at global routing: worst setup at SS, worst hold at SS and FF
paths = read(level / "grt_reports/worst_paths.txt")
slacks = [float(v) for v in re.findall(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", paths, re.M)]
if not slacks:
    fail("no setup slack in worst_paths.txt")
figures["setup_ss_ps"] = min(slacks)
hold = read(level / "grt_reports/hold.txt")
for corner, label in (("slow", "hold_ss_ps"), ("fast", "hold_ff_ps")):
    block = re.search(rf"^{corner} Group.*?\n-+\n(.*?)(?=^\w+ Group|\Z)", hold, re.S | re.M)
    if not block:
        fail(f"no {corner} hold table")
    values = [float(v) for v in re.findall(r"^\S+\s+(-?[\d.]+)\s*$", block.group(1), re.M)]
    if not values:
        fail(f"empty {corner} hold table")
    figures[label] = min(values)

# placed cells, with and without taps and spares
def_text = read(level / "placed.def")
section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", def_text, re.S | re.M)
if not section:
    fail("no COMPONENTS in placed.def")
cells = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
if len(cells) != int(section.group(1)):
    fail("COMPONENTS count differs from its entries")
counts = {"macros": 0, "taps": 0, "spares": 0, "logic": 0}
for inst, master in cells:
    if master.startswith(("fakeregfile", "helenium_port")):
        counts["macros"] += 1
    elif master.startswith("TAPCELL"):
        counts["taps"] += 1
    elif inst.startswith("spare_"):
        counts["spares"] += 1
    else:
        counts["logic"] += 1
figures["placed_cells"] = counts["logic"] + counts["taps"] + counts["spares"]
figures["placed_cells_no_taps_spares"] = counts["logic"]
figures["taps"] = counts["taps"]
figures["spares"] = counts["spares"]

# clock targets that sign-off does not measure
clock = read(level / "clock_report.txt")
verdict = last(r"^clock report: (\S+)", clock, "clock report verdict")
figures["clock_report"] = verdict
spread = last(r"^partition tap spread, ps\s+([\d.]+)", clock, "tap spread")
latency = last(r"^block clk latency, ps\s+([\d.]+)", clock, "block latency")
figures["tap_spread_ps"] = float(spread)
figures["block_latency_ps"] = float(latency)

print(" ".join(f"{key}={value}" for key, value in figures.items()))
