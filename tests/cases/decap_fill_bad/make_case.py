#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

# A window of ten rows is cut from a filled DEF, each row trimmed to the cells that start in the
# window. Three fill cells are then removed, leaving gaps, and three decap cells of every four
# become fill cells of the same width, so decap falls under half of the free area.
parser = argparse.ArgumentParser()
parser.add_argument("good", help="filled DEF")
parser.add_argument("--window", nargs=4, type=float, default=[1000.0, 600.0, 120.0, 37.8], metavar=("X", "Y", "WIDTH", "HEIGHT"))
parser.add_argument("--out", default=str(Path(__file__).with_name("window.def")))
args = parser.parse_args()

text = Path(args.good).read_text()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
x1, y1 = round(args.window[0] * units), round(args.window[1] * units)
x2, y2 = x1 + round(args.window[2] * units), y1 + round(args.window[3] * units)

rows = [row for row in re.findall(r"^ROW (\S+) (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
        if y1 <= int(row[3]) < y2 and int(row[2]) <= x1 and x2 <= int(row[2]) + int(row[5]) * int(row[6])]
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
kept = []
for statement in re.findall(r"^\s*- .*?;", components, re.S | re.M):
    place = re.search(r"\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", statement)
    if place and x1 <= int(place.group(1)) < x2 and any(int(place.group(2)) == int(row[3]) for row in rows):
        kept.append((int(place.group(2)), int(place.group(1)), " ".join(statement.split())))

# Fill cells of the same width as each decap cell (seven sites and four).
FILL_FOR = {"sg13g2_decap_8": ["sg13g2_fill_4", "sg13g2_fill_2", "sg13g2_fill_1"], "sg13g2_decap_4": ["sg13g2_fill_4"]}
lines = [f"# Written by make_case.py from {Path(args.good).name}: rows at {args.window[0]:g}, {args.window[1]:g} um, "
         "three fill cells removed and three decap cells of four turned into fill."]
lines += [line for line in re.search(r"\A(.*?DIEAREA[^;]*;)", text, re.S).group(1).splitlines() if not line.startswith("# generated-by")]
widths = {}
for row in rows:
    step = int(row[6])
    cells = sorted(cell for cell in kept if cell[0] == int(row[3]))
    start = cells[0][1]
    end = cells[-1][1]
    lines.append(f"ROW {row[0]} {row[1]} {start} {row[3]} {row[4]} DO {(end - start) // step} BY 1 STEP {step} 0 ;")
    widths[int(row[3])] = (start, end)

# The last cell of each row starts at the row's end and is dropped.
kept = [cell for cell in kept if cell[1] < widths[cell[0]][1]]
removed, changed, decaps = 0, 0, 0
out = []
for y, x, statement in sorted(kept):
    master = statement.split()[2]
    if master.startswith("sg13g2_fill_") and removed < 3 and len(out) % 7 == 3:
        removed += 1
        continue
    if master.startswith("sg13g2_decap_"):
        decaps += 1
        if decaps % 4:
            name = statement.split()[1]
            place = f"+ PLACED ( {x} {y} ) {statement.split(')')[-1].split()[0]}"
            offset = 0
            for number, fill in enumerate(FILL_FOR[master]):
                out.append(f"- {name}_{number} {fill} {place.replace(f'( {x} ', f'( {x + offset} ')} ;")
                offset += int(fill.split("_")[-1]) * step
            changed += 1
            continue
    out.append(statement)
lines.append(f"COMPONENTS {len(out)} ;")
lines += [f"    {statement}" for statement in out]
lines += ["END COMPONENTS", "END DESIGN"]
Path(args.out).write_text("\n".join(lines) + "\n")
print(f"{len(rows)} rows, {len(out)} cells, {removed} fill cells removed, {changed} decap cells turned into fill")
