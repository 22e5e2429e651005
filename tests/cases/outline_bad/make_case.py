#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

# The core grows by 40% in height, to about 1.14:1, and keeps only the macros and the first
# 200 standard cells, so both the aspect and the utilization miss.
parser = argparse.ArgumentParser()
parser.add_argument("good", help="floorplan DEF")
parser.add_argument("--out", default=str(Path(__file__).with_name("floorplan.def")))
args = parser.parse_args()

text = Path(args.good).read_text()
header = text[:text.index("\nROW ")]
rows = re.findall(r"^ROW (\S+) (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
heights = sorted({int(row[3]) for row in rows})
pitch = heights[1] - heights[0]
extra = int(len(heights) * 0.4)
top = heights[-1]
full = max(rows, key=lambda row: int(row[5]))
die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", header)
header = header.replace(die.group(0), f"DIEAREA ( {die.group(1)} {die.group(2)} ) ( {die.group(3)} {int(die.group(4)) + extra * pitch} )")

lines = [f"# Written by make_case.py from {Path(args.good).name}: {extra} rows added at the top, 200 standard cells kept.",
         header.strip()]
lines += [f"ROW {row[0]} {row[1]} {row[2]} {row[3]} {row[4]} DO {row[5]} BY 1 STEP {row[6]} 0 ;" for row in rows]
for index in range(1, extra + 1):
    orient = "N" if (len(heights) + index) % 2 else "FS"
    lines.append(f"ROW ROW_EXTRA_{index} {full[1]} {full[2]} {top + index * pitch} {orient} DO {full[5]} BY 1 STEP {full[6]} 0 ;")

components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
statements = re.findall(r"^\s*- .*?;", components, re.S | re.M)
macros = [s for s in statements if re.match(r"\s*- \S+ RM_IHPSG13", s)]
cells = [s for s in statements if not re.match(r"\s*- \S+ RM_IHPSG13", s)][:200]
lines.append(f"COMPONENTS {len(macros) + len(cells)} ;")
lines += [s.strip() for s in macros + cells]
lines += ["END COMPONENTS", "END DESIGN"]
Path(args.out).write_text("\n".join(lines) + "\n")
