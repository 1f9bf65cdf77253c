#!/usr/bin/env python3
# Spare cell check
import os
import re
import sys

import numpy as np

REACH_UM = 100.0
SHARE_LEAST = 0.02
POINT_STEP_UM = 2.0
UNITS = ["u_filter", "u_table_writer", "u_record_in", "u_reg_port"]
KINDS = {
    "nand2": r"sg13g2_nand2_\d",
    "nor2": r"sg13g2_nor2_\d",
    "and_or": r"sg13g2_a21o_\d",
    "or_and": r"sg13g2_o21ai_\d",
    "inv": r"sg13g2_inv_\d+",
    "buf": r"sg13g2_buf_\d+",
    "mux2": r"sg13g2_mux2_\d",
    "xor2": r"sg13g2_xor2_\d",
    "tie_high": r"sg13g2_tiehi",
    "tie_low": r"sg13g2_tielo",
    "flop": r"sg13g2_sdfrbpq_\d",
}
NOT_CELLS = re.compile(r"sg13g2_(fill|decap)")


# keep the kinds that the flow's settings place, the last spare_cells list given winning
def placed_kinds(paths):
    found = None
    for path in paths:
        with open(path) as handle:
            for match in re.finditer(r"^set spare_cells \{([^}]*)\}", handle.read(), re.M):
                found = match.group(1).split()[0::2]
    if found is None:
        sys.exit(f"spare check: FAIL no spare_cells list in {' '.join(paths)}")
    unknown = [kind for kind in found if kind not in KINDS]
    if unknown:
        sys.exit(f"spare check: FAIL settings name spare kinds the check does not know: {' '.join(unknown)}")
    return found

arguments = sys.argv[1:]
settings_files = []
if arguments[:1] == ["--settings"]:
    settings_files = arguments[1].split()
    arguments = arguments[2:]
if not arguments:
    sys.exit("usage: spare_check.py [--settings \"FLOW_SETTINGS ...\"] LAYOUT.def [LEF ...]")
def_file = arguments[0]
lef_files = arguments[1:] or [
    os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
]


def fail(message):
    print(f"spare check: FAIL {message}")
    print("spare check: FAILED")
    sys.exit(1)


# cell sizes and output pins from the LEF
sizes = {}
outputs = {}
for lef in lef_files:
    macro = None
    pin = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
print(f"spare check: {len(sizes)} cells in {len(lef_files)} LEF files")

# rows, hard placement blockages, components and the spares' nets from the DEF
print(f"spare check: reading {def_file}")
scale = 1000.0
rows = []
blockages = []
components = {}
spare_pins = {}
spare_nets = set()
section = None
with open(def_file) as handle:
    text = handle.read()
for statement in text.split(";"):
    words = statement.split()
    while len(words) >= 2 and words[0] == "END":
        section = None
        words = words[2:]
    if not words:
        continue
    head = words[0]
    if head in ("COMPONENTS", "NETS", "BLOCKAGES", "PINS", "SPECIALNETS", "VIAS"):
        section = head
        continue
    if head == "UNITS":
        scale = float(words[3])
    elif head == "ROW":
        site, x, y = words[2], float(words[3]), float(words[4])
        count = int(words[7])
        step = float(words[11])
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    elif section == "BLOCKAGES" and "PLACEMENT" in words and "+ SOFT" not in statement and "PARTIAL" not in words:
        numbers = [float(word) for word in re.findall(r"-?\d+\.?\d*", statement.split("RECT", 1)[1])]
        blockages.append([value / scale for value in numbers[:4]])
    elif section == "COMPONENTS" and head == "-":
        name, master = words[1], words[2]
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            fail(f"component {name} is not placed")
        components[name] = (master, float(match.group(2)) / scale, float(match.group(3)) / scale)
    elif section == "NETS" and head == "-":
        body = statement.split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        for inst, pin in pins:
            if inst.startswith("spare_"):
                spare_pins[(inst, pin)] = (words[1], len(pins))
        if words[1].startswith("spare_"):
            spare_nets.add(words[1])
if not rows:
    fail("the DEF has no rows")
row_height = min(size[1] for name, size in sizes.items() if name.startswith("sg13g2_inv"))


def centre(name):
    master, x, y = components[name]
    width, height = sizes[master]
    return x + width / 2, y + height / 2


if settings_files:
    KINDS = {kind: KINDS[kind] for kind in placed_kinds(settings_files)}
    print(f"spare check: kinds from {' '.join(settings_files)}: {' '.join(KINDS)}")

# share of the cell area
cell_area = 0.0
spare_area = 0.0
spares = {kind: [] for kind in KINDS}
for name, (master, x, y) in components.items():
    if master not in sizes:
        continue
    if NOT_CELLS.match(master) or not master.startswith("sg13g2_"):
        continue
    area = sizes[master][0] * sizes[master][1]
    cell_area += area
    if not name.startswith("spare_"):
        continue
    spare_area += area
    for kind, pattern in KINDS.items():
        if re.fullmatch(pattern, master) and name.endswith("_" + kind):
            spares[kind].append(name)
share = spare_area / cell_area if cell_area else 0.0
print(f"spare check: spares {spare_area:.0f} um2 of {cell_area:.0f} um2 of cells, {100 * share:.2f}%")

problems = []
if share < SHARE_LEAST:
    problems.append(f"spares take {100 * share:.2f}% of the cell area, less than {100 * SHARE_LEAST:.0f}%")

# A net named like an instance breaks the netlist that simulation reads.
for net in sorted(spare_nets & set(components)):
    problems.append(f"net {net} has the name of an instance")

# every input of a spare is tied or in a chain, and no gate output has a load
for kind, names in spares.items():
    if not names:
        problems.append(f"no spare of kind {kind}")
    for name in names:
        master = components[name][0]
        for pin in outputs.get(master, ()):
            net = spare_pins.get((name, pin))
            if kind != "flop" and net and net[1] > 1:
                problems.append(f"{name} drives {net[0]}, so it is not free")
        if kind == "flop":
            for pin in ("D", "RESET_B", "CLK", "SCD", "SCE"):
                if (name, pin) not in spare_pins:
                    problems.append(f"{name}/{pin} is open")
        elif kind not in ("tie_high", "tie_low"):
            tied = [pin for (inst, pin), net in spare_pins.items() if inst == name and "_tied_" in net[0]]
            if not tied:
                problems.append(f"{name} has no tied input")

# points along the middle of every row, less the hard blockages
xs = []
ys = []
for x1, y, x2 in rows:
    middle = y + row_height / 2
    pieces = [(x1, x2)]
    for bx1, by1, bx2, by2 in blockages:
        if by2 <= y or by1 >= y + row_height:
            continue
        pieces = [part for px1, px2 in pieces for part in
                  ([(px1, px2)] if bx2 <= px1 or bx1 >= px2 else
                   [p for p in ((px1, bx1), (bx2, px2)) if p[1] > p[0]])]
    for px1, px2 in pieces:
        along = np.append(np.arange(px1, px2, POINT_STEP_UM), px2)
        xs.append(along)
        ys.append(np.full(along.shape, middle))
points_x = np.concatenate(xs)
points_y = np.concatenate(ys)
print(f"spare check: {len(rows)} rows, {len(blockages)} hard blockages, {len(points_x)} row points")


def worst_distance(from_x, from_y, names):
    if not names:
        return float("inf"), (0.0, 0.0)
    spots = np.array([centre(name) for name in names])
    worst = 0.0
    where = (0.0, 0.0)
    for first in range(0, len(from_x), 20000):
        px = from_x[first:first + 20000, None]
        py = from_y[first:first + 20000, None]
        nearest = np.sqrt((px - spots[None, :, 0]) ** 2 + (py - spots[None, :, 1]) ** 2).min(axis=1)
        index = int(nearest.argmax())
        if nearest[index] > worst:
            worst = float(nearest[index])
            where = (float(from_x[first + index]), float(from_y[first + index]))
    return worst, where


# reach of each kind from every row point
print(f"spare check: {'kind':8} {'count':>5} {'worst um':>9}  at")
for kind, names in spares.items():
    worst, (x, y) = worst_distance(points_x, points_y, names)
    print(f"spare check: {kind:8} {len(names):5d} {worst:9.1f}  {x:.1f} {y:.1f}")
    if worst > REACH_UM:
        problems.append(f"row point {x:.1f} {y:.1f} is {worst:.1f} um from the nearest {kind}")

# reach from the registers of the units that a metal change will touch
for unit in UNITS:
    registers = [name for name, (master, x, y) in components.items()
                 if name.replace("\\", "").startswith(unit + ".") and master.startswith("sg13g2_sdf")]
    if not registers:
        problems.append(f"no registers of {unit}")
        continue
    spots = np.array([centre(name) for name in registers])
    worst = max(worst_distance(spots[:, 0], spots[:, 1], names)[0] for names in spares.values())
    middle_x, middle_y = spots.mean(axis=0)
    near = sum(1 for name in spares["flop"] if np.hypot(*(np.array(centre(name)) - (middle_x, middle_y))) <= 2 * REACH_UM)
    print(f"spare check: {unit:15} {len(registers):4d} registers, every kind within {worst:.1f} um, "
          f"{near} clusters within {2 * REACH_UM:.0f} um of their centre")
    if worst > REACH_UM:
        problems.append(f"a register of {unit} is {worst:.1f} um from a spare")

for problem in problems[:20]:
    print(f"spare check: FAIL {problem}")
print(f"spare check: {'FAILED, ' + str(len(problems)) + ' problems' if problems else 'all checks passed'}")
sys.exit(1 if problems else 0)
