#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# banned_cells.py : masters barred by the kit update
# ----------------------------------------------------------------------------

import argparse
import glob
import gzip
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--platform", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Cell LEFs, one per threshold voltage, and the multi-bit flops
# ----------------------------------------------------------------------------

lef_files = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_*.lef")))
if not lef_files:
    sys.exit(f"no cell LEF under {args.platform}/lef")

macro_line = re.compile(r"^MACRO\s+(\S+)\s*$")
size_line = re.compile(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;")
pin_line = re.compile(r"^\s*PIN\s+(\S+)\s*$")

footprints = {}
for path in lef_files:
    name = None
    with open(path) as lef:
        for line in lef:
            match = macro_line.match(line)
            if match:
                name = match.group(1)
                footprints[name] = {"size": None, "pins": set()}
                continue
            if name is None:
                continue
            match = size_line.match(line)
            if match:
                footprints[name]["size"] = (match.group(1), match.group(2))
                continue
            match = pin_line.match(line)
            if match:
                footprints[name]["pins"].add(match.group(1))
for name, footprint in footprints.items():
    if footprint["size"] is None or not footprint["pins"]:
        sys.exit(f"LEF macro {name} has no SIZE or no PIN")

# ----------------------------------------------------------------------------
# Liberty cells and their storage groups
# ----------------------------------------------------------------------------

# A cell stores state when its Liberty holds an ff, latch or statetable group.
# The statetable takes in the integrated clock gates, whose enable latch
# Liberty models that way (latch_posedge_precontrol).
cell_line = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
storage_line = re.compile(r"^\s*(ff|ff_bank|latch|latch_bank|statetable)\s*\(")

lib_files = sorted(glob.glob(os.path.join(args.platform, "lib", "NLDM", "asap7sc7p5t_*_nldm_*.lib*")))
if not lib_files:
    sys.exit(f"no cell Liberty under {args.platform}/lib/NLDM")

liberty_cells = {}
for path in lib_files:
    opener = gzip.open if path.endswith(".gz") else open
    vt = re.search(r"_(LVT|RVT|SLVT|SRAM)_", os.path.basename(path))
    if vt is None:
        sys.exit(f"no threshold voltage in the name of {path}")
    cell = None
    count = 0
    with opener(path, "rt") as lib:
        for line in lib:
            match = cell_line.match(line)
            if match:
                cell = match.group(1)
                liberty_cells.setdefault(cell, {"vt": vt.group(1), "storage": set()})
                count += 1
                continue
            if cell is not None:
                match = storage_line.match(line)
                if match:
                    liberty_cells[cell]["storage"].add(match.group(1))
    if count == 0:
        sys.exit(f"no cell read from {path}")

missing = sorted(set(liberty_cells) - set(footprints))
if missing:
    sys.exit(f"Liberty cells without a LEF macro: {' '.join(missing[:8])}")

# ----------------------------------------------------------------------------
# Banned masters
# ----------------------------------------------------------------------------

banned = {}
for name in sorted(footprints):
    if re.search(r"xp33_ASAP7_75t_[A-Z]+$", name):
        banned[name] = ("xp33", "-")
for name, cell in sorted(liberty_cells.items()):
    if cell["vt"] != "SLVT" or not cell["storage"]:
        continue
    if not name.endswith("_ASAP7_75t_SL"):
        sys.exit(f"SLVT cell {name} has an unexpected suffix")
    twin = name[: -len("_SL")] + "_L"
    if twin not in footprints or twin not in liberty_cells:
        sys.exit(f"SLVT storage cell {name} has no LVT twin")
    if footprints[twin]["size"] != footprints[name]["size"] or \
       footprints[twin]["pins"] != footprints[name]["pins"]:
        sys.exit(f"LVT twin {twin} differs from {name} in size or pins")
    if liberty_cells[twin]["storage"] != cell["storage"]:
        sys.exit(f"LVT twin {twin} stores state differently from {name}")
    reason = "slvt-" + ("clock-gate" if cell["storage"] == {"statetable"} else
                        "latch" if "latch" in cell["storage"] else "flop")
    banned[name] = (reason, twin)

xp33_count = sum(1 for reason, _ in banned.values() if reason == "xp33")
slvt_count = len(banned) - xp33_count
if xp33_count == 0 or slvt_count == 0:
    sys.exit(f"implausible ban: {xp33_count} xp33 and {slvt_count} SLVT storage masters")

with open(args.out, "w") as out:
    out.write(f"# {len(lef_files)} cell LEFs, {len(lib_files)} Liberty files, "
              f"{len(footprints)} masters\n")
    out.write(f"# {xp33_count} xp33 masters, {slvt_count} SLVT storage masters\n")
    for name, (reason, twin) in sorted(banned.items()):
        out.write(f"{name:32s} {reason:18s} {twin}\n")
print(f"banned_cells: {len(banned)} masters ({xp33_count} xp33, {slvt_count} SLVT storage) in {args.out}")
