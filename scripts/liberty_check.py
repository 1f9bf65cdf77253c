#!/usr/bin/env python3
# Hand-off timing model check
import argparse
import bisect
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict

CORNERS = ["slow", "typ", "fast"]
PORTS = "rec_* tbl_* reg_* scan_in* scan_out*"
ERROR = re.compile(r"\[ERROR|^Error|Segmentation|Signal \d+ received|Traceback")
SLEW_VARIABLES = {"input_net_transition", "related_pin_transition", "constrained_pin_transition"}
LOAD_VARIABLES = {"total_output_net_capacitance"}

parser = argparse.ArgumentParser(description="Compares each corner's timing model with flat timing of the block")
parser.add_argument("--timer", required=True, help="command that runs a timing script, the script's path appended")
parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
parser.add_argument("--design", required=True)
parser.add_argument("--work", required=True, help="folder for the session logs and tables")
parser.add_argument("--tolerance", type=float, default=0.010, help="largest difference, in ns")
parser.add_argument("--threads", default="4")
parser.add_argument("--time-limit", type=int, default=1800, help="seconds for one session")
parser.add_argument("--corners", nargs="+", default=CORNERS)
options = parser.parse_args()
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "liberty_check.tcl")


def fail(message):
    print(f"liberty check: FAIL {message}")
    print("liberty check: FAILED")
    sys.exit(1)


# read Liberty groups and attributes
TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|"((?:[^"\\]|\\.)*)"|([A-Za-z0-9_.+\-!\[\]\']+)|([(){}:;,]))', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    at = 0
    while at < len(text):
        match = TOKEN.match(text, at)
        if not match:
            if text[at:].strip() == "":
                break
            fail(f"{path}: cannot read near '{text[at:at + 40].strip()}'")
        at = match.end()
        if match.group(1) is not None:
            tokens.append(("string", match.group(1)))
        elif match.group(2) is not None:
            tokens.append(("word", match.group(2)))
        elif match.group(3) is not None:
            tokens.append((match.group(3), match.group(3)))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path} ends inside a group")
        kind, value = tokens[position]
        if expected and kind != expected:
            fail(f"{path}: '{expected}' expected, '{value}' found")
        position += 1
        return kind, value

    def body(group):
        while True:
            kind, name = take()
            if kind == "}":
                return
            if kind not in ("word", "string"):
                fail(f"{path}: unexpected '{name}'")
            kind, _ = take()
            if kind == ":":
                _, value = take()
                group.attributes[name] = value
                if tokens[position][0] == ";":
                    take(";")
                continue
            if kind != "(":
                fail(f"{path}: unexpected token after '{name}'")
            arguments = []
            while True:
                kind, value = take()
                if kind == ")":
                    break
                if kind != ",":
                    arguments.append(value)
            if position < len(tokens) and tokens[position][0] == "{":
                take("{")
                child = Group(name, arguments)
                body(child)
                group.groups.append(child)
            else:
                group.attributes.setdefault(name, arguments)
                if position < len(tokens) and tokens[position][0] == ";":
                    take(";")

    _, kind = take("word")
    take("(")
    arguments = []
    while (token := take())[0] != ")":
        arguments.append(token[1])
    take("{")
    library = Group(kind, arguments)
    body(library)
    return library


def numbers(values):
    return [[float(word) for word in row.replace(",", " ").split()] for row in values]


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, templates, slew, load):
    template = table.arguments[0] if table.arguments else "scalar"
    rows = numbers(table.attributes["values"])
    if template == "scalar":
        return rows[0][0]
    variables = templates[template]
    axes = []
    for number in (1, 2):
        if f"variable_{number}" not in variables:
            break
        name = variables[f"variable_{number}"]
        axis = table.attributes.get(f"index_{number}") or variables[f"index_{number}"]
        axis = numbers(axis)[0]
        if name in SLEW_VARIABLES:
            point = slew
        elif name in LOAD_VARIABLES:
            point = load
        else:
            fail(f"table {template} varies with {name}, which this check does not set")
        axes.append((axis, point))
    if len(axes) == 1:
        low, high, fraction = interpolate(*axes[0])
        row = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return row[low] + fraction * (row[high] - row[low])
    low_1, high_1, fraction_1 = interpolate(*axes[0])
    low_2, high_2, fraction_2 = interpolate(*axes[1])
    near = rows[low_1][low_2] + fraction_2 * (rows[low_1][high_2] - rows[low_1][low_2])
    far = rows[high_1][low_2] + fraction_2 * (rows[high_1][high_2] - rows[high_1][low_2])
    return near + fraction_1 * (far - near)


def model_arcs(library, loads):
    templates = {}
    for template in library.find("lu_table_template"):
        templates[template.arguments[0]] = template.attributes
    units = (library.attributes.get("time_unit"), library.attributes.get("capacitive_load_unit"))
    if units != ("1ns", ["1", "pf"]) and units != ("1ns", ["1", "pF"]):
        fail(f"the model's units are {units}, not 1ns and 1pF")
    cells = library.find("cell")
    if len(cells) != 1:
        fail(f"the model holds {len(cells)} cells, not one")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.find("pin"))
    # A timer reads every rising_edge group, the sdf_cond ones too, and loads an output with its
    # own pin capacitance besides the external load.
    arcs = {}
    delays = defaultdict(list)
    for pin in pins:
        port = pin.arguments[0]
        for timing in pin.find("timing"):
            clock = timing.attributes.get("related_pin")
            kind = timing.attributes.get("timing_type")
            if kind == "rising_edge":
                for edge in ("rise", "fall"):
                    tables = timing.find(f"cell_{edge}")
                    if not tables:
                        continue
                    if port not in loads:
                        fail(f"the constraints set no load on {port}")
                    own = pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance"))
                    if own is None:
                        fail(f"the model gives no capacitance for {port}")
                    delays[(port, clock, edge)].append(lookup(tables[0], templates, 0.0, loads[port] + float(own)))
            elif kind in ("setup_rising", "hold_rising"):
                for edge in ("rise", "fall"):
                    tables = timing.find(f"{edge}_constraint")
                    if tables:
                        arcs[(port, clock, kind.split("_")[0], edge)] = lookup(tables[0], templates, 0.0, 0.0)
            elif kind not in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path",
                              "combinational", None):
                arcs[(port, clock, kind, "any")] = None
    for (port, clock, edge), values in delays.items():
        arcs[(port, clock, "clock_to_output_late", edge)] = max(values)
        arcs[(port, clock, "clock_to_output_early", edge)] = min(values)
    return arcs


def group_of(port, kind):
    prefix = re.match(r"[a-z]+", port).group(0)
    return f"{prefix} {'outputs' if kind.startswith('clock_to_output') else 'inputs'}"


# strip drivers and input delays from one corner's delivered constraints
def bare_constraints(sdc_path, bare_sdc):
    loads = {}
    with open(sdc_path) as source, open(bare_sdc, "w") as target:
        statement = ""
        for line in source:
            statement += line
            if line.rstrip().endswith("\\"):
                continue
            words = statement.split()
            if words and words[0] in ("set_input_delay", "set_driving_cell", "set_input_transition"):
                statement = ""
                continue
            # The timing model holds no exceptions, so the bounds that start at ports go too. The
            # chip's constraints carry them, as they carry the crossing's clock-to-clock bounds.
            if words and words[0] == "set_max_delay" and re.search(r"-from \[(list \[)?get_ports", statement):
                statement = ""
                continue
            if words and words[0] == "set_load":
                match = re.match(r"set_load (?:-pin_load )?([0-9.eE+-]+) \[get_ports (?:\{([^}]+)\}|(\S+))\]$",
                                 statement.strip())
                if not match:
                    fail(f"cannot read '{statement.strip()}' in {sdc_path}")
                loads[match.group(2) or match.group(3)] = float(match.group(1))
            target.write(statement)
            statement = ""
    if not loads:
        fail(f"{sdc_path} sets no output load")
    print(f"liberty check: {sdc_path} without drivers, input delays and port bounds, {len(loads)} output loads "
          f"from {min(loads.values()) * 1000:.1f} to {max(loads.values()) * 1000:.1f} fF")
    return loads


netlist = os.path.join(options.handoff, f"{options.design}.v")
if not os.path.isfile(netlist):
    fail(f"{netlist} is missing")
os.makedirs(options.work, exist_ok=True)

problems = 0
for corner in options.corners:
    model_path = os.path.join(options.handoff, f"{options.design}_{corner}.lib")
    spef = os.path.join(options.handoff, f"{options.design}_{corner}.spef")
    sdc_path = os.path.join(options.handoff, f"{options.design}_func_{corner}.sdc")
    libs = os.environ.get(f"{corner.upper()}_LIB_FILES", "")
    for path in [model_path, spef, sdc_path] + libs.split():
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if not libs:
        fail(f"{corner.upper()}_LIB_FILES is not set")
    bare_sdc = os.path.join(options.work, f"{options.design}_func_{corner}_bare.sdc")
    loads = bare_constraints(sdc_path, bare_sdc)

    # time the block flat at this corner
    table = os.path.join(options.work, f"flat_{corner}.tsv")
    log_path = os.path.join(options.work, f"flat_{corner}.log")
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ, CHECK_DESIGN=options.design, CHECK_NETLIST=netlist, CHECK_SPEF=spef,
                       CHECK_SDC=bare_sdc, CHECK_LIBS=libs, CHECK_TABLE=table, CHECK_PORTS=PORTS,
                       CHECK_THREADS=options.threads)
    print(f"liberty check: flat timing at {corner}, log {log_path}", flush=True)
    start = time.time()
    try:
        with open(log_path, "w") as log:
            run = subprocess.run(shlex.split(options.timer) + [script], env=environment, stdout=log,
                                 stderr=subprocess.STDOUT, timeout=options.time_limit)
    except subprocess.TimeoutExpired:
        fail(f"flat timing at {corner} did not finish in {options.time_limit} s")
    except OSError as error:
        fail(f"cannot run the timer: {error.strerror}")
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    errors = [line for line in lines if ERROR.search(line)]
    if run.returncode != 0 or errors or f"liberty check: wrote {table}" not in lines:
        print("\n".join(errors[:5] or lines[-5:]))
        fail(f"flat timing at {corner} ended with status {run.returncode}")
    flat = {}
    with open(table) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{table}: cannot read '{line.strip()}'")
            flat[tuple(fields[:4])] = float(fields[4])
    print(f"liberty check: {len(flat)} flat arcs at {corner} in {time.time() - start:.0f} s")

    # read the model's arcs
    model = model_arcs(read_liberty(model_path), loads)
    in_groups = {key: value for key, value in model.items() if re.match(r"(rec|tbl|reg|scan)_", key[0])
                 and key[0] not in ("reg_clk", "scan_en")}
    print(f"liberty check: {len(model)} arcs in {model_path}, {len(in_groups)} of the port groups")
    for key in sorted(set(in_groups) - set(flat)):
        print(f"liberty check: FAIL {corner} model arc {' '.join(key)} has no flat path")
        problems += 1
    for key in sorted(set(flat) - set(in_groups)):
        print(f"liberty check: FAIL {corner} flat arc {' '.join(key)} is not in the model")
        problems += 1

    # find the worst difference of each port group
    worst = {}
    for key in sorted(set(flat) & set(in_groups)):
        port, clock, kind, edge = key
        difference = in_groups[key] - flat[key]
        label = (group_of(port, kind), kind, clock)
        if label not in worst or abs(difference) > abs(worst[label][0]):
            worst[label] = (difference, port, edge, flat[key], in_groups[key])
        if abs(difference) > options.tolerance:
            problems += 1
    counts = defaultdict(int)
    for key in set(flat) & set(in_groups):
        counts[(group_of(key[0], key[2]), key[2], key[1])] += 1

    for label in sorted(worst):
        difference, port, edge, flat_value, model_value = worst[label]
        verdict = "ok" if abs(difference) <= options.tolerance else "OFF"
        print(f"liberty check: {corner} {label[0]:13s} {label[1]:22s} {label[2]:7s} {counts[label]:4d} arcs, "
              f"worst {port} {edge}: flat {flat_value:.4f}, model {model_value:.4f}, "
              f"{difference * 1000:+.1f} ps {verdict}")

if problems:
    print(f"liberty check: FAIL {problems} arcs missing or off by more than {options.tolerance * 1000:.0f} ps")
    print("liberty check: FAILED")
    sys.exit(1)
print(f"liberty check: PASS every arc of every port group within {options.tolerance * 1000:.0f} ps of flat timing")
