#!/usr/bin/env python3
"""Asolo-PTB stepping B change points"""

import re
import sys

# Registers of stepping A that the changes read, by their names in the layout
FILTER_SOURCES = r"u_filter\.(match_q\[|keep_q\[|default_keep_q\$)"
FILTER_DEFAULT = r"u_filter\.default_keep_q\$"
ERROR_FLAGS = (r"u_filter\.row_data\[22\]", r"u_filter\.row_data\[23\]")
ADDRESS = r"u_reg_port\.access_addr\[(\d+)\]"
STATE = r"u_reg_port\.core_state\[(\d+)\]"
WRITE = r"u_reg_port\.access_we\$"
WDATA_BIT = r"u_reg_port\.access_wdata\[2\]"
STALL = r"u_record_in\.stall_full\$"
READ_BIT = r"u_reg_port\.core_rdata_q\[2\]"
RESET_TWIN = r"u_reg_port\.ctrl_enable\$"
STATUS_ADDRESS = 0x002
STATE_ACCESS = 1


def fail(message):
    sys.exit(f"stepping B points: {message}")


def read_cells(liberty):
    """Direction and function of every pin of every cell."""
    text = open(liberty).read()
    cells = {}
    for found in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        following = text.find("\n  cell (", found.end())
        body = text[found.end():following if following > 0 else len(text)]
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            head = body[pin.end():pin.end() + 3000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', head)
            function = re.search(r'function\s*:\s*"([^"]+)"', head)
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        cells[found.group(1)] = pins
    return cells


def read_def(path):
    """Instances with their masters, and nets with their pins."""
    text = open(path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    masters = {found.group(1): found.group(2)
               for found in re.finditer(r"^\s*- (\S+) (\S+) ", components, re.M)}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    nets = {}
    for found in re.finditer(r"^\s*- (\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", section, re.M):
        nets[found.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2))
    return masters, nets


class Netlist:
    def __init__(self, cells, masters, nets):
        self.cells = cells
        self.masters = masters
        self.nets = nets
        self.pin_net = {}
        self.loads = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net
                # The scan path is idle in functional mode, which the change is about.
                if inst != "PIN" and pin in self.inputs(inst) and pin not in ("SCD", "SCE"):
                    self.loads.setdefault(net, []).append((inst, pin))

    def pins(self, inst, direction):
        return [pin for pin, (kind, _) in self.cells.get(self.masters[inst], {}).items() if kind == direction]

    def inputs(self, inst):
        return self.pins(inst, "input")

    def outputs(self, inst):
        return self.pins(inst, "output")

    def combinational(self, inst):
        master = self.masters[inst]
        pins = self.cells.get(master)
        if not pins or master.startswith("RM_"):
            return False
        return all(function for kind, function in pins.values() if kind == "output") and \
            not re.match(r"sg13g2_(s?df|dl|.*lgcp|tie)", master)

    def registers(self, pattern):
        return sorted(inst for inst in self.masters if re.match(pattern, inst.replace("\\", "")))

    def register_net(self, pattern, pin="Q"):
        found = self.registers(pattern)
        if len(found) != 1:
            fail(f"{len(found)} registers match {pattern}")
        net = self.pin_net.get((found[0], pin))
        if net is None:
            fail(f"{found[0]}/{pin} has no net")
        return found[0], net

    def cone(self, sources):
        """Gates whose inputs all come from the source nets, and the nets they drive."""
        inside = set(sources)
        gates = set()
        grown = True
        while grown:
            grown = False
            for net in list(inside):
                for inst, _ in self.loads.get(net, []):
                    if inst in gates or not self.combinational(inst):
                        continue
                    if all(self.pin_net.get((inst, pin)) in inside for pin in self.inputs(inst)):
                        gates.add(inst)
                        inside.update(self.pin_net[(inst, pin)] for pin in self.outputs(inst))
                        grown = True
        return gates, inside

    def evaluate(self, sources, gates):
        """Truth table of every net of the cone, bit k of a value being input vector k."""
        count = len(sources)
        full = (1 << (1 << count)) - 1
        values = {}
        for index, net in enumerate(sources):
            block = 1 << index
            pattern = ((1 << block) - 1) << block
            value = 0
            for repeat in range((1 << count) // (2 * block)):
                value |= pattern << (repeat * 2 * block)
            values[net] = value
        pending = set(gates)
        while pending:
            ready = [inst for inst in pending if all(self.pin_net.get((inst, pin)) in values for pin in self.inputs(inst))]
            if not ready:
                fail("a gate of a cone has an input outside it")
            for inst in ready:
                names = {pin: values[self.pin_net[(inst, pin)]] for pin in self.inputs(inst)}
                for pin in self.outputs(inst):
                    function = self.cells[self.masters[inst]][pin][1]
                    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                    values[self.pin_net[(inst, pin)]] = eval(expression, {}, names) & full
                pending.discard(inst)
        return values, full

    def net_of_function(self, sources, target):
        gates, _ = self.cone(sources)
        values, full = self.evaluate(sources, gates)
        found = sorted(net for net, value in values.items() if value == target and net not in sources)
        return found, values, full


def truth(count, rule):
    """Truth table of rule(bits) over count inputs, in the layout of Netlist.evaluate."""
    value = 0
    for vector in range(1 << count):
        if rule([(vector >> index) & 1 for index in range(count)]):
            value |= 1 << vector
    return value


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: stepping_b_points.py FINAL.def LIBERTY OUT.tcl")
    def_path, liberty, out_path = sys.argv[1:]
    netlist = Netlist(read_cells(liberty), *read_def(def_path))
    lines = ["# Change points of stepping B in stepping A's final layout",
             f"# Generated by flow/stepping_b_points.py from {def_path}; do not edit."]

    # filter pass decision: the gate where the cone of the decision meets other logic
    sources = [netlist.pin_net[(inst, "Q")] for inst in netlist.registers(FILTER_SOURCES)]
    if len(sources) != 17:
        fail(f"{len(sources)} filter registers, not 17")
    gates, inside = netlist.cone(sources)
    values, full = netlist.evaluate(sources, gates)
    names = [next(inst for (inst, pin), net in netlist.pin_net.items() if net == source and pin == "Q").replace("\\", "")
             for source in sources]

    def bit(pattern):
        index = next(position for position, name in enumerate(names) if re.match(pattern, name))
        return lambda bits: bits[index]
    match = [bit(rf"u_filter\.match_q\[{k}\]") for k in range(8)]
    keep = [bit(rf"u_filter\.keep_q\[{k}\]") for k in range(8)]
    default = bit(FILTER_DEFAULT)

    def decision(bits):
        for k in range(8):
            if match[k](bits):
                return keep[k](bits)
        return default(bits)
    passing = truth(len(sources), decision)
    frontier = sorted(net for net in inside if net not in sources and
                      any(inst not in gates for inst, _ in netlist.loads.get(net, [])))
    if not frontier:
        fail("the pass decision reaches no other logic")
    print(f"stepping B points: pass decision cone of {len(gates)} gates, {len(frontier)} nets leave it")
    single = [net for net in frontier if values[net] in (passing, full & ~passing)]
    if len(frontier) == 1 and single:
        polarity = "true" if values[frontier[0]] == passing else "inverted"
        loads = [(inst, pin) for inst, pin in netlist.loads[frontier[0]] if inst not in gates]
    else:
        # Synthesis may copy the gate that takes the decision's nets, so each gate outside the cone
        # must take all of them. One input of each, on the same net, then takes the bypass.
        consumers = sorted({inst for net in frontier for inst, _ in netlist.loads[net] if inst not in gates})
        for consumer in consumers:
            taken = {netlist.pin_net.get((consumer, pin)) for pin in netlist.inputs(consumer)}
            if not set(frontier) <= taken:
                fail(f"the decision's nets leave through {len(consumers)} gates, and {consumer} takes only some of them")
        product = full
        for net in frontier:
            product &= values[net]
        if product != full & ~passing:
            fail(f"the decision's nets into {' '.join(consumers)} do not AND to the inverted decision")
        polarity = "inverted"
        loads = [(consumer, sorted(pin for pin in netlist.inputs(consumer)
                                   if netlist.pin_net.get((consumer, pin)) == frontier[0])[0]) for consumer in consumers]
    # One input of an AND of the inverted decision, or a net that carries it, takes the error bypass.
    cut_net = netlist.pin_net[loads[0]]
    print(f"stepping B points: decision {polarity} on {cut_net}, into {' '.join(inst + '/' + pin for inst, pin in loads)}")
    lines.append(f"set pass_net {{{cut_net}}}")
    lines.append(f"set pass_polarity {polarity}")
    lines.append("set pass_loads {" + " ".join(f"{{{inst} {pin}}}" for inst, pin in loads) + "}")
    for name, pattern in zip(("framing", "crc"), ERROR_FLAGS[::-1]):
        inst, net = netlist.register_net(pattern)
        lines.append(f"set {name}_net {{{net}}}")

    # STATUS address decode
    address = {}
    for inst in netlist.registers(ADDRESS):
        address[int(re.match(ADDRESS, inst.replace("\\", "")).group(1))] = netlist.pin_net[(inst, "Q")]
    if sorted(address) != list(range(10)):
        fail("access_addr is not ten registers")
    sources = [address[k] for k in range(10)]
    found, _, _ = netlist.net_of_function(sources, truth(10, lambda bits: sum(b << k for k, b in enumerate(bits)) == STATUS_ADDRESS))
    if not found:
        fail("no net decodes the STATUS address")
    print(f"stepping B points: STATUS address decoded on {' '.join(found)}")
    lines.append("set status_nets {" + " ".join(f"{{{net}}}" for net in found) + "}")

    # access cycle, and a write in it
    state = {}
    for inst in netlist.registers(STATE):
        state[int(re.match(STATE, inst.replace("\\", "")).group(1))] = netlist.pin_net[(inst, "Q")]
    _, write = netlist.register_net(WRITE)
    sources = [state[k] for k in sorted(state)] + [write]
    count = len(sources)
    access = truth(count, lambda bits: sum(b << k for k, b in enumerate(bits[:-1])) == STATE_ACCESS)
    found, _, _ = netlist.net_of_function(sources, access)
    if not found:
        fail("no net marks the access cycle")
    print(f"stepping B points: access cycle on {' '.join(found)}")
    lines.append("set access_nets {" + " ".join(f"{{{net}}}" for net in found) + "}")
    found, _, _ = netlist.net_of_function(sources, truth(count, lambda bits: sum(b << k for k, b in enumerate(bits[:-1])) == STATE_ACCESS and bits[-1]))
    if not found:
        fail("no net marks a write")
    print(f"stepping B points: write strobe on {' '.join(found)}")
    lines.append("set write_nets {" + " ".join(f"{{{net}}}" for net in found) + "}")

    lines.append(f"set write_enable_net {{{write}}}")

    # data, stall flag, read data register and the core reset
    _, net = netlist.register_net(WDATA_BIT)
    lines.append(f"set wdata_net {{{net}}}")
    _, net = netlist.register_net(STALL)
    lines.append(f"set stall_net {{{net}}}")
    inst, net = netlist.register_net(READ_BIT, "D")
    lines.append(f"set read_register {{{inst}}}")
    lines.append(f"set read_net {{{net}}}")
    _, net = netlist.register_net(RESET_TWIN, "RESET_B")
    lines.append(f"set reset_net {{{net}}}")

    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"stepping B points: wrote {out_path}")


if __name__ == "__main__":
    main()
