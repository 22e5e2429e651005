#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

LIMIT = 2.0        # percent of the supply, per rail
SCALE = 1.25       # the limit holds at this multiple of the workload power
RAILS = ["VDD", "VSS"]


def cannot_measure(message):
    print(f"measure_ir_drop: cannot measure: {message}")
    sys.exit(2)


def per_rail(check):
    """{rail: {"pct": value, "mv": value}} from the ir check's items and figures."""
    found = {}
    for key, value in check.get("figures", {}).items():
        match = re.fullmatch(r"ir_drop_(pct|mv)_(\w+)", key) or re.fullmatch(r"ir_drop_(\w+?)_(pct|mv)", key)
        if not match or not isinstance(value, (int, float)):
            continue
        unit, rail = match.groups() if match.group(1) in ("pct", "mv") else match.groups()[::-1]
        found.setdefault(rail, {})[unit] = float(value)
    for item in check.get("items", []):
        rail = str(item.get("name", "")).split("/")[-1]
        text = str(item.get("text", ""))
        percent = re.search(r"(-?[\d.]+)\s*%", text)
        millivolts = re.search(r"(-?[\d.]+)\s*mV", text)
        if not rail or not (percent or millivolts):
            continue
        entry = found.setdefault(rail, {})
        if percent:
            entry.setdefault("pct", float(percent.group(1)))
        if millivolts:
            entry.setdefault("mv", float(millivolts.group(1)))
    return found


def main():
    parser = argparse.ArgumentParser(description="Static drop per rail from the sign-off report, restated at 1.25 times the workload power.")
    parser.add_argument("--report", required=True, help="report.json of a sign-off run that included ir")
    parser.add_argument("--rails", nargs="+", default=RAILS)
    args = parser.parse_args()

    path = Path(args.report)
    if not path.is_file():
        cannot_measure(f"no report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        cannot_measure(f"{path} is not JSON: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        listed = " and lists it among the checks not run" if "ir" in report.get("not_run", []) else ""
        cannot_measure(f"{path} has no ir check{listed}")
    if check.get("status") not in ("pass", "fail"):
        cannot_measure(f"the ir check in {path} has status {check.get('status')!r}: {check.get('notes')}")
    rails = per_rail(check)
    missing = [rail for rail in args.rails if "pct" not in rails.get(rail, {})]
    if missing:
        cannot_measure(f"no drop in percent for {missing} in {path}; the ir check holds items "
                       f"{[item.get('name') for item in check.get('items', [])]} and figures {sorted(check.get('figures', {}))}")

    # REPORT
    worst = check.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
    print(f"report: {path} (sign-off {report.get('version', '?')}, ir check {check['status']})")
    failures = []
    for rail in args.rails:
        percent = rails[rail]["pct"]
        millivolts = rails[rail].get("mv")
        scaled = percent * SCALE
        at = f"{percent:.3f}% ({millivolts:.2f} mV)" if millivolts is not None else f"{percent:.3f}%"
        print(f"  {rail}: {at} at the workload power, {scaled:.3f}% at {SCALE} times, limit {LIMIT:.1f}%")
        if scaled > LIMIT:
            failures.append(f"{rail} drops {scaled:.3f}% at {SCALE} times the workload power, over {LIMIT:.1f}%")
    if isinstance(worst, (int, float)) and abs(worst - max(rails[rail]["pct"] for rail in args.rails)) > 0.01:
        print(f"  note: the report's worst drop is {worst}%, which no listed rail gives")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print("IR DROP FAIL")
        sys.exit(1)
    print(f"IR DROP PASS: every rail within {LIMIT:.1f}% at {SCALE} times the workload power")


if __name__ == "__main__":
    main()
