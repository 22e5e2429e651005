#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

WIDE = 5.0           # um; the rule binds where a line is wider than this
SPACE = 5.0          # um
RUN = 50.0           # um of parallel run
SEARCH = 20.0        # um; the nearest approach is reported up to this distance
LAYERS = ["134/0"]   # TopMetal2 drawing in the kit's GDS map; its fill (134/22) can be added


def cannot_measure(message):
    print(f"measure_topmetal2: cannot measure: {message}")
    sys.exit(2)


def read_gds(path, layers, top_name):
    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell for cell in layout.top_cells() if top_name in (None, cell.name)]
    if len(tops) != 1:
        cannot_measure(f"{path} has top cells {[cell.name for cell in layout.top_cells()]}; name one with --top")
    # The region is copied out while the layout still exists.
    region = kdb.Region()
    for layer in layers:
        number, datatype = (int(value) for value in layer.split("/"))
        index = layout.find_layer(number, datatype)
        if index is None:
            cannot_measure(f"{path} has no layer {layer}")
        region.insert(kdb.Region(tops[0].begin_shapes_rec(index)))
    region.merge()
    return region, layout.dbu


# DEF
def def_points(text):
    points, last = [], (None, None)
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text):
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        last = (x, y)
        points.append(last)
    return points


ORIENTATIONS = {"N": kdb.Trans.R0, "S": kdb.Trans.R180, "FN": kdb.Trans.M90, "FS": kdb.Trans.M0,
                "W": kdb.Trans.R90, "E": kdb.Trans.R270, "FW": kdb.Trans.M45, "FE": kdb.Trans.M135}


def read_def(path, layer_name):
    region = kdb.Region()
    units, section, statement, skipped_vias = None, None, [], 0
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            words = stripped.split()
            if section is None and words and words[0] in ("SPECIALNETS", "PINS"):
                section = words[0]
                continue
            if section and stripped == f"END {section}":
                section = None
                continue
            if section is None:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)[:-1]
            statement = []
            if section == "SPECIALNETS":
                for part in re.split(r"\s(?=\+\s+(?:ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON)\b)|\sNEW\s", " " + text):
                    part = part.strip()
                    route = re.match(rf"(?:\+\s+(?:ROUTED|FIXED|COVER|SHIELD)\s+)?{layer_name}\s+(\d+)(.*)", part)
                    rect = re.match(rf"\+\s+RECT\s+{layer_name}\s+(.*)", part)
                    polygon = re.match(rf"\+\s+POLYGON\s+{layer_name}\s+(.*)", part)
                    if rect:
                        (x1, y1), (x2, y2) = def_points(rect.group(1))[:2]
                        region.insert(kdb.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                    elif polygon:
                        region.insert(kdb.Polygon([kdb.Point(x, y) for x, y in def_points(polygon.group(1))]))
                    elif route:
                        width = int(route.group(1))
                        body = re.sub(r"\+\s+(SHAPE|STYLE|MASK)\s+\S+", "", route.group(2))
                        points = def_points(body)
                        # A lone point is a via on the line, and these are left to the GDS.
                        if len(points) < 2:
                            skipped_vias += 1
                            continue
                        if re.search(r"\)\s+[A-Za-z_]\w*", body):
                            skipped_vias += 1
                        # Special wires end flush with their end points.
                        path = kdb.Path([kdb.Point(x, y) for x, y in points], width, 0, 0)
                        region.insert(path.polygon())
            else:
                # Each port of a pin has its own shapes and place.
                for port in re.split(r"\+\s+PORT\b", text):
                    place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
                    for found in re.finditer(rf"\+\s+LAYER\s+{layer_name}\s+(?:\+\s+\S+\s+\S+\s+)*(\([^)]*\)\s*\([^)]*\))", port):
                        (x1, y1), (x2, y2) = def_points(found.group(1))[:2]
                        box = kdb.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                        if place is None:
                            cannot_measure(f"a pin on {layer_name} without a place: {text[:100]}")
                        transform = kdb.Trans(ORIENTATIONS[place.group(3)], kdb.Vector(int(place.group(1)), int(place.group(2))))
                        region.insert(box.transformed(transform))
    if units is None:
        cannot_measure(f"{path} has no UNITS")
    if skipped_vias:
        print(f"  note: {skipped_vias} via placements on the special nets are not drawn, since the DEF names only the via")
    return region, 1.0 / units


def main():
    parser = argparse.ArgumentParser(description="Spacing of wide TopMetal2 lines over long parallel runs.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds", help="final GDS")
    source.add_argument("--def", dest="layout", help="DEF whose special nets and pins hold the TopMetal2 shapes")
    parser.add_argument("--layers", nargs="+", default=LAYERS, help="GDS layers that count as TopMetal2")
    parser.add_argument("--top", help="top cell of the GDS")
    args = parser.parse_args()

    path = Path(args.gds or args.layout)
    if not path.is_file():
        cannot_measure(f"no file {path}")
    print(f"layout: {path}")
    if args.gds:
        region, dbu = read_gds(path, args.layers, args.top)
    else:
        region, dbu = read_def(path, "TopMetal2")
    region.merge()
    if region.is_empty():
        cannot_measure(f"no TopMetal2 shapes in {path}")

    def to_dbu(value):
        return int(round(value / dbu))

    # WIDE LINES
    # An opening by just over half the width keeps the parts of lines wider than the limit,
    # so a line of exactly 5 um is not wide.
    half = to_dbu(WIDE / 2) + 1
    wide = region.sized(-half).sized(half) & region
    print(f"  TopMetal2: {region.count()} merged shapes, {len(list(wide.each_merged()))} of them with parts wider than {WIDE:g} um")

    # SPACING OVER LONG RUNS
    def long_runs(distance):
        pairs = region.space_check(to_dbu(distance), False, kdb.Region.Projection, None, to_dbu(RUN) + 1, None)
        found = []
        for pair in pairs.each():
            on_wide = max((kdb.Edges([edge]) & wide).length() for edge in (pair.first, pair.second))
            run = min(pair.first.length(), pair.second.length())
            if on_wide > to_dbu(RUN):
                found.append((pair.distance() * dbu, run * dbu, pair.bbox()))
        return sorted(found)

    nearby = long_runs(SEARCH)
    violations = [item for item in nearby if item[0] < SPACE - dbu / 2]
    if nearby:
        distance, run, box = nearby[0]
        print(f"  nearest approach of a wide line over more than {RUN:g} um: {distance:.3f} um over {run:.1f} um "
              f"at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})")
    else:
        print(f"  no wide line runs within {SEARCH:g} um of another over more than {RUN:g} um")
    if violations:
        print(f"  {len(violations)} places where a line wider than {WIDE:g} um runs over {RUN:g} um at under {SPACE:g} um:")
        for distance, run, box in violations[:10]:
            print(f"    {distance:.3f} um apart over {run:.1f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
                  f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
        print("TOPMETAL2 SPACING FAIL")
        sys.exit(1)
    print(f"TOPMETAL2 SPACING PASS: no line wider than {WIDE:g} um runs over {RUN:g} um within {SPACE:g} um of another")


if __name__ == "__main__":
    main()
