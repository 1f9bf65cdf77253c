#!/usr/bin/env python3
"""Asolo-PTB stepping C change points"""

import re
import sys

from stepping_b_points import Netlist, fail, read_cells, read_def, truth

# Registers of stepping B that the fix changes or reads, by their names in the layout
RESTORE_VALID = r"u_descriptor\.restore_valid\$"
LANE_STATE = r"g_lane\[\d\]\.u_lane\.(state|emission|emit_valid)[\[$]"
SEGMENT_ACTIVE = r"u_descriptor\.segment_active\$"
SPLIT = r"u_descriptor\.(split|split_gap_q)[\[$]"
ADDRESS = r"u_reg_port\.access_addr\[(\d+)\]"
STATE = r"u_reg_port\.core_state\[(\d+)\]"
WRITE = r"u_reg_port\.access_we\$"
READ_BIT = r"u_reg_port\.core_rdata_q\[1\]"
STALL_16 = r"u_record_in\.stall_16\$"
BEAT_VALID = r"u_record_in\.beat_valid\$"
ID_ADDRESS = 0x000
STATE_ACCESS = 1
SUPPORT_LIMIT = 12


def stem(inst):
    return inst.replace("\\", "")


def forward_nets(netlist, source):
    """Nets that the source net reaches through logic alone."""
    reached = {source}
    pending = [source]
    while pending:
        net = pending.pop()
        for inst, _ in netlist.loads.get(net, []):
            if not netlist.combinational(inst):
                continue
            for pin in netlist.outputs(inst):
                driven = netlist.pin_net.get((inst, pin))
                if driven and driven not in reached:
                    reached.add(driven)
                    pending.append(driven)
    return reached


def endpoints(netlist, nets, targets):
    """For each net, whether every register or macro it reaches is a target, and whether any is."""
    pattern = re.compile(targets)
    memo = {}

    def visit(net):
        if net in memo:
            return memo[net]
        memo[net] = (True, False)
        only, some = True, False
        for inst, _ in netlist.loads.get(net, []):
            if netlist.combinational(inst):
                for pin in netlist.outputs(inst):
                    driven = netlist.pin_net.get((inst, pin))
                    if driven:
                        driven_only, driven_some = visit(driven)
                        only, some = only and driven_only, some or driven_some
            elif pattern.match(stem(inst)):
                some = True
            else:
                only = False
        memo[net] = (only, some)
        return memo[net]

    sys.setrecursionlimit(100000)
    return {net: visit(net) for net in nets}


def driver(netlist, net):
    for (inst, pin), found in netlist.pin_net.items():
        if found == net and inst != "PIN" and pin in netlist.outputs(inst):
            return inst
    return None


def support(netlist, net, drivers):
    """Register outputs and ports that a net's logic reads, and its gates."""
    sources, gates = set(), set()
    pending = [net]
    while pending:
        current = pending.pop()
        inst = drivers.get(current)
        if inst is None or not netlist.combinational(inst):
            sources.add(current)
            continue
        if inst in gates:
            continue
        gates.add(inst)
        pending.extend(netlist.pin_net[(inst, pin)] for pin in netlist.inputs(inst))
    return sorted(sources), gates


def held_pins(netlist, drivers, label, source_pattern, value, targets):
    """Input pins where logic that only the target registers read takes the source's logic from
    logic that others read too. Each is held at the constant that its net has with the source at
    value, which removes the source's term from the targets alone."""
    registers = netlist.registers(source_pattern)
    if len(registers) != 1:
        fail(f"{len(registers)} registers match {source_pattern}")
    source = netlist.pin_net[(registers[0], "Q")]
    reached = forward_nets(netlist, source)
    reach = endpoints(netlist, reached, targets)
    if not reach[source][1]:
        fail(f"{label}: {stem(registers[0])} reaches no target register")
    pattern = re.compile(targets)
    pins = []
    for net in sorted(reached):
        if reach[net][0]:
            continue
        for inst, pin in netlist.loads.get(net, []):
            if netlist.combinational(inst):
                driven = netlist.pin_net.get((inst, netlist.outputs(inst)[0]))
                if driven in reach and reach[driven][0] and reach[driven][1]:
                    pins.append((net, inst, pin))
            elif pattern.match(stem(inst)):
                pins.append((net, inst, pin))
    if not pins:
        fail(f"{label}: the source's logic never parts from the other logic")

    held = []
    constants = {}
    for net, inst, pin in pins:
        if net not in constants:
            sources, gates = support(netlist, net, drivers)
            if source not in sources:
                fail(f"{label}: {net} is not read from {stem(registers[0])}")
            if len(sources) > SUPPORT_LIMIT:
                fail(f"{label}: {net} reads {len(sources)} registers, over {SUPPORT_LIMIT}")
            values, full = netlist.evaluate(sources, gates)
            index = sources.index(source)
            rows = [vector for vector in range(1 << len(sources)) if ((vector >> index) & 1) == value]
            bits = {(values[net] >> vector) & 1 for vector in rows}
            if len(bits) != 1:
                fail(f"{label}: {net} is not constant with {stem(registers[0])} at {value}")
            constants[net] = bits.pop()
        held.append((inst, pin, constants[net], net))
    nets = sorted({net for net, _, _ in pins})
    print(f"stepping C points: {label}, {len(held)} pins on {len(nets)} nets leave {stem(registers[0])} "
          f"for the target registers alone, {sum(1 for h in held if h[2])} held high and "
          f"{sum(1 for h in held if not h[2])} low")
    return held


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: stepping_c_points.py FINAL.def LIBERTY OUT.tcl")
    def_path, liberty, out_path = sys.argv[1:]
    netlist = Netlist(read_cells(liberty), *read_def(def_path))
    drivers = {}
    for (inst, pin), net in netlist.pin_net.items():
        if inst != "PIN" and pin in netlist.outputs(inst):
            drivers[net] = inst
    lines = ["# Change points of stepping C in stepping B's final layout",
             f"# Generated by flow/stepping_c_points.py from {def_path}; do not edit."]

    # restore write-back of the decode state, removed from every lane
    held = held_pins(netlist, drivers, "restore write-back", RESTORE_VALID, 0, LANE_STATE)

    # segment term of the split rule
    held += held_pins(netlist, drivers, "split segment term", SEGMENT_ACTIVE, 1, SPLIT)
    lines.append("set held_pins {")
    for inst, pin, constant, net in held:
        lines.append(f"  {{{{{inst}}} {pin} {constant} {{{net}}}}}")
    lines.append("}")

    # ID address decode
    address = {}
    for inst in netlist.registers(ADDRESS):
        address[int(re.match(ADDRESS, stem(inst)).group(1))] = netlist.pin_net[(inst, "Q")]
    if sorted(address) != list(range(10)):
        fail("access_addr is not ten registers")
    sources = [address[k] for k in range(10)]
    found, _, _ = netlist.net_of_function(sources, truth(10, lambda bits: sum(b << k for k, b in enumerate(bits)) == ID_ADDRESS))
    if not found:
        fail("no net decodes the ID address")
    print(f"stepping C points: ID address decoded on {' '.join(found)}")
    lines.append("set id_nets {" + " ".join(f"{{{net}}}" for net in found) + "}")

    # access cycle
    state = {}
    for inst in netlist.registers(STATE):
        state[int(re.match(STATE, stem(inst)).group(1))] = netlist.pin_net[(inst, "Q")]
    _, write = netlist.register_net(WRITE)
    sources = [state[k] for k in sorted(state)] + [write]
    access = truth(len(sources), lambda bits: sum(b << k for k, b in enumerate(bits[:-1])) == STATE_ACCESS)
    found, _, _ = netlist.net_of_function(sources, access)
    if not found:
        fail("no net marks the access cycle")
    print(f"stepping C points: access cycle on {' '.join(found)}")
    lines.append("set access_nets {" + " ".join(f"{{{net}}}" for net in found) + "}")

    # ID bit 1 read register
    inst, net = netlist.register_net(READ_BIT, "D")
    lines.append(f"set read_register {{{inst}}}")
    lines.append(f"set read_net {{{net}}}")

    # split count register and the issue that holds it back
    inst, net = netlist.register_net(STALL_16, "D")
    lines.append(f"set count_register {{{inst}}}")
    lines.append(f"set count_net {{{net}}}")
    _, issue = netlist.register_net(BEAT_VALID, "D")
    issue_nets = [issue]
    current = issue
    while drivers.get(current) and re.match(r"sg13g2_buf_", netlist.masters[drivers[current]]):
        current = netlist.pin_net[(drivers[current], "A")]
        issue_nets.append(current)
    print(f"stepping C points: issue on {' '.join(issue_nets)}")
    lines.append("set issue_nets {" + " ".join(f"{{{net}}}" for net in issue_nets) + "}")

    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"stepping C points: wrote {out_path}")


if __name__ == "__main__":
    main()
