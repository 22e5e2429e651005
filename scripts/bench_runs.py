#!/usr/bin/env python3
"""Write the testbench's file list, defines and runs of a design description for the simulator.

The files list holds the bench's files and then the RTL's, with the RTL read from a copy of
the sources under --rtl-root when one is given. Each line of the runs file is a run's name,
a '|' and its plusargs, as the description lists them.
"""

import argparse
import json
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--files", required=True, help="file list to write")
    parser.add_argument("--runs", required=True, help="runs file to write")
    parser.add_argument("--defines", required=True, help="file that gets the bench's defines, one a line")
    parser.add_argument("--rtl-root", help="folder that holds a copy of the RTL files at their paths")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    if bench.get("timescale") != "1ns/1ps":
        sys.exit(f"{args.design}: the bench's timescale is {bench.get('timescale')}, not 1ns/1ps")
    rtl = design["files"]
    if args.rtl_root:
        rtl = [os.path.join(args.rtl_root, name) for name in rtl]
    for name in bench["files"] + rtl:
        if not os.path.isfile(name):
            sys.exit(f"{args.design}: no file {name}")
    with open(args.files, "w") as out:
        out.write("\n".join(bench["files"] + rtl) + "\n")
    with open(args.defines, "w") as out:
        out.write("".join(f"{define}\n" for define in bench.get("defines", [])))

    names = set()
    with open(args.runs, "w") as out:
        for plusargs in bench["plusargs"]:
            match = re.search(r"\+test=([A-Za-z0-9_,]+)", plusargs)
            if not match or "|" in plusargs:
                sys.exit(f"{args.design}: cannot name the run '{plusargs}'")
            name = match.group(1).replace(",", "_")
            if name in names:
                sys.exit(f"{args.design}: two runs are named {name}")
            names.add(name)
            out.write(f"{name}|{plusargs}\n")
    if not names:
        sys.exit(f"{args.design}: the bench has no runs")
    print(f"{args.design}: {len(bench['files'])} bench files, {len(rtl)} RTL files, {len(names)} runs")


if __name__ == "__main__":
    main()
