# Global-route congestion by region and net class
import collections
import os
import re
import struct
import sys
import zlib

import odb

if len(sys.argv) not in (4, 5):
    sys.exit("usage: openroad -python congestion.py LAYOUT.def CONGESTION.rpt ROUTE.log [PICTURE.png]")
layout_file, report_file, log_file = sys.argv[1:4]
picture_file = sys.argv[4] if len(sys.argv) == 5 else None

# read the layout
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
db = odb.dbDatabase.create()
for lef in ("sg13g2_tech.lef", "sg13g2_stdcell.lef"):
    odb.read_lef(db, f"{platform}/{lef}")
for macro in ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"):
    odb.read_lef(db, f"{sram}/{macro}.lef")
block = odb.read_def(db.getTech(), layout_file).getBlock()
dbu = block.getDbUnitsPerMicron()
print(f"congestion: {layout_file}, {report_file}")


def box_um(box):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


macros = {inst.getName(): box_um(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()}
die = box_um(block.getDieArea())

# overflow lines of the route log: the first route's layers and each route's total
log = open(log_file).read()
layers = re.findall(r"^(Metal\d)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s*(\d+) /\s*(\d+)$", log, re.M)
# A route ends with GRT-9010 (edges over the adjusted capacity, with the tracks) or, where some
# edges have more wires than free tracks, GRT-9014 (those edges only). Every incremental route
# (GRT-0752) must end with one of them, or the final figure would be an earlier route's.
totals = []
for match in re.finditer(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks"
                         r"|GRT-9014\] (\d+) gcell edges have more wires than free tracks"
                         r"|GRT-0752\] Incremental routing", log):
    if match.group(1):
        totals.append((f"{match.group(1)} gcell edges over the adjusted capacity, {match.group(2)} tracks", match.start()))
    elif match.group(3):
        totals.append((f"{match.group(3)} gcell edges with more wires than free tracks", match.start()))
    else:
        totals.append((None, match.start()))
if not totals or totals[0][0] is None:
    sys.exit("congestion: FAIL no overflow total of the first route in " + log_file)
if totals[-1][0] is None:
    sys.exit("congestion: FAIL the last incremental route in " + log_file + " gives no overflow total")
routes = [text for text, _ in totals if text is not None]
print(f"congestion: first route {routes[0]}; final route {routes[-1]}")
for layer, resource, demand, usage, _, _, overflow in layers[:5]:
    if int(resource):
        print(f"congestion: first route {layer:6s} {int(overflow):5d} tracks over, {float(usage):5.1f}% used")

# gcells over capacity in the final route
entries = []
pattern = (r"violation type: (\w+) congestion\n\tsrcs: (.*)\n\tcomment: capacity:(\d+) usage:(\d+) "
           r"congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
for kind, sources, capacity, usage, over, x1, y1, x2, y2 in re.findall(pattern, open(report_file).read()):
    nets = [source[4:].replace("\\", "") for source in sources.split() if source.startswith("net:")]
    entries.append((kind, nets, int(over), float(x1), float(y1), float(x2), float(y2)))

# Regions, from the macros: the lane gap between the reorder block's two columns with the corridor
# mouths west of it, the west die edge (both from 100 um below the block, where the channel feeds
# them), the page buffers' west end and the strip east of them.
rob = [box for name, box in macros.items() if "u_rob" in name]
page = [box for name, box in macros.items() if "u_page" in name]
west_east = max(box[2] for box in rob if box[0] == min(b[0] for b in rob))
east_west = min(box[0] for box in rob if box[0] > west_east)
rob_bottom = min(box[1] for box in rob)
page_west = min(box[0] for box in page)
page_east = max(box[2] for box in page)
band_top = max(box[3] for box in page)
regions = [
    ("lane gap", (west_east - 100, rob_bottom - 100, east_west + 20, die[3])),
    ("west edge", (die[0], rob_bottom - 100, die[0] + 100, die[3])),
    ("page west end", (page_west - 150, die[1], page_west + 50, band_top + 100)),
    ("east strip", (page_east - 100, die[1], die[2], band_top + 100)),
]


def region_of(x, y):
    for name, (x1, y1, x2, y2) in regions:
        if x1 <= x < x2 and y1 <= y < y2:
            return name
    return "elsewhere"


# net classes, by the flow's names and the clock gates' enable pins
enables = set()
for inst in block.getInsts():
    if "lgcp" not in inst.getMaster().getName():
        continue
    net = inst.findITerm("GATE").getNet()
    while net is not None and net.getName() not in enables:
        enables.add(net.getName())
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers or not re.match(r"sg13g2_(buf|inv)_", drivers[0].getMaster().getName()):
            break
        net = drivers[0].findITerm("A").getNet()
enables = {name.replace("\\", "") for name in enables}


def net_class(name):
    if name.startswith("scan_enable_tree") or name == "scan_en":
        return "scan enable"
    if name in enables or "_enable_" in name:
        return "gate enable"
    if name.startswith("reset_tree"):
        return "reset tree"
    if "_copy_" in name or "_drive_" in name:
        return "gated clock"
    if name.startswith("clk"):
        return "clock tree"
    return "data"


classes = ["data", "clock tree", "gated clock", "gate enable", "scan enable", "reset tree"]
names = [name for name, _ in regions] + ["elsewhere"]

# overflow by region and direction
tracks = collections.Counter()
cells = collections.Counter()
carried = collections.defaultdict(collections.Counter)
for kind, nets, over, x1, y1, x2, y2 in entries:
    region = region_of(x1, y1)
    tracks[(region, kind)] += over
    cells[region] += 1
    for net_kind, count in collections.Counter(net_class(net) for net in nets).items():
        carried[region][net_kind] += min(over, count)
print(f"congestion: {'region':14s} {'gcells':>7s} {'horizontal':>11s} {'vertical':>9s} {'tracks':>7s}")
for region in names:
    horizontal, vertical = tracks[(region, "Horizontal")], tracks[(region, "Vertical")]
    print(f"congestion: {region:14s} {cells[region]:7d} {horizontal:11d} {vertical:9d} {horizontal + vertical:7d}")
print(f"congestion: {'total':14s} {len(entries):7d} {sum(v for (r, k), v in tracks.items() if k == 'Horizontal'):11d} "
      f"{sum(v for (r, k), v in tracks.items() if k == 'Vertical'):9d} {sum(tracks.values()):7d}")

# The tracks that a class could free: in each gcell, its nets or the overflow, whichever is less.
print("congestion: tracks over capacity that each class's nets could free, by region")
print("congestion: " + f"{'region':14s}" + "".join(f"{c:>12s}" for c in classes))
for region in names:
    print("congestion: " + f"{region:14s}" + "".join(f"{carried[region][c]:12d}" for c in classes))

# the nets that pass the most gcells over capacity in each region, flow-built ones first
passes = collections.defaultdict(collections.Counter)
for kind, nets, over, x1, y1, x2, y2 in entries:
    for net in nets:
        passes[region_of(x1, y1)][net] += 1
for region in names:
    ranked = sorted(passes[region].items(), key=lambda item: (net_class(item[0]) == "data", -item[1]))[:6]
    if ranked:
        print(f"congestion: {region} crossed by " + ", ".join(f"{net} ({net_class(net)}, {gcells})" for net, gcells in ranked))

# nets whose pins lie on two sides of an SRAM, by class
boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
count = collections.Counter()
across = collections.Counter()
for net in block.getNets():
    if net.isSpecial() or len(net.getITerms()) < 2:
        continue
    xs, ys = [], []
    for iterm in net.getITerms():
        box = iterm.getInst().getBBox()
        xs.append((box.xMin() + box.xMax()) // 2)
        ys.append((box.yMin() + box.yMax()) // 2)
    kind = net_class(net.getName().replace("\\", ""))
    count[kind] += 1
    if any(min(xs) < b.xMax() and max(xs) > b.xMin() and min(ys) < b.yMax() and max(ys) > b.yMin() for b in boxes):
        across[kind] += 1
print("congestion: nets with pins on two sides of an SRAM, by class")
for kind in classes:
    print(f"congestion: {kind:12s} {across[kind]:6d} of {count[kind]:6d}")

# Picture: macros in grey, the gcells over capacity from yellow (1 track) to dark red (8 or more).
if picture_file:
    scale = 2.0
    width, height = int((die[2] - die[0]) / scale) + 1, int((die[3] - die[1]) / scale) + 1
    pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]

    def fill(box, colour):
        x1, y1, x2, y2 = (int((value - origin) / scale) for value, origin in zip(box, (die[0], die[1]) * 2))
        for y in range(max(0, y1), min(height, y2 + 1)):
            row = pixels[height - 1 - y]
            for x in range(max(0, x1), min(width, x2 + 1)):
                row[3 * x:3 * x + 3] = colour

    for box in macros.values():
        fill(box, b"\xc8\xc8\xc8")
    for edge in ((die[0], die[1], die[2], die[1]), (die[0], die[3], die[2], die[3]),
                 (die[0], die[1], die[0], die[3]), (die[2], die[1], die[2], die[3])):
        fill(edge, b"\x40\x40\x40")
    for kind, nets, over, x1, y1, x2, y2 in sorted(entries, key=lambda entry: entry[2]):
        share = min(over, 8) / 8.0
        fill((x1, y1, x2, y2), bytes((int(255 - 115 * share), int(220 * (1 - share)), 0)))

    def chunk(name, body):
        return struct.pack(">I", len(body)) + name + body + struct.pack(">I", zlib.crc32(name + body))

    raw = b"".join(b"\0" + bytes(row) for row in pixels)
    with open(picture_file, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    print(f"congestion: wrote {picture_file}")
