#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# DATED VIEWS
# The extractor writes the time of writing into each SPEF header, so two builds of one
# commit differ there alone, in content and in length. Such a file is summed and counted
# without that line, and one that lacks the line fails, since its entry would then not be
# what the manifest says.
DATE_LINES = {".spef": b"*DATE"}


def sha256_undated(path, marker):
    digest = hashlib.sha256()
    size = 0
    found = False
    with open(path, "rb") as stream:
        for line in stream:
            if not found and line.startswith(marker):
                found = True
                continue
            digest.update(line)
            size += len(line)
    return (digest.hexdigest(), size) if found else (None, None)


def main():
    parser = argparse.ArgumentParser(description="Lists the hand-off files with their hashes and sources.")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--out", required=True, help="name of the manifest inside the folder")
    parser.add_argument("--entry", nargs=2, action="append", required=True, metavar=("FILE", "SOURCE"))
    parser.add_argument("--signoff-report", required=True, help="report.json of the sign-off run that the views come from")
    parser.add_argument("--layout", nargs="+", default=[], help="layout files that the sign-off run must have read as they are")
    args = parser.parse_args()

    folder = Path(args.folder)
    problems = []
    listed = [name for name, _ in args.entry]
    for name in listed:
        if not (folder / name).is_file():
            problems.append(f"{name} is listed but missing from {folder}")
    for path in sorted(folder.iterdir()):
        if path.name != args.out and path.name not in listed:
            problems.append(f"{path.name} is in {folder} but not listed")

    # SIGN-OFF RUN
    # The extraction and the drop report come from the sign-off run, so the layout that it read
    # must be the one whose views are handed off.
    try:
        report = json.loads(Path(args.signoff_report).read_text())
    except (OSError, json.JSONDecodeError) as error:
        print(f"write_manifest: cannot read {args.signoff_report}: {error}")
        sys.exit(2)
    checked = report.get("inputs", {})
    layout_lines = []
    for path in args.layout:
        digest = sha256(path)
        if checked.get(path) != digest:
            problems.append(f"the sign-off run read {path} with sha256 {checked.get(path, 'none')}, it is now {digest}")
        layout_lines.append(f"{path}  {digest}")

    # SUMS
    rows = []
    for name, source in args.entry:
        path = folder / name
        if not path.is_file():
            continue
        marker = DATE_LINES.get(path.suffix)
        if marker is None:
            rows.append((name, sha256(path), path.stat().st_size, "whole", source))
            continue
        digest, size = sha256_undated(path, marker)
        if digest is None:
            problems.append(f"{name} has no {marker.decode()} line to leave out of its sum")
        rows.append((name, digest, size, f"less {marker.decode()}", source))

    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"MANIFEST FAIL: {len(problems)} problems")
        sys.exit(1)

    width = max(len(name) for name in listed)
    lines = ["# Written by make handoff (scripts/write_manifest.py).", "",
             f"{'file':<{width}}  {'sha256':<64}  {'bytes':>10}  {'summed':<11}  source"]
    for name, digest, size, summed, source in rows:
        lines.append(f"{name:<{width}}  {digest}  {size:>10}  {summed:<11}  {source}")
    dated = sorted({summed for *_, summed, _ in rows if summed != "whole"})
    if dated:
        lines += ["", f"The sums and sizes marked {', '.join(dated)} leave out that line, which holds the time "
                  "of writing. Every other entry covers the whole file."]
    lines += ["", f"Layout read by the sign-off run {Path(args.signoff_report).parent} "
              f"(verdict {report.get('verdict', 'unknown')}):", *layout_lines]
    (folder / args.out).write_text("\n".join(lines) + "\n")
    print(f"{folder / args.out}: {len(listed)} files")


if __name__ == "__main__":
    main()
