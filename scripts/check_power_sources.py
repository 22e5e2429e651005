#!/usr/bin/env python3
"""The sign-off configuration's supply sources against the layout's supply taps.

Every [power] source of a net must lie on a TopMetal2 port shape of that net's block pin in
the DEF, and every such shape must hold exactly one source, so that the drop analysis feeds
the grid where the chip's straps will. Exit 1 on a mismatch, 2 when a file cannot be read or
holds no tap or no source.
"""
import argparse
import re
import sys
import tomllib
from pathlib import Path


def read_taps(def_path):
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    taps = {}
    for pin in re.split(r"\n\s*- ", pins):
        net = re.search(r"\+ NET (\S+)", pin)
        if not net or not re.search(r"\+ USE (POWER|GROUND)", pin):
            continue
        for port in re.split(r"\+ PORT", pin)[1:]:
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) N\b", port)
            if not layer or not place:
                raise ValueError(f"a port of {net.group(1)} has no layer box or no unrotated place")
            x, y = int(place.group(1)), int(place.group(2))
            box = [(x + int(layer.group(2))) / units, (y + int(layer.group(3))) / units,
                   (x + int(layer.group(4))) / units, (y + int(layer.group(5))) / units]
            taps.setdefault(net.group(1), []).append((layer.group(1), box))
    return taps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True, help="the sign-off configuration with [power] sources")
    args = parser.parse_args()
    try:
        taps = read_taps(args.def_path)
        sources = tomllib.loads(Path(args.config).read_text())["power"]["sources"]
    except (OSError, AttributeError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"POWER SOURCES CANNOT CHECK: {error}")
        return 2
    if not taps or not sources:
        print(f"POWER SOURCES CANNOT CHECK: {len(taps)} tapped nets in the DEF, {len(sources)} nets with sources")
        return 2
    problems = []
    for net in sorted(set(taps) | set(sources)):
        held = {index: 0 for index in range(len(taps.get(net, [])))}
        for layer, x, y in sources.get(net, []):
            inside = [index for index, (tap_layer, box) in enumerate(taps.get(net, []))
                      if tap_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if not inside:
                problems.append(f"{net} source {layer} ({x}, {y}) lies on no tap of {net}")
            for index in inside:
                held[index] += 1
        for index, count in held.items():
            layer, box = taps[net][index]
            if count != 1:
                problems.append(f"{net} tap {layer} ({box[0]:.2f}, {box[1]:.2f}) ({box[2]:.2f}, {box[3]:.2f}) "
                                f"holds {count} sources")
        print(f"{net}: {len(taps.get(net, []))} taps, {len(sources.get(net, []))} sources")
    if problems:
        print(f"POWER SOURCES FAIL: {len(problems)} problems")
        for problem in problems:
            print(f"  {problem}")
        return 1
    print("POWER SOURCES PASS: every source on its own tap of its net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
