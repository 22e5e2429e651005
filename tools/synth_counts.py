#!/usr/bin/env python3

import argparse
import re
import sys

TOP = "gavelo_bin"
PLANNED_CELLS = 31000


def read_usage(path):
    modules = {}
    module = None
    in_submodules = False
    with open(path) as report:
        for line in report:
            header = re.match(r"^=== (.+) ===$", line.strip())
            if header:
                module = header.group(1)
                modules[module] = {"cells": None, "kinds": {}, "children": {}}
                in_submodules = False
                continue
            if module is None:
                continue
            words = line.split()
            if len(words) == 3 and words[2] == "cells" and words[0].isdigit():
                modules[module]["cells"] = int(words[0])
            elif len(words) == 3 and words[1] == "-" and words[2] == "submodules":
                in_submodules = True
            elif in_submodules and len(words) == 3 and words[1] == "-" and words[0].isdigit():
                modules[module]["children"][words[2]] = int(words[0])
            elif len(words) == 3 and words[0].isdigit() and re.match(r"^[A-Za-z]\w*$", words[2]):
                modules[module]["kinds"][words[2]] = int(words[0])
    for name, module in modules.items():
        if module["cells"] is None:
            sys.exit(f"synth_counts: no cell count for {name} in {path}")
    if TOP not in modules:
        sys.exit(f"synth_counts: no module {TOP} in {path}")
    return modules


def total(modules, name):
    module = modules[name]
    children = sum(count * total(modules, child) for child, count in module["children"].items())
    return module["cells"] + children


def kinds_total(modules, name):
    counted = dict(modules[name]["kinds"])
    for child, count in modules[name]["children"].items():
        for kind, number in kinds_total(modules, child).items():
            counted[kind] = counted.get(kind, 0) + count * number
    return counted


def base_name(module):
    return re.sub(r"(__[0-9a-f]+)?(\$\w+)?$", "", module)


def inner_units(modules, name, found):
    for child, count in modules[name]["children"].items():
        entry = found.setdefault(base_name(child), [0, 0])
        entry[0] += count
        entry[1] += count * total(modules, child)
        inner_units(modules, child, found)
    return found


def unit_table(path):
    modules = read_usage(path)
    top = modules[TOP]
    units = {}
    for child, count in top["children"].items():
        entry = units.setdefault(base_name(child), {"instances": 0, "cells": 0, "inner": {}})
        entry["instances"] += count
        entry["cells"] += count * total(modules, child)
        for inner, (instances, cells) in inner_units(modules, child, {}).items():
            counted = entry["inner"].setdefault(inner, [0, 0])
            counted[0] += count * instances
            counted[1] += count * cells
    rows = [(TOP + " (glue, clocks, resets)", 1, top["cells"])]
    for name, entry in sorted(units.items()):
        rows.append((name, entry["instances"], entry["cells"]))
        for inner, (instances, cells) in sorted(entry["inner"].items()):
            rows.append(("  of which " + inner, instances, cells))
    everything = total(modules, TOP)
    kinds = kinds_total(modules, TOP)
    macros = sum(number for kind, number in kinds.items() if kind.startswith("RM_"))
    buffers = sum(number for kind, number in kinds.items() if re.match(r"sg13g2_(buf_|tiehi|tielo)", kind))
    registers = sum(number for kind, number in kinds.items() if re.match(r"sg13g2_s?df", kind))
    return rows, everything, macros, buffers, registers


def print_units(path):
    rows, everything, macros, buffers, registers = unit_table(path)
    print(f"{'unit':40} {'instances':>9} {'cells':>8}")
    for name, count, cells in rows:
        print(f"{name:40} {count:9} {cells:8}")
    print(f"{'total':40} {'':9} {everything:8}")
    print(f"macros {macros}, registers {registers}, buffers and ties {buffers}, "
          f"cells without buffers and ties {everything - buffers}")


def print_lanes(settings):
    totals = {}
    print(f"{'NUM_LANES':>9} {'cells':>8} {'from 31,000':>12}")
    for setting in settings:
        lanes, path = setting.split("=", 1)
        everything = unit_table(path)[1]
        totals[int(lanes)] = everything
        print(f"{lanes:>9} {everything:8} {everything - PLANNED_CELLS:+12}")
    nearest = min(totals, key=lambda lanes: (abs(totals[lanes] - PLANNED_CELLS), lanes))
    print(f"nearest to {PLANNED_CELLS}: NUM_LANES = {nearest} ({totals[nearest]} cells)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", nargs="+", metavar="N=REPORT")
    parser.add_argument("report", nargs="?")
    args = parser.parse_args()
    if args.lanes:
        print_lanes(args.lanes)
    elif args.report:
        print_units(args.report)
    else:
        parser.error("give a report or --lanes")


if __name__ == "__main__":
    main()
