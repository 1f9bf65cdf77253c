#!/usr/bin/env python3
"""Asolo-PTB global-route overflow by floorplan region"""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: congestion_regions.py LAYOUT.def congestion.rpt")
layout_file, report_file = sys.argv[1:]

# Read the macros and the die from the DEF
with open(layout_file) as handle:
    layout = handle.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", layout, re.M).group(1))
die = [int(value) / units for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", layout, re.M).groups()]
macros = []
for match in re.finditer(r"^\s*- (\S+) (RM_\S+) \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \) (\S+)", layout, re.M):
    name, master, x, y, orient = match.groups()
    macros.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
if not macros:
    sys.exit(f"congestion regions: no macro found in {layout_file}")

# Take the macro sizes from their names' kit figures
sizes = {"RM_IHPSG13_2P_256x32_c2_bm_bist": (702.83, 136.97), "RM_IHPSG13_1P_256x64_c2_bm_bist": (784.48, 118.78)}
boxes = []
for name, master, x, y, orient in macros:
    if master not in sizes:
        sys.exit(f"congestion regions: no size for {master}")
    width, height = sizes[master]
    boxes.append((name, master, x, y, x + width, y + height))

# Name the regions from the macros: lane gaps and corridors by tile row, the channel, the south band
# and the spine
rows = {}
for name, master, x1, y1, x2, y2 in boxes:
    lane = re.search(r"g_lane\[(\d+)\]", name)
    if lane:
        rows.setdefault(int(lane.group(1)) // 2, []).append((int(lane.group(1)) % 2, x1, y1, x2, y2))
regions = []
reorder_east = max(box[4] for box in boxes if "g_lane" in box[0])
reorder_bottom = min(box[3] for box in boxes if "g_lane" in box[0])
band_top = max(box[5] for box in boxes if "g_lane" not in box[0])
for row, items in sorted(rows.items()):
    west = max(item[3] for item in items if item[0] == 0)
    east = min(item[1] for item in items if item[0] == 1)
    bottom = min(item[2] for item in items)
    top = max(item[4] for item in items)
    regions.append((f"tile row {row} lane gap", west, bottom, east, top + 12.0))
    corridor_low = min(item[4] for item in items if item[4] < (bottom + top) / 2)
    corridor_high = max(item[2] for item in items if item[2] > (bottom + top) / 2)
    regions.append((f"tile row {row} corridor", die[0], corridor_low, reorder_east, corridor_high))
    regions.append((f"tile row {row} mouth", reorder_east, corridor_low, reorder_east + 100.0, corridor_high))
regions.append(("channel", die[0], band_top, die[2], reorder_bottom))
regions.append(("south band", die[0], die[1], die[2], band_top))
regions.append(("spine", reorder_east, reorder_bottom, die[2], die[3]))
regions.append(("reorder block, rest", die[0], reorder_bottom, reorder_east, die[3]))
regions.append(("die edge", die[0] - 1.0, die[1] - 1.0, die[2] + 1.0, die[3] + 1.0))

# Sum each congestion marker's excess tracks into the first region that holds its centre
with open(report_file) as handle:
    report = handle.read()
markers = re.findall(r"violation type: (\w+) congestion.*?congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report, re.S)
if report.count("violation type:") != len(markers):
    sys.exit(f"congestion regions: {report.count('violation type:') - len(markers)} markers of {report_file} not understood")
totals = {region[0]: [0, 0, 0] for region in regions}
for direction, excess, x1, y1, x2, y2 in markers:
    x = (float(x1) + float(x2)) / 2
    y = (float(y1) + float(y2)) / 2
    for name, rx1, ry1, rx2, ry2 in regions:
        if rx1 <= x < rx2 and ry1 <= y < ry2:
            totals[name][0] += 1
            totals[name][1 if direction == "Horizontal" else 2] += int(excess)
            break
    else:
        sys.exit(f"congestion regions: marker at {x:.1f} {y:.1f} lies in no region")

print(f"congestion regions: {len(markers)} overflowed gcell edges in {report_file}")
print(f"{'region':24s} {'edges':>6s} {'horizontal':>11s} {'vertical':>9s}")
for name, *_ in regions:
    edges, horizontal, vertical = totals[name]
    print(f"{name:24s} {edges:6d} {horizontal:11d} {vertical:9d}")
