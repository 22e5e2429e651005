#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^PATH (\S+) (setup|hold) (-?[0-9.]+) (\S+) (\S+)$")


def cannot_read(message):
    print(f"CANNOT READ: {message}")
    sys.exit(2)


def read_report(path):
    if not path.is_file():
        cannot_read(f"no report {path}")
    rows, ended = [], False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("END "):
            counts = line.split()[1:]
            if len(counts) != 4 or not all(count.isdigit() for count in counts):
                cannot_read(f"{path}: line {number}: bad END line")
            ended = True
            continue
        match = LINE.match(line)
        if not match or ended:
            cannot_read(f"{path}: line {number}: {line[:80]!r}")
        mode, kind, slack, start, end = match.groups()
        rows.append((mode, kind, float(slack), start, end))
    if not ended:
        cannot_read(f"{path}: no END line, the report was cut off")
    if not any(kind == "hold" for _, kind, *_ in rows) or not any(kind == "setup" for _, kind, *_ in rows):
        cannot_read(f"{path}: no setup or no hold path")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Least setup and hold slack of the paths to and from the ports.")
    parser.add_argument("reports", nargs="+", help="report_port_paths reports, one a mode and corner (MODE_CORNER.txt)")
    parser.add_argument("--least", type=float, default=0.05, help="least slack in ns")
    args = parser.parse_args()

    failures = []
    print(f"{'mode':8} {'corner':6} {'kind':5} {'paths':>6} {'least ns':>9}  path")
    for name in args.reports:
        path = Path(name)
        corner = path.stem.rsplit("_", 1)[-1]
        rows = read_report(path)
        for kind in ("setup", "hold"):
            chosen = [row for row in rows if row[1] == kind]
            worst = min(chosen, key=lambda row: row[2])
            print(f"{worst[0]:8} {corner:6} {kind:5} {len(chosen):6d} {worst[2]:9.4f}  {worst[3]} -> {worst[4]}")
            for row in chosen:
                if row[2] < args.least:
                    failures.append(f"{row[0]} {corner} {kind} {row[2]:.4f} ns: {row[3]} -> {row[4]}")
    if failures:
        for failure in failures[:20]:
            print(f"  below {args.least} ns: {failure}")
        print(f"PORT PATHS FAIL: {len(failures)} port paths below {args.least} ns")
        sys.exit(1)
    print(f"PORT PATHS PASS: every port path keeps {args.least} ns of setup and hold")


if __name__ == "__main__":
    main()
