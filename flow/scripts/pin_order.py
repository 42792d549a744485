#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_order.py : pin order by edge from an abstract LEF
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import sys


def read_macro(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        sys.exit(f"pin_order: no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        layer = re.search(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if not (direction and layer and rect):
            sys.exit(f"pin_order: pin {name} in {path} has no direction, layer or shape")
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        pins.append((name, direction.group(1), layer.group(1), (x0 + x1) / 2, (y0 + y1) / 2))
    if not pins:
        sys.exit(f"pin_order: no signal pin in {path}")
    return width, height, pins


def edge_of(width, height, x, y):
    distances = {"south": y, "north": height - y, "west": x, "east": width - x}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height, pins = read_macro(args.lef)
    rows = []
    for name, direction, layer, x, y in pins:
        edge = edge_of(width, height, x, y)
        along = x if edge in ("south", "north") else y
        rows.append((edge, along, name, direction, layer, x, y))

    # South and north run west to east, west and east run south to north
    order = {"south": 0, "east": 1, "north": 2, "west": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1], row[2]))
    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["edge", "index", "pin", "direction", "layer", "x_um", "y_um"])
        index = {}
        for edge, along, name, direction, layer, x, y in rows:
            index[edge] = index.get(edge, 0) + 1
            writer.writerow([edge, index[edge], name, direction, layer, f"{x:.3f}", f"{y:.3f}"])
    counts = ", ".join(f"{edge} {count}" for edge, count in index.items())
    print(f"pin_order: {len(rows)} pins in {args.out} ({counts})")


if __name__ == "__main__":
    main()
