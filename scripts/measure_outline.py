#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from measure_common import MeasureError, core_box, fail_to_measure, is_macro, read_def, read_lef, spacer_kind

# The block's outline is the die: its aspect and area are the specification's outline goals.
DIE_ASPECT = (1.592, 1.608)
DIE_AREA = (3025000.0, 3045000.0)
UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0    # percentage points, at the floorplan only


def areas(design, cells):
    units = design["units"]
    totals = {"cells": 0.0, "scan_flops": 0, "macros": 0.0, "spacers": 0.0}
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if cell is None:
            raise MeasureError(f"no LEF for {component['master']} ({name})")
        area = cell["width"] * cell["height"]
        if is_macro(cell):
            totals["macros"] += area
        elif spacer_kind(component["master"], cell):
            totals["spacers"] += area
        else:
            totals["cells"] += area
            totals["scan_flops"] += component["master"].startswith("sg13g2_sdf")
    return totals


def main():
    parser = argparse.ArgumentParser(description="Outline aspect and utilization of the floorplan and of a later stage.")
    parser.add_argument("--floorplan", required=True, help="floorplan DEF (scan flops swapped in)")
    parser.add_argument("--final", help="DEF of a later stage, reported beside the floorplan")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=UTILIZATION / 100,
                        help="planned share of the core at the floorplan, as a fraction, for a netlist on a frozen outline")
    args = parser.parse_args()
    target = 100 * args.utilization

    try:
        sites, cells = read_lef(args.lef)
        stages = [("floorplan", read_def(args.floorplan))]
        if args.final:
            stages.append(("final", read_def(args.final)))
        results = []
        for stage, design in stages:
            units = design["units"]
            x1, y1, x2, y2 = core_box(design, sites)
            width, height = (x2 - x1) / units, (y2 - y1) / units
            die = design["die"]
            die_width, die_height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
            totals = areas(design, cells)
            utilization = 100 * (totals["cells"] + totals["macros"]) / (width * height)
            results.append((stage, design["path"], width, height, die_width, die_height, totals, utilization))
    except MeasureError as error:
        fail_to_measure("measure_outline", error)

    # REPORT
    failures = []
    for stage, path, width, height, die_width, die_height, totals, utilization in results:
        aspect = width / height
        die_aspect = die_width / die_height
        die_area = die_width * die_height
        print(f"{stage}: {path}")
        print(f"  die {die_width:.2f} x {die_height:.2f} um, {die_area:.0f} um2, aspect {die_aspect:.4f}:1 "
              f"(core {width:.2f} x {height:.2f} um, {aspect:.4f}:1)")
        print(f"  standard cells {totals['cells']:.0f} um2 ({totals['scan_flops']} scan flops), macros {totals['macros']:.0f} um2, "
              f"decap and fill {totals['spacers']:.0f} um2")
        print(f"  utilization {utilization:.2f}% (standard cells and macros over the core, decap and fill left out)")
        if not DIE_ASPECT[0] <= die_aspect <= DIE_ASPECT[1]:
            failures.append(f"{stage} die aspect {die_aspect:.4f}, goal {DIE_ASPECT[0]} to {DIE_ASPECT[1]}")
        if not DIE_AREA[0] <= die_area <= DIE_AREA[1]:
            failures.append(f"{stage} die area {die_area:.0f} um2, goal {DIE_AREA[0]:.0f} to {DIE_AREA[1]:.0f}")
        if stage == "floorplan":
            if totals["scan_flops"] == 0:
                failures.append("floorplan has no scan flops; the utilization target counts them")
            if abs(utilization - target) > UTILIZATION_TOLERANCE:
                failures.append(f"floorplan utilization {utilization:.2f}%, target {target:.0f}% within {UTILIZATION_TOLERANCE:.0f} point")

    if failures:
        for failure in failures:
            print(f"  {failure}")
        print("OUTLINE FAIL")
        sys.exit(1)
    print(f"OUTLINE PASS: die aspect {DIE_ASPECT[0]} to {DIE_ASPECT[1]}, die area {DIE_AREA[0]:.0f} to {DIE_AREA[1]:.0f} um2, "
          f"floorplan utilization {target:.0f}% within {UTILIZATION_TOLERANCE:.0f} point")


if __name__ == "__main__":
    main()
