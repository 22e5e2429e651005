#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

# A strip 400 um long and 20 um high is cut from the spare group nearest the die centre
# eastward, without decap and fill. Every other group in it is deleted, so cells at its east
# end lie far from a group. The kept group loses its clock gate, and one input of its NAND gate moves from
# its tie cell to a signal net.
parser = argparse.ArgumentParser()
parser.add_argument("good", help="routed DEF with spare groups named spare_N_*")
parser.add_argument("--size", nargs=2, type=float, default=[400.0, 20.0], metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--out", default=str(Path(__file__).with_name("window.def")))
args = parser.parse_args()

text = Path(args.good).read_text()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
places = {}
statements = {}
for statement in re.findall(r"^\s*- .*?;", components, re.S | re.M):
    words = statement.split()
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
    if place and not re.match(r"sg13g2_(decap|fill)_", words[2]):
        places[words[1]] = (int(place.group(1)), int(place.group(2)))
        statements[words[1]] = " ".join(words)

groups = {}
for name, (x, y) in places.items():
    found = re.match(r"(spare_\d+)_", name)
    if found:
        groups.setdefault(found.group(1), []).append((x, y))
centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
middles = {group: (sum(p[0] for p in spots) / len(spots), sum(p[1] for p in spots) / len(spots)) for group, spots in groups.items()}
kept_group = min(middles, key=lambda group: (middles[group][0] - centre[0]) ** 2 + (middles[group][1] - centre[1]) ** 2)
gx, gy = middles[kept_group]
west, east = gx - 60 * units, gx + (args.size[0] - 60) * units
half_height = args.size[1] * units / 2

kept = {}
for name, (x, y) in places.items():
    if not (west <= x < east and gy - half_height <= y < gy + half_height):
        continue
    group = re.match(r"(spare_\d+)_", name)
    if group and group.group(1) != kept_group:
        continue
    if name == f"{kept_group}_gate":
        continue
    kept[name] = statements[name]

nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M).group(1)
net_lines = []
victim = f"{kept_group}_nand"
moved = None
for statement in re.findall(r"^\s*- .*?;", nets, re.S | re.M):
    head = statement.split("+")[0]
    name = head.split()[1]
    pins = [pin for pin in re.findall(r"\( (\S+) (\S+) \)", head) if pin[0] in kept]
    if moved is None and not re.match(r"spare_|clk", name) and len(pins) >= 2 and pins[0][0] != victim:
        moved = name
        pins.append((victim, "B"))
    elif name.startswith(f"{kept_group}_tie"):
        pins = [pin for pin in pins if pin != (victim, "B")]
    if pins:
        net_lines.append(f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins) + " ;")

lines = [f"# Written by make_case.py from {Path(args.good).name}: a strip from {kept_group} eastward, other groups deleted, "
         f"{kept_group}_gate deleted, {victim}/B moved to net {moved}."]
lines += [line for line in re.search(r"\A(.*?DIEAREA[^;]*;)", text, re.S).group(1).splitlines() if not line.startswith("# generated-by")]
lines.append(f"COMPONENTS {len(kept)} ;")
lines += [f"    {statement}" for statement in kept.values()]
lines += ["END COMPONENTS", f"NETS {len(net_lines)} ;", *net_lines, "END NETS", "END DESIGN"]
Path(args.out).write_text("\n".join(lines) + "\n")
print(f"{kept_group}: {len(kept)} cells, {len(net_lines)} nets")
