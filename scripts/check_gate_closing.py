#!/usr/bin/env python3
"""Check that every clock gate of the design closes, from the gate monitor's counts.

Each run's log must end in the bench's pass and hold one GATE line for every gate
(tests/gating/gate_monitor.sv). A gate passes when it is closed at some rising clock edge
of some run, and open at some edge. Edges with an unknown enable, as before the reset, are
counted apart and reported. The table gives each gate's closed share in every run and over
all of them.
"""

import argparse
import os
import re
import sys

GATE = re.compile(r"^GATE (\S+)\.u_gate_monitor open (\d+) closed (\d+) unknown (\d+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--runs", required=True, help="runs file of scripts/bench_runs.py")
    parser.add_argument("--logs", required=True, help="folder with NAME.log for each run")
    parser.add_argument("--gates", type=int, required=True, help="number of gates the design has")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.runs) as handle:
        runs = [line.split("|", 1)[0] for line in handle if line.strip()]
    if not runs:
        sys.exit("no runs")
    counts = {}
    faults = []
    for run in runs:
        path = os.path.join(args.logs, f"{run}.log")
        if not os.path.isfile(path):
            sys.exit(f"{run}: no log at {path}")
        with open(path) as handle:
            lines = handle.read().splitlines()
        if "BENCH PASS" not in lines or any(line.startswith(("ERROR", "FATAL")) for line in lines):
            sys.exit(f"{run}: the bench did not pass ({path})")
        seen = {}
        for line in lines:
            if line.startswith("GATE"):
                match = GATE.match(line)
                if not match:
                    sys.exit(f"{run}: unparsed line '{line}'")
                name = match.group(1).split(".", 2)[-1]
                if name in seen:
                    sys.exit(f"{run}: gate {name} twice")
                seen[name] = tuple(int(match.group(k)) for k in (2, 3, 4))
        if len(seen) != args.gates:
            sys.exit(f"{run}: {len(seen)} gates reported, {args.gates} expected")
        for name, value in seen.items():
            counts.setdefault(name, {})[run] = value
    if len(counts) != args.gates:
        sys.exit(f"the runs name {len(counts)} gates in all, {args.gates} expected")

    rows = []
    for name in sorted(counts):
        per_run = counts[name]
        opened = sum(v[0] for v in per_run.values())
        closed = sum(v[1] for v in per_run.values())
        unknown = sum(v[2] for v in per_run.values())
        if closed == 0:
            faults.append(f"{name} never closes")
        if opened == 0:
            faults.append(f"{name} never opens")
        shares = [f"{per_run[r][1] / max(1, sum(per_run[r][:2])):5.2f}" for r in runs]
        rows.append(f"{name:56s} {closed / max(1, opened + closed):5.2f} {unknown:7d}  " + " ".join(shares))

    with open(args.report, "w") as out:
        out.write(f"closed share of rising clock edges, {args.gates} gates, runs: {' '.join(runs)}\n")
        out.write(f"{'gate':56s} {'all':>5s} {'unknown':>7s}  " + " ".join(f"{r[:5]:>5s}" for r in runs) + "\n")
        out.write("\n".join(rows) + "\n")
        for fault in faults:
            out.write(f"FAULT {fault}\n")
    print(f"{args.gates} gates over {len(runs)} runs, report {args.report}")
    if faults:
        for fault in faults:
            print(f"GATE CLOSING FAIL: {fault}")
        sys.exit(1)
    print("GATE CLOSING PASS: every gate closes and opens")


if __name__ == "__main__":
    main()
