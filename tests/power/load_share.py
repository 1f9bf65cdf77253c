#!/usr/bin/env python3
# Load-share probe run

import argparse
import json
import os
import re
import subprocess
import sys
import textwrap
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
PROBE = HERE / "load_share_probe.sv"
PROBE_TOP = "load_share_probe"
BENCH_TOP = "ptb_tb"
SRAM_CORES = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
CELL_MODELS = ["sg13g2_udp.v", "sg13g2_stdcell.v"]
FIELDS = {"run": 5, "bank": 15, "gate": 8, "sram": 10, "use": 5}
OUTPUTS = ["build.log", "run.log", "load_share.rst", "load_share_banks.tsv", "load_share_gates.tsv",
           "load_share_srams.tsv"]


class ProbeError(Exception):
    pass


def say(message):
    print(f"load share: {message}", flush=True)


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def percent(part, whole):
    return f"{100.0 * part / whole:.2f}"


def git_state(root):
    try:
        commit = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "HEAD"],
                                capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--", "rtl", "tb", "model",
                                  "design.json"], capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "not a git checkout"
    return f"{commit}, local changes in rtl, tb, model or design.json" if changes else commit


# Collect the sources as design.json lists them
def sources(root, pdk_root):
    design = json.loads((root / "design.json").read_text())
    bench = design["bench"]
    if bench["top"] != BENCH_TOP:
        raise ProbeError(f"design.json names bench top {bench['top']}, the probe instantiates {BENCH_TOP}")

    sram_dir = pdk_root / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    cell_dir = pdk_root / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog"
    models = [sram_dir / f"{macro}.v" for macro in design["macros"]]
    models += [sram_dir / name for name in SRAM_CORES]
    models += [cell_dir / name for name in CELL_MODELS]

    files = models + [root / name for name in design["files"]] + [root / name for name in bench["files"]] + [PROBE]
    for path in files:
        if not path.is_file():
            raise ProbeError(f"missing source {path}")

    runs = [entry for entry in bench["plusargs"] if "+test=workload" in entry.split()]
    if len(runs) != 1:
        raise ProbeError(f"design.json has {len(runs)} workload runs, expected one")
    period = design["clocks"][0]["period_ns"]
    plusargs = runs[0].split() + [f"+period_ns={period}"]

    includes = [f"-I{root / name}" for name in design.get("inc", []) + bench.get("inc", [])]
    return files, includes, plusargs


def build(files, includes, out, jobs, timeout):
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-SPECIFYIGN", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", PROBE_TOP, "--Mdir", str(out / "obj"), "-o", PROBE_TOP,
               "-j", str(jobs)] + includes + [str(path) for path in files]
    (out / "build.log.cmd").write_text(" ".join(command) + "\n")
    started = time.monotonic()
    with open(out / "build.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ProbeError(f"build timed out after {timeout} s, see {out / 'build.log'}")
    seconds = time.monotonic() - started
    if result.returncode != 0:
        errors = [line for line in (out / "build.log").read_text().splitlines() if line.startswith("%Error")]
        for line in errors[:10]:
            print(line, file=sys.stderr)
        raise ProbeError(f"build failed with exit code {result.returncode}, see {out / 'build.log'}")
    return seconds


def run(root, out, plusargs, timeout):
    command = [str(out / "obj" / PROBE_TOP), "+verilator+seed+1"] + plusargs
    (out / "run.log.cmd").write_text(f"cd {root} && " + " ".join(command) + "\n")
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as error:
        partial = error.stdout or b""
        (out / "run.log").write_bytes(partial if isinstance(partial, bytes) else partial.encode())
        raise ProbeError(f"run timed out after {timeout} s, see {out / 'run.log'}")
    seconds = time.monotonic() - started
    text = result.stdout + result.stderr
    (out / "run.log").write_text(text)
    lines = text.splitlines()
    if result.returncode != 0:
        raise ProbeError(f"run ended with exit code {result.returncode}, see {out / 'run.log'}")
    if any(line.startswith("BENCH FAIL") for line in lines):
        raise ProbeError(f"the bench failed, see {out / 'run.log'}")
    if "BENCH PASS" not in lines:
        raise ProbeError(f"the bench did not print BENCH PASS, see {out / 'run.log'}")
    if any(re.search(r"%Error|%Fatal|Assertion failed", line) for line in lines):
        raise ProbeError(f"the run printed an error, see {out / 'run.log'}")
    return lines, seconds


# Read the probe's lines
def parse(lines):
    records = {kind: [] for kind in FIELDS}
    for number, line in enumerate(lines, 1):
        if not line.startswith("LOAD_SHARE"):
            continue
        fields = line.split("\t")
        kind = fields[1] if len(fields) > 1 else ""
        if kind not in FIELDS or len(fields) != FIELDS[kind]:
            raise ProbeError(f"run.log line {number} is not a probe line: {line!r}")
        records[kind].append(fields[2:])
    if len(records["run"]) != 1:
        raise ProbeError(f"expected one run line, found {len(records['run'])}")
    for kind in ("bank", "gate", "sram", "use"):
        if not records[kind]:
            raise ProbeError(f"the probe printed no {kind} line")
    return records


def split_scope(scope, name):
    parts = scope.split(".") if scope else []
    for index, part in enumerate(parts):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1]), ".".join(parts[index + 1:] + [name])
    return scope or "asolo_ptb", name


def tabulate(records):
    clk_cycles, reg_clk_cycles, end_ns = records["run"][0]
    domains = {int(clk_cycles): "clk", int(reg_clk_cycles): "reg_clk"}
    if int(clk_cycles) == int(reg_clk_cycles) or int(clk_cycles) == 0:
        raise ProbeError(f"clock counts {clk_cycles} and {reg_clk_cycles} cannot tell the domains apart")

    banks = []
    seen = set()
    for scope, name, clock, bits, cycles, clocked, changes, enables, kind, order, _, _, condition in records["bank"]:
        cycles = int(cycles)
        if cycles not in domains:
            raise ProbeError(f"{scope}.{name} counted {cycles} cycles, which is no clock's count")
        if (scope, name) in seen:
            raise ProbeError(f"{scope}.{name} is listed twice")
        seen.add((scope, name))
        unit, bank = split_scope(scope, name)
        banks.append({
            "unit": unit, "bank": bank, "scope": scope, "bits": int(bits),
            "clock": clock if clock != "clk" else domains[cycles],
            "cycles": cycles, "clocked": int(clocked), "changes": int(changes),
            "enables": None if enables == "-" else int(enables),
            "kind": kind, "order": int(order), "condition": condition,
        })
    unit_rank = {}
    for bank in banks:
        unit_rank[bank["unit"]] = min(unit_rank.get(bank["unit"], bank["order"]), bank["order"])
    banks.sort(key=lambda bank: (unit_rank[bank["unit"]], natural_key(bank["unit"]), bank["order"],
                                 natural_key(bank["bank"])))

    gates = []
    for scope, cycles, open_cycles, test_open, pulses, _ in records["gate"]:
        if int(cycles) not in domains:
            raise ProbeError(f"gate {scope} counted {cycles} cycles, which is no clock's count")
        if int(pulses) != int(open_cycles):
            raise ProbeError(f"gate {scope} gave {pulses} clock pulses for {open_cycles} enabled cycles")
        gates.append({"gate": scope, "cycles": int(cycles), "open": int(open_cycles), "test_open": int(test_open)})
    gates.sort(key=lambda gate: natural_key(gate["gate"]))

    uses = {}
    for path, words, condition in records["use"]:
        if path in uses:
            raise ProbeError(f"two use counters name {path}")
        uses[path] = (int(words), condition)
    srams = []
    for scope, reads, writes, overwritten, never_read, idle_enables, edges, idle_edges in records["sram"]:
        if scope not in uses:
            raise ProbeError(f"no use counter names SRAM {scope}")
        words, condition = uses.pop(scope)
        unused_reads = int(reads) - words
        if unused_reads < 0:
            raise ProbeError(f"{scope} passed on {words} words from {reads} reads")
        srams.append({
            "sram": scope, "reads": int(reads), "writes": int(writes), "used_reads": words,
            "unused_reads": unused_reads, "overwritten": int(overwritten), "never_read": int(never_read),
            "idle_enables": int(idle_enables), "edges": int(edges), "idle_edges": int(idle_edges),
            "condition": condition,
        })
    if uses:
        raise ProbeError(f"use counters name no SRAM: {', '.join(sorted(uses))}")
    srams.sort(key=lambda sram: natural_key(sram["sram"]))

    run_facts = {"clk_cycles": int(clk_cycles), "reg_clk_cycles": int(reg_clk_cycles), "end_ns": float(end_ns)}
    return run_facts, banks, gates, srams


def write_tsv(path, header, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(cell) for cell in row) + "\n")


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def bank_row(bank):
    enable = "-" if bank["enables"] is None else percent(bank["enables"], bank["cycles"])
    return [bank["unit"], bank["bank"], bank["bits"], bank["clock"], percent(bank["clocked"], bank["cycles"]),
            percent(bank["changes"], bank["cycles"]), enable]


def write_outputs(out, run_facts, banks, gates, srams, facts):
    write_tsv(out / "load_share_banks.tsv",
              ["unit", "bank", "bits", "clock", "cycles", "clocked_pct", "change_pct", "enable_pct",
               "changes", "enables", "kind", "enable_condition"],
              [bank_row(bank)[:4] + [bank["cycles"]] + bank_row(bank)[4:]
               + [bank["changes"], "-" if bank["enables"] is None else bank["enables"], bank["kind"],
                  bank["condition"]] for bank in banks])
    write_tsv(out / "load_share_gates.tsv",
              ["gate", "cycles", "enable_high", "open_pct", "test_enable_high"],
              [[gate["gate"], gate["cycles"], gate["open"], percent(gate["open"], gate["cycles"]),
                gate["test_open"]] for gate in gates])
    write_tsv(out / "load_share_srams.tsv",
              ["sram", "reads", "writes", "reads_unused", "writes_overwritten", "writes_never_read",
               "enabled_no_access", "clock_edges", "edges_enable_low", "read_used_when"],
              [[sram["sram"], sram["reads"], sram["writes"], sram["unused_reads"], sram["overwritten"],
                sram["never_read"], sram["idle_enables"], sram["edges"], sram["idle_edges"], sram["condition"]]
               for sram in srams])

    logic_banks = [bank for bank in banks if bank["kind"] == "logic"]
    check_banks = [bank for bank in banks if bank["kind"] == "check"]

    units = {}
    for bank in logic_banks:
        entry = units.setdefault(bank["unit"], [0, 0, 0.0])
        entry[0] += 1
        entry[1] += bank["bits"]
        entry[2] += bank["bits"] * bank["changes"] / bank["cycles"]
    unit_rows = [[unit, count, bits, f"{100.0 * weighted / bits:.2f}"]
                 for unit, (count, bits, weighted) in units.items()]
    total_bits = sum(bits for _, bits, _ in units.values())
    total_weighted = sum(weighted for _, _, weighted in units.values())
    unit_rows.append(["total", len(logic_banks), total_bits, f"{100.0 * total_weighted / total_bits:.2f}"])

    header = ["Unit", "Bank", "Bits", "Clock", "Clocked %", "Change %", "Enable %"]
    text = [
        "Load share on the workload run",
        "==============================",
        "",
        textwrap.fill(
            f"Run: ``{facts['plusargs']}``, RTL of {facts['commit']}, {run_facts['clk_cycles']} ``clk`` cycles "
            f"and {run_facts['reg_clk_cycles']} ``reg_clk`` cycles, {run_facts['end_ns'] / 1000.0:.3f} us "
            f"simulated, built in {facts['build_s']:.0f} s and run in {facts['run_s']:.2f} s.", width=79),
        "",
        "Units",
        "-----",
        "",
        simple_table(["Unit", "Banks", "Bits", "Bit-weighted change %"], unit_rows),
        "",
        "Register banks",
        "--------------",
        "",
        simple_table(header, [bank_row(bank) for bank in logic_banks]),
        "",
        "Registers that feed only assertions",
        "-----------------------------------",
        "",
        simple_table(header, [bank_row(bank) for bank in check_banks]),
        "",
        "Clock gates",
        "-----------",
        "",
        simple_table(["Gate", "Cycles", "Enable high", "Open %", "Test enable high"],
                     [[gate["gate"], gate["cycles"], gate["open"], percent(gate["open"], gate["cycles"]),
                       gate["test_open"]] for gate in gates]),
        "",
        "SRAMs",
        "-----",
        "",
        simple_table(["SRAM", "Reads", "Writes", "Reads unused", "Writes overwritten", "Writes never read",
                      "Enabled, no access", "Clock edges", "Edges, enable low"],
                     [[sram["sram"], sram["reads"], sram["writes"], sram["unused_reads"], sram["overwritten"],
                       sram["never_read"], sram["idle_enables"], sram["edges"], sram["idle_edges"]]
                      for sram in srams]),
        "",
    ]
    (out / "load_share.rst").write_text("\n".join(text))
    return len(logic_banks), total_bits, len(check_banks), sum(bank["bits"] for bank in check_banks)


def main():
    parser = argparse.ArgumentParser(description="Build and run the load-share probe on the workload run.")
    parser.add_argument("--root", type=Path, default=HERE.parent.parent,
                        help="checkout whose design.json, RTL, model and bench are used")
    parser.add_argument("--out", type=Path, help="output folder (default: ROOT/build/power)")
    parser.add_argument("--jobs", type=int, default=4, help="build jobs (default: 4)")
    parser.add_argument("--build-timeout", type=int, default=1800, help="seconds (default: 1800)")
    parser.add_argument("--run-timeout", type=int, default=600, help="seconds (default: 600)")
    args = parser.parse_args()

    root = args.root.resolve()
    out = (args.out or root / "build" / "power").resolve()
    out.mkdir(parents=True, exist_ok=True)
    for name in OUTPUTS:
        (out / name).unlink(missing_ok=True)
    pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))

    try:
        files, includes, plusargs = sources(root, pdk_root)
        say(f"building {len(files)} files in {out / 'obj'}")
        build_s = build(files, includes, out, args.jobs, args.build_timeout)
        say(f"built in {build_s:.0f} s, running {' '.join(plusargs)}")
        lines, run_s = run(root, out, plusargs, args.run_timeout)
        say(f"run finished in {run_s:.2f} s, reading the counters")
        run_facts, banks, gates, srams = tabulate(parse(lines))
        facts = {"plusargs": " ".join(plusargs), "commit": git_state(root), "build_s": build_s, "run_s": run_s}
        bank_count, bits, check_count, check_bits = write_outputs(out, run_facts, banks, gates, srams, facts)
    except ProbeError as error:
        say(f"FAIL, {error}")
        return 1

    say(f"{run_facts['clk_cycles']} clk cycles, {run_facts['reg_clk_cycles']} reg_clk cycles")
    say(f"{bank_count} banks of {bits} bits, {check_count} check-only banks of {check_bits} bits, "
        f"{len(gates)} clock gates, {len(srams)} SRAMs")
    say(f"tables in {out / 'load_share.rst'} and {out}/load_share_*.tsv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
