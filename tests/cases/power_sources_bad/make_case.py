#!/usr/bin/env python3
"""Writes the bad case of scripts/check_power_sources.py from a routed DEF and a sign-off
configuration: taps.def keeps the DEF's die and its supply pins alone, and sources.toml
holds the configuration's sources with the first VDD source moved 30 um west, off its tap,
and the second VSS source moved onto the third VSS tap, which then holds two."""
import argparse
import re
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--out", default=str(Path(__file__).parent))
args = parser.parse_args()

text = Path(args.def_path).read_text()
header = "\n".join(line for line in text[:text.index("\nROW ")].splitlines() if not line.startswith("#"))
pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
supply = [entry for entry in re.split(r"(?=^\s*- )", pins, flags=re.M) if re.search(r"\+ USE (POWER|GROUND)", entry)]
lines = [f"# Written by make_case.py from {Path(args.def_path).name}: the die and the supply pins alone.",
         header.strip(), f"PINS {len(supply)} ;"]
lines += [entry.rstrip() for entry in supply]
lines += ["END PINS", "END DESIGN"]
Path(args.out, "taps.def").write_text("\n".join(lines) + "\n")

sources = tomllib.loads(Path(args.config).read_text())["power"]["sources"]
sources["VDD"][0][1] -= 30.0
sources["VSS"][1] = list(sources["VSS"][2])
def row(net):
    return f"sources.{net} = [" + ", ".join(f'["{layer}", {x:.2f}, {y:.2f}]' for layer, x, y in sources[net]) + "]"
Path(args.out, "sources.toml").write_text(
    f"# Written by make_case.py from {args.config}: VDD source 1 off its tap, VSS sources 2 and 3 on one tap.\n"
    "[power]\n" + row("VDD") + "\n" + row("VSS") + "\n")
