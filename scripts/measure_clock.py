#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

MODES = ["func", "bist", "shift", "capture"]
JUDGED_MODES = {"func", "bist"}   # the macro clock lead matters at speed
JUDGED_CORNER = "slow"            # where the macro input hold binds
# The macro clock pins lead the mean register arrival by enough to cover the slow-corner DIN
# hold of 1.08 ns less a flop's 0.37 ns clock to output, and by little enough that input setup
# (1 ns at most) keeps 4 ns of the 7.143 ns period after 0.214 ns of uncertainty and the 0.37 ns.
LEAD = (0.71, 1.56)               # ns
SCRIPT = Path(__file__).resolve().with_suffix(".tcl")


def cannot_measure(message):
    print(f"measure_clock: cannot measure: {message}")
    sys.exit(2)


def run_session(args, mode, corner, libs, spef, work):
    sdc = Path(args.constraints) / f"{mode}.sdc"
    session = work / f"{mode}_{corner}"
    session.mkdir(parents=True, exist_ok=True)
    for path in [args.layout, spef, sdc, *args.lef, *libs]:
        if not Path(path).is_file():
            cannot_measure(f"no file {path}")
    environment = dict(os.environ, MEASURE_DEF=str(Path(args.layout).resolve()), MEASURE_SPEF=str(Path(spef).resolve()),
                       MEASURE_SDC=str(sdc.resolve()), MEASURE_LEFS=" ".join(str(Path(p).resolve()) for p in args.lef),
                       MEASURE_LIBS=" ".join(str(Path(p).resolve()) for p in libs),
                       CONSTRAINTS_DIR=str(Path(args.constraints).resolve()), MEASURE_WORK=str(session.resolve()))
    log = work / f"clock_{mode}_{corner}.log"
    with open(log, "w") as handle:
        status = subprocess.run([args.openroad, "-no_init", "-threads", str(args.threads), "-exit", str(SCRIPT)],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    text = log.read_text()
    if status != 0 or "END OF PINS" not in text:
        cannot_measure(f"{mode} at {corner} stopped (exit {status}); see {log}")
    annotation = re.search(r"^ANNOTATION (\d+) (\d+)(.*)$", text, re.M)
    if not annotation:
        cannot_measure(f"no parasitic annotation report in {log}")
    if int(annotation.group(2)):
        cannot_measure(f"{mode} at {corner}: {annotation.group(2)} clock drivers lack parasitics in {spef}, "
                       f"such as{annotation.group(3)}")
    return text, int(annotation.group(1)), log


def parse_pins(text, mode, corner):
    sinks, macros, unclocked, problems = {}, {}, [], []
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in ("SINK", "MACRO"):
            continue
        if words[0] == "SINK" and words[1] == "-":
            unclocked.append(words[2])
            continue
        if len(words) != 6 or "," in words[1]:
            problems.append(line)
            continue
        kind, clock, pin, edge, early, late = words
        # Midway between early and late takes the symmetric derate out again.
        entry = (pin, (float(early) + float(late)) / 2, float(early), float(late))
        (sinks if kind == "SINK" else macros).setdefault(clock, []).append(entry)
    if problems:
        cannot_measure(f"{mode} at {corner}: {len(problems)} pins without one clock's arrival, such as {problems[:2]}")
    if not sinks:
        cannot_measure(f"{mode} at {corner}: no register clock pin has a clock")
    return sinks, macros, unclocked


def main():
    parser = argparse.ArgumentParser(description="Clock latency, skew and macro clock lead per mode and corner.")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--slow-spef", required=True)
    parser.add_argument("--fast-spef", required=True)
    parser.add_argument("--constraints", default="constraints", help="folder of MODE.sdc")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--work", default="build/m/clock", help="folder for the session logs")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    corners = {"slow": (args.slow_libs, args.slow_spef), "fast": (args.fast_libs, args.fast_spef)}
    rows, failures = [], []
    print(f"layout: {args.layout}")
    for mode in args.modes:
        for corner, (libs, spef) in corners.items():
            text, unannotated, log = run_session(args, mode, corner, libs, spef, work)
            sinks, macros, unclocked = parse_pins(text, mode, corner)
            print(f"{mode} {corner}: {spef}, every clock driver annotated ({unannotated} other drivers, open outputs included, not fully), "
                  f"{len(unclocked)} register clock pins without a clock")
            for clock, entries in sorted(sinks.items()):
                latencies = sorted(entries, key=lambda entry: entry[1])
                mean = sum(entry[1] for entry in latencies) / len(latencies)
                first, last = latencies[0], latencies[-1]
                row = {"mode": mode, "corner": corner, "clock": clock, "sinks": len(latencies), "min": first[1],
                       "max": last[1], "mean": mean, "skew": last[1] - first[1], "lead": None}
                print(f"  {clock}: {len(latencies)} registers, latency min {first[1]:.3f} ns ({first[0]}), "
                      f"max {last[1]:.3f} ns ({last[0]}), mean {mean:.3f} ns, skew {last[1] - first[1]:.3f} ns")
                pins = macros.get(clock, [])
                if pins:
                    leads = sorted((mean - entry[1], entry[0]) for entry in pins)
                    row["lead"] = (leads[0][0], leads[-1][0])
                    print(f"  {clock}: {len(pins)} macro clock pins at {min(e[1] for e in pins):.3f} to {max(e[1] for e in pins):.3f} ns, "
                          f"ahead of the mean register by {leads[0][0]:.3f} ({leads[0][1]}) to {leads[-1][0]:.3f} ns ({leads[-1][1]})")
                    if mode in JUDGED_MODES and corner == JUDGED_CORNER and (leads[0][0] < LEAD[0] or leads[-1][0] > LEAD[1]):
                        failures.append(f"{mode} {corner} {clock}: macro clock lead {leads[0][0]:.3f} to {leads[-1][0]:.3f} ns, "
                                        f"target {LEAD[0]} to {LEAD[1]} ns")
                elif mode in JUDGED_MODES and corner == JUDGED_CORNER and clock == "pix_clk":
                    failures.append(f"{mode} {corner}: no macro clock pin on {clock}")
                rows.append(row)

    # TABLE
    print()
    print(f"{'mode':8} {'corner':6} {'clock':8} {'registers':>9} {'min ns':>7} {'max ns':>7} {'mean ns':>7} {'skew ns':>7}  macro lead ns")
    for row in rows:
        lead = f"{row['lead'][0]:.3f} to {row['lead'][1]:.3f}" if row["lead"] else "-"
        print(f"{row['mode']:8} {row['corner']:6} {row['clock']:8} {row['sinks']:9d} {row['min']:7.3f} {row['max']:7.3f} "
              f"{row['mean']:7.3f} {row['skew']:7.3f}  {lead}")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print("CLOCK FAIL")
        sys.exit(1)
    print(f"CLOCK PASS: macro clock pins {LEAD[0]} to {LEAD[1]} ns ahead of the mean register at the {JUDGED_CORNER} corner "
          f"in {', '.join(sorted(JUDGED_MODES))}")


if __name__ == "__main__":
    main()
