#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

# The north VSS ring moves 1 um toward the VDD ring, leaving 4 um between two 8 um lines over the
# whole die width. Only the TopMetal2 wires and pins of the good DEF are kept.
parser = argparse.ArgumentParser()
parser.add_argument("good", help="DEF with the power grid")
parser.add_argument("--out", default=str(Path(__file__).with_name("ring_4um.def")))
args = parser.parse_args()

text = Path(args.good).read_text()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1)
die = re.search(r"^DIEAREA .*;", text, re.M).group(0)
middle = sum(int(value) for value in re.findall(r"-?\d+", die)[1::2]) // 2
special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)

nets = []
for statement in re.findall(r"^\s*- .*?;", special, re.S | re.M):
    head = re.match(r"\s*- (\S+)", statement).group(1)
    use = re.search(r"\+ USE (\w+)", statement).group(1)
    wires = re.findall(r"(?:ROUTED|NEW) (TopMetal2 \d+ \+ SHAPE \w+ \( \d+ \d+ \) \( \d+ \d+ \))", statement)
    if not wires:
        continue
    moved = []
    for wire in wires:
        found = re.match(r"TopMetal2 (\d+) \+ SHAPE (\w+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)", wire)
        width, shape, x1, y1, x2, y2 = found.groups()
        if head == "VSS" and shape == "RING" and y1 == y2 and int(y1) > middle:
            y1 = y2 = str(int(y1) + int(units))
        moved.append(f"TopMetal2 {width} + SHAPE {shape} ( {x1} {y1} ) ( {x2} {y2} )")
    nets.append(f"    - {head} + USE {use}\n      + ROUTED " + "\n      NEW ".join(moved) + " ;")

lines = [
    f"# Written by make_case.py from {Path(args.good).name}: its TopMetal2 wires, with the north VSS ring 1 um closer to VDD.",
    "VERSION 5.8 ;",
    "DIVIDERCHAR \"/\" ;",
    "BUSBITCHARS \"[]\" ;",
    "DESIGN gavelo_bin ;",
    f"UNITS DISTANCE MICRONS {units} ;",
    die,
    f"SPECIALNETS {len(nets)} ;",
    *nets,
    "END SPECIALNETS",
    "END DESIGN",
]
Path(args.out).write_text("\n".join(lines) + "\n")
