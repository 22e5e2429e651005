#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^(\S+)\s+(slow|fast)\s+(\S+)\s+(\d+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s")


def cannot_read(message):
    print(f"CANNOT READ: {message}")
    sys.exit(2)


def mean_latency(path, mode, corner, clock):
    if not Path(path).is_file():
        cannot_read(f"no clock report {path}")
    text = Path(path).read_text()
    if "CLOCK PASS" not in text and "CLOCK FAIL" not in text:
        cannot_read(f"{path} has no verdict line, so the clock measurement did not finish")
    found = [match for match in map(ROW.match, text.splitlines()) if match
             and match.group(1) == mode and match.group(2) == corner and match.group(3) == clock]
    if len(found) != 1:
        cannot_read(f"{path}: {len(found)} rows for {clock} in {mode} at the {corner} corner, one expected")
    return float(found[0].group(7)), int(found[0].group(4))


def main():
    parser = argparse.ArgumentParser(description="Mean clock insertion delay of a layout against a reference layout's.")
    parser.add_argument("--report", required=True, help="scripts/measure_clock.py output of the layout")
    parser.add_argument("--reference", required=True, help="scripts/measure_clock.py output of the reference layout")
    parser.add_argument("--longer", type=float, required=True, help="most that the layout's mean may exceed the reference's, ns")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--clock", default="pix_clk")
    args = parser.parse_args()

    mean, registers = mean_latency(args.report, args.mode, args.corner, args.clock)
    reference, reference_registers = mean_latency(args.reference, args.mode, args.corner, args.clock)
    change = mean - reference
    print(f"{args.clock} in {args.mode} at the {args.corner} corner: mean insertion {mean:.3f} ns over {registers} registers, "
          f"reference {reference:.3f} ns over {reference_registers}, change {change:+.3f} ns")
    if change > args.longer:
        print(f"INSERTION FAIL: {change:+.3f} ns longer than the reference, at most {args.longer:.3f} ns")
        sys.exit(1)
    print(f"INSERTION PASS: at most {args.longer:.3f} ns longer than the reference")


if __name__ == "__main__":
    main()
