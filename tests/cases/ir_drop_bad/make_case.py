#!/usr/bin/env python3
import argparse
import json
from pathlib import Path

# The ir check is taken out of a sign-off report, as in a run that stopped before it or left
# it out with --only. Other checks keep their status and figures, without their items.
parser = argparse.ArgumentParser()
parser.add_argument("good", help="report.json of a sign-off run")
parser.add_argument("--out", default=str(Path(__file__).with_name("report_without_ir.json")))
args = parser.parse_args()

report = json.loads(Path(args.good).read_text())
checks = {name: {"status": check["status"], "figures": check.get("figures", {}), "items": [], "notes": check.get("notes", [])}
          for name, check in report["checks"].items() if name != "ir"}
bad = {key: report[key] for key in ("version", "name", "top", "verdict", "figures") if key in report}
bad["not_run"] = sorted(set(report.get("not_run", [])) | {"ir"})
bad["checks"] = checks
bad["written_by"] = f"tests/cases/ir_drop_bad/make_case.py from {Path(args.good).name}, with the ir check removed"
Path(args.out).write_text(json.dumps(bad, indent=1) + "\n")
