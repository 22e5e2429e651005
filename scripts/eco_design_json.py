"""Write the design description of a patched copy, its paths taken from the project's root."""
import argparse
import json
import os
import sys


def prefixed(path, root):
    joined = os.path.normpath(os.path.join(root, path))
    if not os.path.exists(joined):
        sys.exit(f"eco_design_json: {joined} does not exist in the patched copy")
    return joined


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="root of the patched copy, relative to the project's root")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bench-paths", required=True,
                        help="file to write, read ahead of the bench, that points it at the copy's cases")
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=NS",
                        help="new period_ns and target_ns of a clock port, for a speed grade")
    args = parser.parse_args()

    with open(os.path.join(args.copy, "design.json")) as handle:
        design = json.load(handle)

    design["files"] = [prefixed(path, args.copy) for path in design["files"]]
    bench = design["bench"]
    bench["data"] = [prefixed(path, args.copy) for path in bench.get("data", [])]
    cases = prefixed("tests/cases", args.copy)
    with open(args.bench_paths, "w") as handle:
        handle.write(f'`define GB_CASES_DIR "{cases}/"\n')
    bench["files"] = [args.bench_paths] + [prefixed(path, args.copy) for path in bench["files"]]
    for setting in args.period:
        port, _, value = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not value:
            sys.exit(f"eco_design_json: --period {setting} names no single clock of the design")
        clocks[0]["period_ns"] = float(value)
        clocks[0]["target_ns"] = float(value)
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = prefixed(design[key], args.copy)

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
