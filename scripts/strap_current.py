#!/usr/bin/env python3
"""Current carried by one layer's supply segments, inside and outside the macros.

Reads the sign-off drop analysis's segment currents (ir/NET.current.csv, amperes) and the
macro outlines of a DEF, and prints, for the layer given, how many segments lie over the
macros and over the logic, with the sum and the largest current of each group. Exit 2 when
a file cannot be read or holds no segment on the layer.
"""
import argparse
import csv
import re
import sys
from pathlib import Path


def macro_boxes(def_path, lef_paths):
    sizes = {}
    for lef in lef_paths:
        text = Path(lef).read_text()
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            if re.search(r"CLASS\s+BLOCK", found.group(2)):
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(2))
                sizes[found.group(1)] = (float(size.group(1)), float(size.group(2)))
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    pattern = r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for master, x, y, orient in re.findall(pattern, text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(x) / units, int(y) / units
            boxes.append((x, y, x + width, y + height))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--current", required=True, nargs="+", help="ir/NET.current.csv files")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--layer", default="Metal5")
    args = parser.parse_args()
    try:
        boxes = macro_boxes(args.def_path, args.lef)
    except (OSError, AttributeError) as error:
        print(f"strap current: cannot read the macros: {error}")
        return 2
    if not boxes:
        print("strap current: no macro in the DEF")
        return 2
    for path in args.current:
        groups = {"macros": [0, 0.0, 0.0], "logic": [0, 0.0, 0.0]}
        try:
            with open(path) as handle:
                for row in csv.DictReader(handle):
                    if row["Node0 Layer"] != args.layer or row["Node1 Layer"] != args.layer:
                        continue
                    x = (float(row["Node0 X location"]) + float(row["Node1 X location"])) / 2
                    y = (float(row["Node0 Y location"]) + float(row["Node1 Y location"])) / 2
                    inside = any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes)
                    group = groups["macros" if inside else "logic"]
                    current = abs(float(row["Current"]))
                    group[0] += 1
                    group[1] += current
                    group[2] = max(group[2], current)
        except (OSError, KeyError, ValueError) as error:
            print(f"strap current: cannot read {path}: {error}")
            return 2
        if groups["macros"][0] + groups["logic"][0] == 0:
            print(f"strap current: {path} has no {args.layer} segment")
            return 2
        for name, (count, total, largest) in groups.items():
            print(f"{path}: {args.layer} over the {name}: {count} segments, "
                  f"sum {total * 1e3:.4f} mA, largest {largest * 1e3:.4f} mA")
    return 0


if __name__ == "__main__":
    sys.exit(main())
