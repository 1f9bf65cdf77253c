# Routed wires against the kit's layer figures

import collections
import re
import sys

import numpy
import odb


def fail(message):
    print(f"wire fit: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


if len(sys.argv) != 4:
    fail("usage: wire_rc_fit.py TECH_LEF DEF SPEF")
tech_lef, def_path, spef_path = sys.argv[1:]
for path in sys.argv[1:]:
    try:
        open(path).close()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

# kit figures from the technology LEF, in ohms and fF per um
database = odb.dbDatabase.create()
odb.read_lef(database, tech_lef)
tech = database.getTech()
units = tech.getDbUnitsPerMicron()
kit = {}
cut_resistance = {}
for layer in tech.getLayers():
    if layer.getType() == "ROUTING":
        width = layer.getWidth() / units
        kit[layer.getName()] = (layer.getResistance() / width,
                                1e3 * (layer.getCapacitance() * width + 2 * layer.getEdgeCapacitance()))
    elif layer.getType() == "CUT":
        cut_resistance[layer.getName()] = layer.getResistance()
print(f"wire fit: {len(kit)} routing and {len(cut_resistance)} cut layers from {tech_lef}")

# wire length on each layer and vias on each cut layer, for every routed net
lengths = collections.defaultdict(collections.Counter)
vias = collections.defaultdict(collections.Counter)
clocks = set()
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
with open(def_path) as handle:
    section = None
    net = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            units = float(words[3])
        if words[0] == "NETS":
            section = "nets"
            continue
        if section != "nets":
            continue
        if words[0] == "END" and words[1:2] == ["NETS"]:
            break
        if words[0] == "-":
            net = plain(words[1])
        if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
            clocks.add(net)
        if words[0] == "+" and words[1:2] == ["ROUTED"]:
            words = words[2:]
        elif words[0] == "NEW":
            words = words[1:]
        else:
            continue
        if not words or words[0] not in kit or "RECT" in words:
            continue
        last = None
        for x, y in point.findall(" ".join(words)):
            x = last[0] if x == "*" else float(x)
            y = last[1] if y == "*" else float(y)
            if last is not None:
                lengths[net][words[0]] += (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
        via = words[-1].rstrip(";")
        for cut in cut_resistance:
            if via.startswith(cut + "_") or via == cut:
                vias[net][cut] += 1
if not lengths:
    fail(f"no routed net in {def_path}")

# total capacitance and resistance of every net in the extraction
names = {}
capacitance = {}
resistance = {}
with open(spef_path) as handle:
    section = None
    scale = 1.0
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "*C_UNIT":
            scale = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
        elif words[0] == "*NAME_MAP":
            section = "map"
        elif words[0] == "*D_NET":
            net = plain(names.get(words[1], words[1]))
            capacitance[net] = float(words[2]) * scale
            resistance[net] = 0.0
            section = None
        elif words[0] == "*RES":
            section = "res"
        elif words[0].startswith("*") and section == "map" and len(words) == 2:
            names[words[0]] = words[1]
        elif words[0].startswith("*"):
            section = None
        elif section == "res":
            if len(words) != 4:
                fail(f"unread resistor line in {spef_path}: {line.strip()}")
            resistance[net] += float(words[3])
if not capacitance:
    fail(f"no net in {spef_path}")

nets = [net for net in lengths if net in capacitance and sum(lengths[net].values()) > 0]
missing = [net for net in lengths if net not in capacitance]
if missing:
    fail(f"{len(missing)} routed nets have no parasitics, for example {missing[0]}")
layers = [layer for layer in kit if any(lengths[net][layer] for net in nets)]
cuts = [cut for cut in cut_resistance if any(vias[net][cut] for net in nets)]
print(f"wire fit: {len(nets)} routed nets, {len(clocks)} of them clock nets, on {' '.join(layers)}")

# per-layer figures by least squares over the nets
length = numpy.array([[lengths[net][layer] for layer in layers] for net in nets])
count = numpy.array([[vias[net][cut] for cut in cuts] for net in nets])
capacitance_fit = numpy.linalg.lstsq(length, numpy.array([capacitance[net] for net in nets]), rcond=None)[0]
resistance_fit = numpy.linalg.lstsq(numpy.hstack([length, count]),
                                    numpy.array([resistance[net] for net in nets]), rcond=None)[0]
print(f"{'layer':10} {'length mm':>10} {'kit ohm/um':>11} {'fit ohm/um':>11} {'kit fF/um':>10} {'fit fF/um':>10}")
for index, layer in enumerate(layers):
    print(f"{layer:10} {length[:, index].sum() / 1e3:10.1f} {kit[layer][0]:11.4f} {resistance_fit[index]:11.4f} "
          f"{kit[layer][1]:10.4f} {capacitance_fit[index]:10.4f}")
for index, cut in enumerate(cuts):
    print(f"{cut:10} {int(count[:, index].sum()):10d} vias, kit {cut_resistance[cut]:.1f} ohm, fit "
          f"{resistance_fit[len(layers) + index]:.1f} ohm")

# the scale factors of the estimates
weights = length.sum(axis=0)
resistance_scale = sum(weights[index] * resistance_fit[index] / kit[layer][0]
                       for index, layer in enumerate(layers)) / weights.sum()
print(f"wire fit: resistance, fit over kit, length-weighted over the layers: {resistance_scale:.3f}")
for kind, group in (("signal", [net for net in nets if net not in clocks]), ("clock", [net for net in nets if net in clocks])):
    if not group:
        fail(f"no {kind} nets")
    extracted = sum(capacitance[net] for net in group)
    estimated = sum(lengths[net][layer] * kit[layer][1] for net in group for layer in layers)
    wire = sum(sum(lengths[net].values()) for net in group)
    print(f"wire fit: {kind} capacitance, {len(group)} nets, {wire / 1e3:.0f} mm: extracted {extracted / 1e3:.2f} pF, "
          f"kit {estimated / 1e3:.2f} pF, extracted over kit {extracted / estimated:.3f}")
