#!/usr/bin/env python3
# Power by group, unit and register bank

import collections
import csv
import re
import sys

if len(sys.argv) not in (2, 3):
    sys.exit("usage: power_breakdown.py POWER/instances.tsv [LEAST_MW] (from a sign-off run's power folder)")

path = sys.argv[1]
least = float(sys.argv[2]) if len(sys.argv) == 3 else 0.1
columns = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

# read the table, failing on any line that does not parse
rows = []
with open(path) as table:
    reader = csv.DictReader(table, delimiter="\t")
    if tuple(reader.fieldnames or ()) != columns:
        sys.exit(f"power breakdown: {path} has columns {reader.fieldnames}, expected {columns}")
    for number, row in enumerate(reader, start=2):
        try:
            row["total"] = float(row["total_w"]) * 1e3
            row["leakage"] = float(row["leakage_w"]) * 1e3
        except (TypeError, ValueError):
            sys.exit(f"power breakdown: {path} line {number} does not parse")
        rows.append(row)
if not rows:
    sys.exit(f"power breakdown: {path} has no instances")
print(f"power breakdown: {len(rows)} instances from {path}")


def kind(row):
    cell = row["cell"]
    name = row["instance"]
    if cell.startswith("RM_"):
        return "sram"
    if re.match(r"sg13g2_s?dfr", cell):
        return "register"
    if re.match(r"sg13g2_s?lgcp", cell) or name.startswith(("clkbuf", "clk_trunk", "clk_root")) \
            or name.endswith("_drive"):
        return "clock"
    return "logic"


def unit(name):
    parts = name.split(".")
    if parts[0].startswith("g_lane["):
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "top"


def bank(name):
    name = name.split("$")[0]
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"g_(lane|fifo)\[\d+\]", r"g_\1[*]", name)


# Group as sign-off's report does: registers' internal power, the clock network with the gates,
# SRAMs, other logic, and leakage of everything apart.
groups = collections.Counter()
for row in rows:
    groups[kind(row)] += row["total"] - row["leakage"]
    groups["leakage"] += row["leakage"]
total = sum(row["total"] for row in rows)
print("\ngroup            mW")
for name in ("register", "clock", "sram", "logic", "leakage"):
    print(f"{name:12s} {groups[name]:7.2f}")
print(f"{'total':12s} {total:7.2f}")

# registers by unit and by bank
units = collections.Counter()
unit_counts = collections.Counter()
banks = collections.Counter()
bank_counts = collections.Counter()
for row in rows:
    if kind(row) != "register" or row["instance"].startswith("spare_"):
        continue
    units[unit(row["instance"])] += row["total"]
    unit_counts[unit(row["instance"])] += 1
    banks[bank(row["instance"])] += row["total"]
    bank_counts[bank(row["instance"])] += 1
spares = [row for row in rows if kind(row) == "register" and row["instance"].startswith("spare_")]

print("\nregisters by unit      count      mW")
for name, power in units.most_common():
    print(f"{name:20s} {unit_counts[name]:7d} {power:7.2f}")
print(f"{'spare flops':20s} {len(spares):7d} {sum(row['total'] for row in spares):7.2f}")

print(f"\nregister banks of {least} mW or more                             count      mW  uW each")
for name, power in banks.most_common():
    if power < least:
        break
    print(f"{name:56s} {bank_counts[name]:5d} {power:7.3f} {power / bank_counts[name] * 1e3:6.2f}")
