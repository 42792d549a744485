#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scale_rc.py : wire capacitance of the kit update
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# Capacitance factor by routing layer. M8, M9 and Pad keep the kit's values.
FACTORS = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.10, 5: 1.06, 6: 1.06, 7: 1.06}

parser = argparse.ArgumentParser()
parser.add_argument("--platform", required=True)
parser.add_argument("--out-dir", required=True)
args = parser.parse_args()
os.makedirs(args.out_dir, exist_ok=True)
summary = []

# ----------------------------------------------------------------------------
# Estimates for placement and global routing (setRC.tcl)
# ----------------------------------------------------------------------------

# The default signal and clock wires have no layer, since the kit fits them
# over several designs, so they take the larger factor.
layer_rc = re.compile(r"^(set_layer_rc -layer M(\d) -resistance \S+ -capacitance )(\S+)\s*$")
wire_rc = re.compile(r"^(set_wire_rc -(signal|clock) -resistance \S+ -capacitance )(\S+)\s*$")
via_rc = re.compile(r"^set_layer_rc -via V\d -resistance \S+\s*$")

lines = []
with open(os.path.join(args.platform, "setRC.tcl")) as rc:
    for line in rc:
        line = line.rstrip("\n")
        match = layer_rc.match(line)
        if match:
            layer = int(match.group(2))
            factor = FACTORS.get(layer, 1.0)
            value = float(match.group(3))
            lines.append(f"{match.group(1)}{value * factor:.5E}")
            summary.append(f"setRC M{layer:<2d} capacitance {value:.5E} x {factor:.2f} = {value * factor:.5E}")
            continue
        match = wire_rc.match(line)
        if match:
            factor = max(FACTORS.values())
            value = float(match.group(3))
            lines.append(f"{match.group(1)}{value * factor:.5E}")
            summary.append(f"setRC {match.group(2):6s} capacitance {value:.5E} x {factor:.2f} = {value * factor:.5E}")
            continue
        if via_rc.match(line) or line.startswith("#") or not line.strip():
            lines.append(line)
            continue
        sys.exit(f"unparsed line in setRC.tcl: {line}")
scaled_layers = sorted(int(m) for m in re.findall(r"setRC M(\d)", "\n".join(summary)))
if scaled_layers != sorted(FACTORS):
    sys.exit(f"setRC.tcl gave layers {scaled_layers}, expected {sorted(FACTORS)}")
with open(os.path.join(args.out_dir, "setRC.tcl"), "w") as out:
    out.write("# Kit update: wire capacitance of M1 to M4 x1.10, M5 to M7 x1.06\n")
    out.write("\n".join(lines) + "\n")

# ----------------------------------------------------------------------------
# Extraction rules (rcx_patterns.rules)
# ----------------------------------------------------------------------------

# A row of a capacitance table holds the spacing, the coupling capacitance to
# the neighbours, the capacitance to the layers above and below (or to the
# diagonal layer in a DIAGUNDER table), and the resistance. Both capacitances
# of every table under a scaled layer are multiplied. The RESOVER tables hold
# resistance alone and are copied.
header = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|OVERUNDER|DIAGUNDER)\b")
known = re.compile(r"^(Extraction Rules|DIAGMODEL|LayerCount|DensityRate|DensityModel|END DensityModel|"
                   r"WIDTH Table|DIST count|END DIST)\b")

layer = None
kind = None
rows = {}
totals = {}
lines = []
with open(os.path.join(args.platform, "rcx_patterns.rules")) as rules:
    for line in rules:
        line = line.rstrip("\n")
        match = header.match(line)
        if match:
            layer, kind = int(match.group(1)), match.group(2)
            lines.append(line)
            continue
        fields = line.split()
        if fields and re.match(r"^-?[0-9.]", fields[0]):
            if len(fields) != 4 or layer is None:
                sys.exit(f"unparsed row in rcx_patterns.rules: {line}")
            values = [float(field) for field in fields]
            factor = FACTORS.get(layer, 1.0) if kind != "RESOVER" else 1.0
            if factor != 1.0:
                before = values[1] + values[2]
                values[1] *= factor
                values[2] *= factor
                rows[layer] = rows.get(layer, 0) + 1
                old, new = totals.get(layer, (0.0, 0.0))
                totals[layer] = (old + before, new + values[1] + values[2])
                line = " ".join(f"{value:.6g}" for value in values)
            lines.append(line)
            continue
        if not line.strip() or known.match(line):
            lines.append(line)
            continue
        sys.exit(f"unparsed line in rcx_patterns.rules: {line}")

if sorted(rows) != sorted(FACTORS):
    sys.exit(f"rcx_patterns.rules gave layers {sorted(rows)}, expected {sorted(FACTORS)}")
for number in sorted(rows):
    old, new = totals[number]
    ratio = new / old
    if abs(ratio - FACTORS[number]) > 1e-4:
        sys.exit(f"M{number} capacitance scaled by {ratio:.5f}, expected {FACTORS[number]}")
    summary.append(f"rules M{number:<2d} {rows[number]:5d} rows, coupling and fringe x {ratio:.4f}")
with open(os.path.join(args.out_dir, "rcx_patterns.rules"), "w") as out:
    out.write("\n".join(lines) + "\n")

with open(os.path.join(args.out_dir, "scale_rc.txt"), "w") as out:
    out.write("\n".join(summary) + "\n")
print("\n".join(summary))
