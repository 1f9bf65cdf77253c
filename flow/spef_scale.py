#!/usr/bin/env python3
"""Asolo-PTB SPEF capacitance scaling"""

import sys

# Scale every ground and coupling capacitance of a SPEF file, and each net's total, by one factor.
# Resistances stay as extracted.
if len(sys.argv) != 4:
    sys.exit("usage: spef_scale.py IN.spef OUT.spef FACTOR")
source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])

nets = 0
section = None
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if line.startswith("*"):
            word = line.split(None, 1)[0]
            if word == "*D_NET":
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                nets += 1
            section = word
        elif section == "*CAP" and line.strip():
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
        writer.write(line)
print(f"spef scale: {nets} nets of {source} times {factor:g} into {target}")
