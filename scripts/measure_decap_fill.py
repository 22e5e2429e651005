#!/usr/bin/env python3
import argparse
import bisect
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from measure_common import MeasureError, cell_box, fail_to_measure, is_macro, read_def, read_lef, spacer_kind

DECAP_SHARE = 50.0   # percent of the free area


def union_length(intervals):
    total, end = 0, None
    for start, stop in sorted(intervals):
        if end is None or start >= end:
            total += stop - start
            end = stop
        elif stop > end:
            total += stop - end
            end = stop
    return total


def gaps_in(span, intervals):
    found, cursor = [], span[0]
    for start, stop in sorted(intervals):
        if start > cursor:
            found.append((cursor, min(start, span[1])))
        cursor = max(cursor, stop)
        if cursor >= span[1]:
            break
    if cursor < span[1]:
        found.append((cursor, span[1]))
    return [gap for gap in found if gap[1] > gap[0]]


def main():
    parser = argparse.ArgumentParser(description="Decap and filler coverage of every row.")
    parser.add_argument("--def", dest="layout", required=True, help="filled DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        sites, cells = read_lef(args.lef)
        design = read_def(args.layout, sections=("COMPONENTS", "BLOCKAGES"))
    except MeasureError as error:
        fail_to_measure("measure_decap_fill", error)
    units = design["units"]

    # ROWS
    # Rows are keyed by their lower edge, since a row that a macro cuts stands as two rows
    # at one height.
    rows = defaultdict(list)
    row_height, site_width = {}, {}
    for row in design["rows"]:
        if row["count_y"] != 1 or row["site"] not in sites:
            fail_to_measure("measure_decap_fill", f"row {row['name']} is not one line of a known site")
        width, height = (round(size * units) for size in sites[row["site"]])
        if row["count_x"] > 1 and row["step_x"] != width:
            fail_to_measure("measure_decap_fill", f"row {row['name']} steps {row['step_x']} for sites {width} wide")
        if row_height.setdefault(row["y"], height) != height or site_width.setdefault(row["y"], width) != width:
            fail_to_measure("measure_decap_fill", f"rows of two sites at y {row['y']}")
        rows[row["y"]].append((row["x"], row["x"] + row["count_x"] * width))
    if not rows:
        fail_to_measure("measure_decap_fill", "no rows")
    row_ys = sorted(rows)
    tallest = max(row_height.values())

    # CELLS BY ROW
    used = defaultdict(list)
    area = defaultdict(float)
    counts = defaultdict(int)
    outside = []
    try:
        for name, component in design["components"].items():
            cell = cells.get(component["master"])
            if cell is None:
                raise MeasureError(f"no LEF for {component['master']} ({name})")
            box = cell_box(component, cell, units)
            if box is None:
                raise MeasureError(f"{name} is not placed")
            kind = "macro" if is_macro(cell) else spacer_kind(component["master"], cell) or "cell"
            covered = False
            for y in row_ys[bisect.bisect_right(row_ys, box[1] - tallest):bisect.bisect_left(row_ys, box[3])]:
                top = y + row_height[y]
                if box[1] >= top or box[3] <= y:
                    continue
                for start, stop in rows[y]:
                    left, right = max(start, box[0]), min(stop, box[2])
                    if left < right:
                        used[y].append((left, right, kind))
                        covered = True
                        if kind != "macro":
                            area[kind] += (right - left) * (min(top, box[3]) - max(y, box[1])) / units ** 2
            if kind != "macro":
                counts[kind] += 1
                if not covered:
                    outside.append(name)
    except MeasureError as error:
        fail_to_measure("measure_decap_fill", error)

    # GAPS AND AREAS
    row_area, gap_sites, gap_list = 0.0, 0, []
    overlap = 0.0
    hard = [b["box"] for b in design["blockages"] if not b["soft"]]
    gaps_under_blockage = 0
    for y, spans in rows.items():
        height = row_height[y]
        intervals = [(left, right) for left, right, kind in used[y]]
        macro_length = union_length([(left, right) for left, right, kind in used[y] if kind == "macro"])
        overlap += (sum(right - left for left, right in intervals) - union_length(intervals)) * height / units ** 2
        for span in spans:
            row_area += (span[1] - span[0]) * height / units ** 2
            for gap in gaps_in(span, [(max(left, span[0]), min(right, span[1])) for left, right in intervals if left < span[1] and right > span[0]]):
                sites_missing = (gap[1] - gap[0]) // site_width[y]
                gap_sites += sites_missing
                gap_list.append((gap[0], y, gap[1] - gap[0]))
                # A site that a blockage only touches counts as under it, since the blockage
                # edges are off the site grid.
                width = site_width[y]
                blocked = [((max(b[0], gap[0]) - gap[0]) // width, -(-(min(b[2], gap[1]) - gap[0]) // width)) for b in hard
                           if b[1] < y + height and b[3] > y and b[0] < gap[1] and b[2] > gap[0]]
                gaps_under_blockage += union_length(blocked)
        row_area -= macro_length * height / units ** 2

    free = row_area - area["cell"]
    decap_share = 100 * area["decap"] / free if free > 0 else 0.0
    fill_share = 100 * area["fill"] / free if free > 0 else 0.0

    # REPORT
    print(f"layout: {args.layout}")
    print(f"  rows {len(design['rows'])}, row area {row_area:.0f} um2 outside macros")
    print(f"  standard cells {counts['cell']} ({area['cell']:.0f} um2), free area {free:.0f} um2")
    print(f"  decap {counts['decap']} cells, {area['decap']:.0f} um2, {decap_share:.2f}% of the free area")
    print(f"  fill {counts['fill']} cells, {area['fill']:.0f} um2, {fill_share:.2f}% of the free area")
    print(f"  empty sites {gap_sites} in {len(gap_list)} gaps ({gaps_under_blockage} of them under hard placement blockages)")
    for x, y, length in sorted(gap_list, key=lambda gap: -gap[2])[:5]:
        print(f"    gap of {length / units:.2f} um at ({x / units:.2f}, {y / units:.2f})")
    if overlap > 0.01:
        print(f"  note: {overlap:.2f} um2 of cells overlap one another")

    failures = []
    if outside:
        failures.append(f"{len(outside)} cells lie outside every row, such as {outside[:3]}")
    if gap_sites:
        failures.append(f"{gap_sites} free sites hold neither decap nor fill")
    if decap_share < DECAP_SHARE:
        failures.append(f"decap covers {decap_share:.2f}% of the free area, target at least {DECAP_SHARE:.0f}%")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print("DECAP AND FILL FAIL")
        sys.exit(1)
    print(f"DECAP AND FILL PASS: every free site filled, decap {decap_share:.2f}% of the free area (at least {DECAP_SHARE:.0f}%)")


if __name__ == "__main__":
    main()
