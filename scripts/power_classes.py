#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
FLOP = re.compile(r"^sg13g2_s?dfr")


def cannot_read(message):
    print(f"CANNOT READ: {message}")
    sys.exit(2)


def class_of(name, cell):
    if name.startswith("spare_"):
        return "spare cells"
    if cell.startswith("RM_IHPSG13"):
        return "SRAM macros"
    if cell == "sg13g2_slgcp_1":
        return "clock gates"
    if FLOP.match(cell):
        return "flops"
    if name.startswith(("clkbuf_", "clkload", "clkinv")) or "_clock_buffer_" in name:
        return "clock tree"
    if cell.startswith(("sg13g2_decap", "sg13g2_fill", "sg13g2_antenna")) or name.startswith(("TAP_", "PHY_", "FILLER")):
        return "fill, decap and antenna"
    return "logic"


def unit_of(name):
    match = re.match(r"^(u_[a-z0-9_]+)\.", name)
    return match.group(1) if match else "top level"


def bank_of(name):
    base = re.sub(r"\$.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", base)


def main():
    parser = argparse.ArgumentParser(description="Power by class, unit and register bank from a sign-off run's power tables.")
    parser.add_argument("run", help="sign-off output folder (power/instances.tsv, activity/activity.tcl)")
    parser.add_argument("--frequency", type=float, default=160e6, help="pix_clk frequency in Hz")
    parser.add_argument("--banks", type=int, default=40, help="register banks to list")
    args = parser.parse_args()

    table = Path(args.run) / "power" / "instances.tsv"
    activity_file = Path(args.run) / "activity" / "activity.tcl"
    for path in (table, activity_file):
        if not path.is_file():
            cannot_read(f"no {path}")
    activity = {}
    for line in activity_file.read_text().splitlines():
        match = ACTIVITY.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        cannot_read(f"no activity in {activity_file}")

    classes, units = defaultdict(lambda: [0, 0.0]), defaultdict(lambda: [0, 0.0])
    banks = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        cannot_read(f"{table} has no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            cannot_read(f"{table}: line {number}: {len(fields)} fields")
        name, cell, total = fields[0], fields[1], float(fields[5])
        kind = class_of(name, cell)
        classes[kind][0] += 1
        classes[kind][1] += total
        units[unit_of(name)][0] += 1
        units[unit_of(name)][1] += total
        if kind == "flops":
            bank = banks[bank_of(name)]
            bank[0] += 1
            bank[1] += total
            bank[2] += activity.get(name + ".CLK", 0.0)
            bank[3] += activity.get(name + ".Q", 0.0)
    total = sum(value for _, value in classes.values())

    print(f"power tables of {args.run}: {total * 1e3:.2f} mW")
    print()
    print(f"{'class':26} {'cells':>7} {'mW':>8}")
    for kind, (count, value) in sorted(classes.items(), key=lambda item: -item[1][1]):
        print(f"{kind:26} {count:7d} {value * 1e3:8.2f}")
    print()
    print(f"{'unit':26} {'cells':>7} {'mW':>8}")
    for unit, (count, value) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit:26} {count:7d} {value * 1e3:8.2f}")
    print()
    # A flop's clock pin toggles twice on each edge that reaches it, so half its rate over the
    # clock's gives the share of cycles on which the bank is clocked.
    print(f"{'register bank':50} {'flops':>5} {'mW':>7} {'clocked':>8} {'changes':>8}")
    for name, (count, value, clock, changes) in sorted(banks.items(), key=lambda item: -item[1][1])[:args.banks]:
        print(f"{name:50} {count:5d} {value * 1e3:7.3f} {clock / count / (2 * args.frequency):8.3f} "
              f"{changes / count / args.frequency:8.4f}")


if __name__ == "__main__":
    main()
